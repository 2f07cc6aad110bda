source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/buffer.tcl
load_corners 5_4_clock_split {SS FF}

# Layers
# Signals and the clock route on M2 to M7. M8 and M9 carry the supply mesh.
# On run 11 the detailed router's first pass left 25,393 violations, three
# quarters of them on M2 and M3 (end-of-line keep-out, shorts and spacing),
# while M5 to M7 were under 22% used. M2 and M3 keep more of their tracks
# free for pin access, so that the layer assignment lifts longer wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair

# Repair on routed wires
# The incremental router stopped with GRT-0228 on this design, so the repair
# works from the first routes and the design is routed again after it.
# The setup margin covers the change from this estimate to extraction
# (run 12: -16.7 ps here, -55.1 ps at sign-off).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 40 -repair_tns 100
# The delay cells give a scan link its hold in one cell where buffers
# need two or three. Setup repair is done by then, so it never picks them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# repair_timing leaves some scan links short (RSZ-0064; run 11: -6.8 ps at FF
# on u_back.u_release.pending SI pins after the second route), so each
# endpoint still within 5 ps gets a delay cell at its pin, where its setup
# slack at SS has room for one.
hold_delay_cells route_hold_delay 5 80
detailed_placement
check_placement -verbose

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/6_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build/reports/6_1_global_route.rpt
save_stage 6_1_global_route
