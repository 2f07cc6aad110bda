# Routed ECO round that keeps the wires of every net it leaves alone
# (the ECO sequence of 'signoff help closing'): the caller snapshots the
# instances and starts the incremental global route before any edit; after
# the edits, the new and resized cells are legalized with the others
# locked, the wires of the nets whose pins changed or moved are destroyed,
# the incremental global route ends, the fill goes back and the detailed
# router routes those nets. Its first pass keeps every net that has a wire
# (the router's incremental rip-up mode), so the clock tree and the
# untouched signal nets keep their routes; later passes work only at
# violations (see eco_route_schedule).
# Used by flow/eco.tcl (the frozen build's routed ECO) and by
# eco/eco_route.tcl (the kit-update ECO).

# Instances as they stand: master, location, placement status
proc eco_snapshot {array_name} {
  upvar #0 $array_name snapshot
  array unset snapshot
  foreach inst [[ord::get_db_block] getInsts] {
    set snapshot([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}

proc eco_is_fill {master} {
  regexp {^(DECAP|FILLER)} $master
}

# Legalization in which only new and resized cells move: every other cell
# is LOCKED for detailed_placement and PLACED again after it
proc eco_legalize {array_name} {
  upvar #0 $array_name snapshot
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists snapshot($name)] && [lindex $snapshot($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Signal nets on a pin of a cell that is new, resized or moved since the
# snapshot (fill aside)
proc eco_touched_nets {array_name} {
  upvar #0 $array_name snapshot
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[eco_is_fill $master]} {
      continue
    }
    if {[info exists snapshot($name)] && [lindex $snapshot($name) 0] eq $master
        && [lindex $snapshot($name) 1] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  return [lsort -unique $touched]
}

# Removes the wires of the named nets; returns how many had one
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Signal nets of two pins or more without guides or without a wire
proc eco_nets_without {what} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {($what eq "guides" && [llength [$net getGuides]] == 0)
        || ($what eq "wire" && [$net getWire] eq "NULL")} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Ends the incremental global route after the touched nets lost their
# wires. -allow_congestion keeps the router from ripping up other nets in
# congested cells. A net still without guides afterwards (run 18: the
# incremental router took nets made before its start as routed) gets them
# from a plain global route, which routes only nets that have no wire.
proc eco_global_route_end {} {
  global_route -end_incremental -allow_congestion
  set unguided [eco_nets_without guides]
  if {[llength $unguided] > 0} {
    puts "eco: [llength $unguided] nets without guides after the incremental global route (e.g. [lrange $unguided 0 4]); plain global route for them"
    global_route -allow_congestion
    set unguided [eco_nets_without guides]
    if {[llength $unguided] > 0} {
      error "eco: [llength $unguided] signal nets have no guide (e.g. [lrange $unguided 0 4])"
    }
  }
}

# Detailed route of the nets without wires. The router can stop with
# DRT-1231 (a pin without access point) on a net that was not touched
# ('signoff help closing'); that net then loses its wire too and the router
# starts again, up to three times. Every net of two pins or more must have
# a wire at the end. A stop costs the passes before it, since the router
# keeps none of its work after an error (a further pass stops with
# DRT-0002, "Detailed routing has not been run yet"). With a memory file and a key (the stage's input hashes), the nets of each stop
# are written there, and a later session of the same stage on the same
# inputs removes their wires before its first attempt, which is the state
# in which the stopped session's next attempt would start; a file with
# another key is ignored.
proc eco_detailed_route {drc_report end_iter {memory {}} {key {}}} {
  set stopped_nets {}
  if {$memory ne {} && [file exists $memory]} {
    set channel [open $memory r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] eq "key $key"} {
      set stopped_nets [lrange $lines 1 end]
      puts "eco: [eco_destroy_wires $stopped_nets] more wires removed before the route, of nets at which an earlier session of this stage stopped with DRT-1231 ([join $stopped_nets { }])"
    } else {
      puts "eco: $memory is of other inputs, not read"
    }
  }
  set ::eco_attempts 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    incr ::eco_attempts
    set ::eco_route_log ""
    set failed [catch {eco_detailed_route_once $drc_report $end_iter} message]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $::eco_route_log]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    set nets {}
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
      error "eco: DRT-1231 on pins of no net: [lrange $pins 0 5]"
    }
    puts "eco: DRT-1231 at [lrange $pins 1 1] and others; [eco_destroy_wires $nets] more wires removed ([join $nets { }]), route again"
    if {$memory ne {}} {
      set stopped_nets [lsort -unique [concat $stopped_nets $nets]]
      set channel [open $memory w]
      puts $channel "key $key"
      puts $channel [join $stopped_nets "\n"]
      close $channel
    }
  }
  if {$failed} {
    error "eco: detailed route stopped with DRT-1231 three times"
  }
  set open [eco_nets_without wire]
  if {[llength $open] > 0} {
    error "eco: [llength $open] signal nets have no wire after the detailed route (e.g. [lrange $open 0 4])"
  }
}

# The router's own schedule, on a database that has wires, runs its first
# three passes in incremental rip-up mode: they route only nets without
# wires and cannot move a kept wire. Each covers the whole die (55 minutes
# on run 20, beside 5,154 violations at kept wires after the first), so
# two of them are spent without fixing those. Here the first pass is the
# router's incremental one, and every later pass is one of its marker
# passes (its strategy from the fourth pass on, without the passes that
# rip up every net), which skip the areas without violations and may move
# kept wires at a violation. Arguments of drt::step_dr: clip size, offset,
# maze iterations, route-shape, marker and fixed-shape costs, marker
# decay, rip-up mode (0 at markers, 3 incremental), follow guides. Costs
# are the router's units (route shape 8, marker 32).
set ::eco_route_schedule {
  {7  0 3  8   0   8 0.950 3 1}
  {7  0 8  8  32  16 0.950 0 0}
  {7 -1 8  8  32  16 0.950 0 0}
  {7 -2 8  8  32  16 0.950 0 0}
  {7 -3 8  8  32  16 0.950 0 0}
  {7 -4 8  8  32  16 0.950 0 0}
  {7 -5 8  8  32  16 0.950 0 0}
  {7 -6 8  8  32  16 0.950 0 0}
  {7  0 8 16  32  24 0.950 0 0}
  {7 -1 8 16  32  24 0.950 0 0}
  {7 -2 8 16  32  24 0.950 0 0}
  {7 -3 8 16  32  24 0.950 0 0}
  {7 -4 8 16  32  24 0.950 0 0}
  {7 -5 8 16  32  32 0.950 0 0}
  {7 -6 8 16  32  32 0.950 0 0}
  {7  0 8 32  32  32 0.950 0 0}
  {7 -1 8 32  32  32 0.950 0 0}
  {7 -2 8 32  32  80 0.950 0 0}
  {7 -3 8 32  32  80 0.950 0 0}
  {7 -4 8 32  32  80 0.950 0 0}
}

# One attempt: the router's initialization, then its passes by steps. A
# pass that stops with an error ends the attempt, with its message and log
# (the router keeps no state after an error, so no later pass can run).
proc eco_detailed_route_once {drc_report end_iter} {
  tee -variable ::eco_route_log [list detailed_route -single_step_dr -output_drc $drc_report -verbose 1]
  set pass 0
  foreach step [lrange $::eco_route_schedule 0 $end_iter] {
    set ::eco_step_log ""
    if {[catch {tee -variable ::eco_step_log [list drt::step_dr {*}$step]} message]} {
      set ::eco_route_log $::eco_step_log
      puts "eco: route pass $pass stopped: $message"
      error $message
    }
    set violations [drt::detailed_route_num_drvs]
    puts "eco: route pass $pass ($step): $violations violations"
    incr pass
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
}
