# Session setup shared by the flow stages

set build $::env(BUILD)
set project $::env(PROJECT_DIR)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

# Macro groups by instance path, as the RTL names them
set macro_master fakeregfile_64x64
set depth_pattern {*depth*}
set tag_pattern {*tag*}
set tag_slot_regexp {slot\D*(\d+)}
set counter_pattern {*bank*}

# A stage name is read from the build folder, a path as given
proc load_stage {input} {
  global build project platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_db $build/$input.odb
  }

  # Flops keep one free site on their right. In run 12 the detailed
  # router's first pass left 5,580 M2 end-of-line violations at pin access,
  # mostly where flops of the queue and release maps abut.
  set_placement_padding -masters SDFH* -right 1
  read_sdc $project/flow/othrys_hsr.sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}

# Cells added by a stage join the supplies before the database is saved
proc save_stage {output} {
  global build
  global_connect
  write_db $build/$output.odb
}

proc report_stage {name} {
  global build
  set report $build/reports/$name.rpt
  set summary [format "%s: worst slack %.1f ps, tns %.1f ps, %d failing endpoints" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_design_area >> $report
  puts $summary
}
