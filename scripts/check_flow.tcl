# Flow checks for CI: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
# Usage: ODB=database.odb SIGNOFF_MODE=func|shift openroad -exit scripts/check_flow.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
set failures {}

# Every pattern of every object query in the SDC must match. The queries are
# wrapped while the constraints are read, and each pattern is tried alone.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter -hsc}} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {[catch {::checked_COMMAND -quiet {*}$flags $pattern} found] || [llength $found] == 0} {
          lappend ::empty_queries "COMMAND $pattern"
        }
      }
    }
    set result [::checked_COMMAND {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
load_stage $::env(ODB)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
estimate_parasitics -placement
sta::with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks -loops
}
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: [string trim $line]"
  }
}

# Macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [expr {round(0.048 * $dbu)}]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the 0.048 um track pitch"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 18} {
  lappend failures "[llength $boxes] macros, 18 expected"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# The grid itself must hold together. Unlegalized cells don't touch the
# rails yet, so their pins count by net above, not by shape.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || [llength [$db_net getBTerms]] == 0} {
    lappend failures "supply $net has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "check_flow: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "check_flow: [llength $failures] failures"
}
puts "check_flow: PASS ($::env(ODB), mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}])"
