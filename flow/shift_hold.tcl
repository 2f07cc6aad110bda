set ::env(SIGNOFF_MODE) shift
source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 5_2_cts_repair {SS FF}

# Hold in shift
# scan_en is free in this mode, so the chains' SI pins and the enable's own
# fan-out get their hold repair here.
# The delay cells give a scan link its hold in one cell where buffers
# need two or three. Setup repair is done by then, so it never picks them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/reports/5_3_shift_hold.rpt
save_stage 5_3_shift_hold
