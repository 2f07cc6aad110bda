source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 5_1_scan_order {SS FF}

# Electrical repair first, since the gate clones' enables fan out unbuffered.
# scan_en is lifted from its case, or the repair leaves its net alone, and
# in run 12 the decrement queue's gate clones hung 281 SE pins over the
# slew limit on one net (0.96 ns).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Setup at SS, hold at both corners
# The margins cover the change from estimated to extracted parasitics.
repair_timing -setup -setup_margin 30 -repair_tns 100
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
