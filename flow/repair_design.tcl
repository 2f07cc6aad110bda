source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 4_2_scan_stitch

estimate_parasitics -placement

# Port buffers and repair
# buffer_ports and repair_design both leave a port or net that case analysis
# holds constant, and scan_en must still be buffered for shift. Its case is
# lifted for this stage's repairs.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
# The margins leave room for the change from estimated to extracted wires
# (run 12: 93 functional pins over the slew limit after extraction).
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_stage 4_3_repair_design
save_stage 4_3_repair_design
