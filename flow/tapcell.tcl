source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 2_1_floorplan

# Taps every 25 um keep every cell within the kit's 30 um of a tap. The rows
# are already cut around the macros.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

save_stage 2_2_tapcell
