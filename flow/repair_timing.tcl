source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 4_3_repair_design

# Setup repair at placement, by sizing, Vt and buffering. Its SLVT share is
# held by scripts/vt_share.tcl.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_stage 4_4_repair_timing
save_stage 4_4_repair_timing
