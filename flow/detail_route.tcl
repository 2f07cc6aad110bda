source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 6_2_fill

# ASAP7's technology LEF has no antenna rules, so there is no antenna repair.
# On run 11 passes 7 and on (stubborn tiles) took about 11 minutes each and
# left the same 16 violations, so the router stops after pass 7 and the ECO
# stage mends what is left.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/6_3_route_drc.rpt -verbose 1 -droute_end_iter 8
check_antennas

save_stage 6_3_detail_route
