# Timing view of the routed block at one corner, for the chip level
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output.
source $::env(PROJECT_DIR)/flow/corners.tcl
set corner $::env(VIEW_CORNER)
load_corners 6_final $corner
read_spef $build/6_final.spef

file mkdir $build/views
write_timing_model -library_name othrys_hsr_$corner $build/views/othrys_hsr_$corner.lib
if {$corner eq "SS"} {
  write_sdc -no_timestamp $build/views/othrys_hsr.sdc
}
