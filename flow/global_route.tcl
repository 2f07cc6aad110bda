source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 5_3_shift_hold {SS FF}

# Layers
# Signals and the clock route on M2 to M7. M8 and M9 carry the supply mesh.
# M2 holds most of the pin access, so it keeps more of its tracks free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.45

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair

# Repair on routed wires
# The incremental router stopped with GRT-0228 on this design, so the repair
# works from the first routes and the design is routed again after it.
repair_design
repair_timing -setup -repair_tns 100
# The delay cells give a scan link its hold in one cell where buffers
# need two or three. Setup repair is done by then, so it never picks them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 25
detailed_placement
check_placement -verbose

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/6_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build/reports/6_1_global_route.rpt
save_stage 6_1_global_route
