source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 5_1_cts {SS FF}

# Electrical repair first, since the gate clones' enables fan out unbuffered
repair_design

# Setup at SS, hold at both corners
# The hold margin covers the change from estimated to extracted parasitics.
repair_timing -setup -repair_tns 100
# The delay cells give a scan link its hold in one cell where buffers
# need two or three. Setup repair is done by then, so it never picks them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_cts_repair
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build/reports/5_2_cts_repair.rpt
save_stage 5_2_cts_repair
