# Kit-update ECO on the frozen routed database
# The banned cells (MAJ, FA, HA, every xp33) are replaced by allowed cells of
# the same function beside them; then repair with the new wire capacitance
# at SS, TT and FF in both modes, legalization with the unchanged cells
# locked, and a route of only the nets whose pins changed or moved: every
# other net keeps its wire, the clock tree's nets too (flow/incremental.tcl).
# Environment: PROJECT_DIR, BUILD (the ECO's build folder), FROZEN_BUILD,
# KIT_DIR (kit_update's output), DONT_USE, ECO_SETUP_MARGIN (ps, default 20),
# ECO_SHIFT_SETUP (1: also repair shift-mode setup; default 0), ECO_TRIAL (1:
# stop after the incremental global route, before the detailed route)
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/buffer.tcl
source $project/eco/kit.tcl
source $project/eco/replace.tcl
source $project/eco/figures.tcl
source $project/eco/split.tcl
source $project/flow/incremental.tcl
set frozen $::env(FROZEN_BUILD)
set kit $::env(KIT_DIR)
set setup_margin 20
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set start [clock seconds]
file delete $build/reports/eco_figures.rpt
proc eco_step {what} {
  puts [format "eco step: %s at %.1f min" $what [expr {([clock seconds] - $::start) / 60.0}]]
}

# The repair works on placement estimates (Steiner trees with the kit's
# wire RC); the global router works incrementally from the start and routes
# the touched nets once, after the repair and legalization. Tried before:
# on global routes,
# repair_design stopped with RSZ-0074 (a route that reaches one pin of two)
# on nets of the new cells; a second full global_route in the session left
# nets half routed (slack 110 ps too good); and an estimate from global
# routes after database edits leaves the edited nets marked, so that the
# next repair stops with EST-0104 (inconsistent parasitics state). Each
# edit is followed by a placement estimate, which clears them.

# The frozen final database, with the kit's layer RC on top of the platform's
# (load_corners sources setRC.tcl and sets the clock wires to M5)
load_corners $frozen/6_final.odb {SS TT FF}
source $kit/setRC_kit.tcl
set_wire_rc -clock -layer M5
# The flow's flop padding (one site right of each SDFH, since run 13) is not
# in a database placed without it, such as run 12's: detailed_placement's
# check then fails on the locked flops (DPL-0033, 4,729 padding failures).
# The ECO moves no flop, so it legalizes without padding.
set_placement_padding -masters SDFH* -right 0

# Don't-use: the project's list and the banned cells
set channel [open $kit/banned_cells.txt r]
set banned [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
set banned_lib {}
foreach cell $banned {
  lappend banned_lib {*}[get_lib_cells -quiet */$cell]
}
set_dont_use $banned_lib
set allowed {}
foreach cell [kit_liberty_cells] {
  if {$cell in $banned} {
    continue
  }
  set barred 0
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $cell]} {
      set barred 1
    }
  }
  if {!$barred} {
    lappend allowed $cell
  }
}
puts "eco: [llength $banned] banned cells ([llength $banned_lib] loaded) set don't-use; [llength $allowed] kit cells allowed"
eco_step loaded

# Every instance as routed
set block [ord::get_db_block]
eco_snapshot before

# The routing layers and the global-route stage's adjustments, and the
# incremental global route, which starts before any edit so that it takes
# every net made or changed below as its own to route (run 18 started it
# after the edits: it took the 1,442 new nets as routed and gave them no
# guide)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
global_route -start_incremental

