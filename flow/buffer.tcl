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
