source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 6_2_fill

# ASAP7's technology LEF has no antenna rules, so there is no antenna repair.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/6_3_route_drc.rpt -verbose 1
check_antennas

save_stage 6_3_detail_route
