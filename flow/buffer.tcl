# Buffer insertion by database edits
# insert_buffer stopped with SIGFPE in the legalizer that it calls
# (dpl::Opendp::pointOffMacro) on the routed-stage databases, so the stages
# after the tree make their own buffers here and legalize them afterwards.

# Puts a buffer of master cell in front of one load pin, at x y in database
# units, and returns the new instance
proc split_load {pin cell name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  if {$buffer eq "NULL"} {
    error "split_load: cannot create $name of $cell"
  }
  set load [sta::sta_to_db_pin $pin]
  set old_net [$load getNet]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$old_net getSigType]
  $load disconnect
  $load connect $new_net
  set inputs {}
  set outputs {}
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "split_load: $cell is not a buffer"
  }
  [lindex $inputs 0] connect $old_net
  [lindex $outputs 0] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The load pin's own place, for a delay cell beside it
proc pin_location {pin} {
  [sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation
}

# Endpoints that repair_timing leaves short of hold (RSZ-0064) get an HB4
# delay cell at the pin, where setup has setup_room ps for it. Up to three
# rounds; the cells are named PREFIX_N.
proc hold_delay_cells {prefix slack_max setup_room} {
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set setup_paths [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $setup_room} {
        continue
      }
      lappend short $pin
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      split_load $pin HB4xp67_ASAP7_75t_L ${prefix}_[incr count] {*}[pin_location $pin]
    }
    puts "$prefix: round $round, [llength $short] endpoints, $count delay cells"
  }
  return $count
}

# Fill of both Vt flavours, since each gap takes its neighbours' implant
proc fill_cells {} {
  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  return $fillers
}
