# Floorplan and scan targets of a placed database and the flow's settings:
# utilization, keep-outs, pin sides, macro orientation, chains, routing layers
# Usage: ODB=database.odb openroad -exit scripts/check_floorplan.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
load_stage $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# Core shape and utilization
# The core is sized for 53% and placement adds repair buffers and taps, so a
# placed design must lie between 50% and 60%.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {abs($core_width / $core_height - 1.6) > 0.02} {
  fail [format "core %.2f x %.2f um is not 1.6:1 long west to east" $core_width $core_height]
}
set used 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock] && [$inst isPlaced]} {
    incr placed_cells
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < 50.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% outside 50%% to 60%%" $utilization]
}
# The outline is pinned at the RTL freeze's 53% at 1.6:1: 470 rows of 3,760
# sites, within the die-area goal of 26,500 um2
if {abs($core_width - 203.04) > 0.001 || abs($core_height - 126.90) > 0.001} {
  fail [format "core %.2f x %.2f um is not the pinned 203.04 x 126.90 um" $core_width $core_height]
}
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_area > 26500.0} {
  fail [format "die area %.0f um2 over the 26,500 um2 goal" $die_area]
}

# Macros: orientation, rows, pin edges and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round(1.08 * $dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name has orientation $orient"
    continue
  }
  set north [expr {[$box yMin] > $middle_y}]
  if {($north && [$core yMax] - [$box yMax] > $halo) || (!$north && [$box yMin] - [$core yMin] > $halo)} {
    fail "macro $name does not stand on the core edge"
  }
  # The pin edge (M4, west in R0) needs 10 um of its own logic in front
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - round(10 * $dbu)}] [$box xMin]]
  } else {
    set front [list [$box xMax] [expr {[$box xMax] + round(10 * $dbu)}]]
  }
  lassign $front x1 x2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    fail "macro $name faces the core edge with less than 10 um"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x2 && $x1 < [$other_box xMax] \
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      fail "pin edge of $name faces [$other getName] within 10 um"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$row_box xMax] \
        && [$row_box yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$row_box yMax]} {
      fail "row [$row getName] runs into the halo of $name"
      break
    }
  }
}
if {[llength $macros] != 18} {
  fail "[llength $macros] macros, 18 expected"
}

# Blockages: partial, and only at channel mouths between macros of one row
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set label [format "blockage at (%.1f, %.1f)" [um [$box xMin]] [um [$box yMin]]]
  if {[$blockage getMaxDensity] >= 100 || [$blockage getMaxDensity] <= 0} {
    fail "$label is not partial"
  }
  set west {}
  set east {}
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {[$macro_box yMin] <= [$box yMin] && [$box yMax] <= [$macro_box yMax]} {
      if {[$macro_box xMax] <= [$box xMin] + 1} {
        lappend west $inst
      }
      if {[$macro_box xMin] >= [$box xMax] - 1} {
        lappend east $inst
      }
    }
  }
  if {[llength $west] == 0 || [llength $east] == 0} {
    fail "$label is not inside a channel"
  }
}

# Pin sides
set die [$block getDieArea]
set edge [expr {round(0.5 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  switch -glob -- $name {
    rast_* {set side west}
    shd_* - rel_* {set side east}
    default {set side south}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    fail "port $name has no pin"
    continue
  }
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  switch $side {
    west {set ok [expr {[$box xMin] - [$die xMin] < $edge}]}
    east {set ok [expr {[$die xMax] - [$box xMax] < $edge}]}
    south {set ok [expr {[$box yMin] - [$die yMin] < $edge}]}
  }
  if {!$ok} {
    fail "port $name is not on the $side edge"
  }
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    fail "port $name on [$layer getName], outside M2 to M7"
  }
  if {$side eq "south"} {
    foreach inst $macros {
      set macro_box [$inst getBBox]
      if {[$macro_box yMin] < $middle_y && [$macro_box xMin] <= [$box xMax] && [$box xMin] <= [$macro_box xMax]} {
        fail "port $name lies under macro [$inst getName], not between the pairs"
      }
    }
  }
  set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Coverage bits in lane order: lanes 0 to 7 down from the top, 8 to 15 up
# from the bottom
for {set lane 1} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    continue
  }
  set this $pin_y(rast_data\[[expr {6 + $lane}]\])
  set before $pin_y(rast_data\[[expr {5 + $lane}]\])
  if {($lane < 8 && $this >= $before) || ($lane > 8 && $this <= $before)} {
    fail "coverage pin of lane $lane is out of lane order"
  }
}

# Scan chains
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_through_buffers $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

set pclk_names {}
set sta_cell {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    dict set sta_cell [$inst getName] $cell
    if {$clock eq "pclk"} {
      dict set pclk_names [$inst getName] 1
    }
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {DFF*} $master]} {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
  if {[string match {SDFH*} $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
set scan_en_loads {}
foreach iterm [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  dict set scan_en_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set last ""
  while {![reaches_port $net "scan_out\[$chain\]"]} {
    set loads {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after $count flops ([llength $loads] scan inputs on one link)"
      break
    }
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain passes $name twice or through a non-scan cell"
      break
    }
    dict set scan_flops $name 1
    if {[dict exists $pclk_names $name] != ($chain == 15)} {
      fail "chain $chain holds $name of the wrong clock"
    }
    if {![dict exists $scan_en_loads $name/SE]} {
      fail "SE of $name is not on scan_en"
    }
    set net [[$inst findITerm QN] getNet]
    set last $name
    incr count
  }
  lappend lengths $count
  if {$last ne ""} {
    set data [get_pins -of_objects [dict get $sta_cell $last] -filter "name == D"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        if {[get_full_name $start] in {rst_n presetn}} {
          fail "chain $chain ends on $last, which samples [get_full_name $start]"
        }
        continue
      }
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {[dict exists $sta_cell $source] && [dict exists $pclk_names $source] != [dict exists $pclk_names $last]} {
        fail "chain $chain ends on $last, which samples the other clock"
      }
    }
  }
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    fail "scan flop $name is on no chain"
  }
}
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > max(2, 0.02 * $longest)} {
  fail "clk chains range from $shortest to $longest flops"
}

# Routing layers in the flow's settings
set layer_settings 0
foreach script [glob $project/flow/*.tcl] {
  foreach line [split [read [open $script]] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      incr layer_settings
      foreach {option range} $arguments {
        if {$option eq "-signal" && $range ne "M2-M7"} {
          fail "[file tail $script] routes signals on $range"
        }
        if {$option eq "-clock" && ![regexp {^M[2-7]-M7$} $range]} {
          fail "[file tail $script] routes clocks on $range"
        }
      }
    }
  }
}
if {$layer_settings == 0} {
  fail "no stage sets its routing layers"
}

puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%%, %d placed cells, chains %s" \
  $core_width $core_height $utilization $placed_cells $lengths]
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: PASS"
