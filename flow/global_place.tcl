source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 3_pdn

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.62

estimate_parasitics -placement
report_stage 4_1_global_place
save_stage 4_1_global_place
