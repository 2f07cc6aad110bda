source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 6_1_route_repair

# Fill goes in before detailed routing, so that the router sees the decap
# cells and no wire has to move for them.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
# Each gap takes fill of its neighbours' implant, so both Vt flavours are
# offered.
filler_placement $fillers
check_placement -verbose

save_stage 6_2_fill
