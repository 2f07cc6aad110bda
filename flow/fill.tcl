source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 6_1_global_route

# Fill goes in before detailed routing, so that the router sees the decap
# cells and no wire has to move for them.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

save_stage 6_2_fill