# First a repair on the frozen layout's extraction with the new rules
# (frozen_kit.spef, from eco-before). On run 15 the placement estimate read
# the worst SS endpoint 90.3 ps better than this extraction (+7.5 against
# -82.8 ps), so a repair on estimates alone did not see the path that fails.
# The later steps work on placement estimates, since the replacement's new
# nets have no extraction.
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/frozen_kit.spef
}
eco_figures "frozen, new RC, extracted"
# repair_design judges a load's slew on its own wire estimate, so nets
# whose loads are over the 256 ps target (Liberty's 320 ps less the 20%
# margin) on the extraction are split (eco/split.tcl): first those whose
# wire makes the slew, then, after repair_design, those that it left.
# Run 18 did without this and routed five SS pins of two such nets at up
# to 345 ps.
unset_case_analysis [get_ports scan_en]
set slow_nets [eco_slow_nets 256]
set split_nets [eco_split_nets $slow_nets 1 BUFx4f_ASAP7_75t_L eco_split]
repair_design -slew_margin 20 -cap_margin 20
set still_slow {}
foreach name [eco_slow_nets 256] {
  if {$name in $slow_nets && $name ni $split_nets} {
    lappend still_slow $name
  }
}
set split_load [eco_split_nets $still_slow 0 BUFx4f_ASAP7_75t_L eco_split_load]
puts "eco: [llength $slow_nets] nets over 256 ps on the extraction; [llength $split_nets] split for their wire, [llength $split_load] split after repair_design"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
eco_figures "frozen, new RC, extracted, repaired"
eco_step "repaired on extraction"

estimate_parasitics -placement
eco_figures "frozen, new RC, placement estimate"
eco_step "estimated"

# Replacement
set found [kit_banned_instances $banned]
set names {}
dict for {master list} $found {
  lappend names {*}$list
}
set units [eco_unit_of $names]
dict for {unit count} $units {
  puts "eco: banned instances feeding $unit: $count"
}
set replaced [eco_replace_banned $banned $allowed]
dict for {master count} $replaced {
  puts "eco: replaced $count $master"
}
puts "eco: [llength $::eco_removed] banned instances replaced by [llength $::eco_added] cells"
set left [kit_banned_instances $banned]
if {[dict size $left]} {
  error "eco: banned instances left: $left"
}
# The new cells are legalized at once, with every start cell locked, so
# that the estimates see them where they will stand (stacked at the old
# origins, their pins shared grid points and the repair stopped with
# RSZ-0074, a global route that reaches one pin of two). The fill goes now
# and comes back before the detailed route.
remove_fillers
eco_legalize before
estimate_parasitics -placement
eco_figures "replaced, new RC, placement estimate"
eco_step replaced

# The resizer keeps its list of drivers by level from its last command,
# and the replacement destroys instances through the database, which the
# resizer does not follow. On run 25 the first setup repair had resized
# three cells and added no buffer, and the repair_design below stopped
# with ORD-2018 (a pin that is no longer an ITerm or a BTerm), read as that
# list gone stale. remove_buffers on a cell that is not a buffer removes
# nothing (RSZ-0097) and marks the list for rebuilding; the first new
# NAND2 serves. With it, run 25's ECO went past this repair_design.
set not_buffer {}
foreach name $::eco_added {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string first "\[" $name] < 0 && [string match NAND2* [[$inst getMaster] getName]]} {
    set not_buffer $name
    break
  }
}
if {$not_buffer eq {}} {
  error "eco: no new NAND2 cell to refresh the resizer's driver levels with"
}
remove_buffers [get_cells $not_buffer]

# Repair in func: slew, capacitance and setup at SS, TT and FF. Every
# repair_design keeps the flow's 20% slew and capacitance margin (see
# flow/eco.tcl).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
eco_figures "func setup repaired"
eco_step "func setup repaired"

