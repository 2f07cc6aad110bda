set ::env(SIGNOFF_MODE) shift
source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 5_2_cts_repair {SS FF}

# Hold in shift
# scan_en is free in this mode, so the chains' SI pins and the enable's own
# fan-out get their hold repair here.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# repair_timing leaves the scan_en loads of late registers (RSZ-0064), so
# each endpoint still short gets a delay cell at its pin.
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.005] {
    lappend short [get_property $path endpoint]
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name shift_hold_delay_[incr delay_count] -net_name shift_hold_delay
  }
  puts "shift_hold: round $round, [llength $short] endpoints, $delay_count delay cells"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/reports/5_3_shift_hold.rpt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 >> $build/reports/5_3_shift_hold.rpt
save_stage 5_3_shift_hold
