# Splits nets whose loads stay over a slew on the loaded parasitics (an
# extraction). repair_design judges a load's slew on its own wire
# estimate: on run 17's layout extracted with the kit's rules it left one
# buffer's net (BUFx5 to 24 loads along 65 um of one row) at 363 ps at its
# far loads, which its estimate put at 107 ps, and an OA22 input at 335 ps
# (its driver at 314 ps on the extracted load); run 18 routed both again
# at 345 and 328 ps (its SS slew misses). The loads farthest from the
# driver, half of them, move to a new buffer placed at their centroid;
# legalization places it later.

# Nets with an input pin over threshold (ps)
proc eco_slow_nets {threshold} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

# Splits the named nets; with wire_only, only those whose driver's own
# slew is under half of the worst load's (the wire makes the slew; slow
# drivers are left to repair_design). Returns the nets split.
proc eco_split_nets {names wire_only buffer_cell prefix} {
  set microns [[ord::get_db_block] getDefUnits]
  set split {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts "eco split: net $name is gone"
      continue
    }
    set driver {}
    set loads {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set slew [get_property $pin slew_max]
      if {[get_property $pin direction] eq "output"} {
        set driver [list $x $y]
        set driver_slew $slew
      } else {
        lappend loads [list $pin $x $y]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $driver] == 0 || [llength $loads] < 2 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco split: net $name left as it is (no cell driver, fewer than two loads, or a clock net)"
      continue
    }
    if {$wire_only && $driver_slew > 0.5 * $worst} {
      puts [format "eco split: net %s left to repair_design (driver %.1f ps, worst load %.1f ps)" $name $driver_slew $worst]
      continue
    }
    lassign $driver dx dy
    set ranked {}
    foreach load $loads {
      lassign $load pin x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
    }
    set ranked [lsort -real -index 0 -decreasing $ranked]
    set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $far {
      lassign $load dist pin x y
      lappend pins $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $far] / $microns}]
    set cy [expr {$sy / [llength $far] / $microns}]
    insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins -location [list $cx $cy] \
      -buffer_name $prefix -net_name ${prefix}_net
    puts [format "eco split: net %s (driver %.1f ps, worst load %.1f ps), %d of %d loads to a %s at (%.2f, %.2f) um" \
      $name $driver_slew $worst [llength $far] [llength $loads] $buffer_cell $cx $cy]
    lappend split $name
  }
  return $split
}