# Shift: scan_en is free, so its network's slew and the chains' hold are
# repaired here. Shift setup from scan_en (-3.77 ns on run 12, a chain of
# repeaters from placement) is outside the kit update, and its repair
# stopped in the incremental router before (GRT-0703, flow/eco.tcl).
eco_mode shift
eco_figures "shift, before repair"
repair_design -slew_margin 20 -cap_margin 20
if {[info exists ::env(ECO_SHIFT_SETUP)] && $::env(ECO_SHIFT_SETUP)} {
  repair_timing -setup -repair_tns 100
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
hold_delay_cells eco_shift_hold 0 60
estimate_parasitics -placement
eco_figures "shift repaired"
eco_step "shift repaired"

# Hold in func, then setup once more for what the hold cells cost
eco_mode func
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
hold_delay_cells eco_hold 0 60
estimate_parasitics -placement
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
eco_figures "func repaired"
eco_step "func repaired"

# Legalization of the repair's cells: only new and resized cells move
eco_legalize before
eco_step legalized

# Changes against the frozen database (fill aside)
proc is_fill {master} {
  eco_is_fill $master
}
set added 0
set resized 0
set moved 0
set added_by {}
array set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now($name) 1
  if {[is_fill $master]} {
    continue
  }
  if {![info exists before($name)]} {
    incr added
    dict incr added_by $master
    continue
  }
  if {[lindex $before($name) 0] ne $master} {
    incr resized
  } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
    incr moved
  }
}
set removed_other 0
foreach name [array names before] {
  if {![info exists now($name)] && ![is_fill [lindex $before($name) 0]]} {
    incr removed_other
  }
}
set removed_other [expr {$removed_other - [llength $::eco_removed]}]

# Nets whose pins changed or moved lose their wires; every other net keeps
# its wire. Runs 18 and 19 removed every signal wire and routed the whole
# die again (4 hours 11 minutes in run 19), which routed the clock tree
# again and moved its arrivals (design review R36: FF hold -14.5 ps, SS
# clock spread 89.1 ps) and lengthened weak nets that the repair had judged
# on the frozen route.
set touched [eco_touched_nets before]
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set destroyed [eco_destroy_wires $touched]
puts "eco: [llength $touched] nets touched ($unrouted new), $destroyed wires removed"

set report [open $build/reports/eco_changes.rpt w]
puts $report "Kit-update ECO on $frozen/6_final.odb"
puts $report "banned instances replaced: [llength $::eco_removed]"
dict for {master count} $replaced {
  puts $report "  $master: $count"
}
puts $report "banned instances by unit (first register forward):"
dict for {unit count} $units {
  puts $report "  $unit: $count"
}
puts $report "cells added: $added (replacements [llength $::eco_added], repair and hold cells [expr {$added - [llength $::eco_added]}])"
dict for {master count} $added_by {
  puts $report "  $master: $count"
}
puts $report "cells removed by repair: $removed_other"
puts $report "cells resized: $resized"
puts $report "cells moved: $moved"
puts $report "nets whose pins changed: [llength $touched] ($unrouted new nets)"
puts $report "nets rerouted: [expr {$destroyed + $unrouted}] ($destroyed wires removed, $unrouted new nets; every other net keeps its wire)"
close $report
puts [exec cat $build/reports/eco_changes.rpt]

eco_global_route_end
eco_step "global route ended"

# Fill before the detailed route, as in the frozen flow, so that the router
# sees the decap cells
filler_placement [fill_cells]
check_placement -verbose
global_connect
write_db $build/6_4_eco_placed.odb
eco_step "filled, placed database written"

# A trial (ECO_TRIAL = 1) ends here, before the detailed route
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "eco: trial ends before the detailed route (ECO_TRIAL = 1)"
  exit 0
}

# The nets at which the router stopped with DRT-1231 are kept in
# reports/drt1231_nets.txt under this stage's input hashes (its stamp), so
# that a later session on the same inputs starts where the stopped one
# would have gone on (flow/incremental.tcl)
set key {}
if {[file exists $build/stamps/eco_route]} {
  set channel [open $build/stamps/eco_route r]
  set key [join [split [string trim [read $channel]] "\n"] " "]
  close $channel
}
if {$key ne {}} {
  eco_detailed_route $build/reports/6_4_eco_drc.rpt 12 $build/reports/drt1231_nets.txt $key
} else {
  eco_detailed_route $build/reports/6_4_eco_drc.rpt 12
}
eco_step "detailed route"
save_stage 6_4_eco
eco_step done
