# Second repair on routed wires
# Run 13's first repair at global route met its 40 ps setup margin, but the
# hold cells, legalization and the second route left -35.8 ps on 23
# endpoints. This session routes the repaired design again, repairs setup
# and hold on those routes with extraction's layer capacitance, and routes
# once more. It is a session of its own because a repair after the database
# edits of the hold delay cells stops with EST-0104.
source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 6_1_global_route {SS FF}
source $project/flow/route_rc.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage 6_1_route_repair_before

# Run 12's extraction read up to 36 ps below the estimate at endpoints that
# failed there, once the estimate had extraction's capacitance, so setup
# keeps a 40 ps margin.
repair_timing -setup -setup_margin 40 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
check_placement -verbose

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/6_1_congestion_route_repair.rpt
estimate_parasitics -global_routing
report_stage 6_1_route_repair
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build/reports/6_1_route_repair.rpt
save_stage 6_1_route_repair
