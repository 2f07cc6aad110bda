# Routes the signal nets of the kit-update ECO's routed database that have
# no wire, and keeps every other wire.
# Run 18's eco_route.tcl (before commit fixing it) started the incremental
# global route after the replacement and the repair, so the router never
# saw their 1,442 new nets as changed: they got no guides, the detailed
# router passed them by without a word, and the sign-off run found them
# open. This stage gives those nets guides by a global route of the whole
# design and runs the detailed router on the routed database, whose first
# passes keep existing wires.
# Environment: PROJECT_DIR, BUILD (the ECO's build folder)
# Input and output: $BUILD/6_4_eco.odb (the input is kept as
# 6_4_eco_open.odb)
source $::env(PROJECT_DIR)/flow/common.tcl

proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open $net
    }
  }
  return $open
}

if {![file exists $build/6_4_eco_open.odb]} {
  file copy $build/6_4_eco.odb $build/6_4_eco_open.odb
}
read_db $build/6_4_eco_open.odb
set block [ord::get_db_block]
set open [open_nets $block]
puts "route_open: [llength $open] signal nets with two pins or more have no wire"
if {[llength $open] == 0} {
  error "route_open: nothing to route"
}

# The layers and adjustments of eco_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
# A plain global route of the whole design: -start_incremental on this
# database saw nothing to route (its end left all 1,442 nets without a
# guide), so every net gets new guides. The detailed router keeps the
# existing wires in its first passes and routes the open nets.
global_route
set unguided 0
foreach net $open {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "route_open: $unguided of the [llength $open] open nets still have no guide"
}
puts "route_open: every open net has guides"

detailed_route -output_drc $build/reports/6_4_eco_open_drc.rpt -verbose 1 -droute_end_iter 8
set left [llength [open_nets $block]]
if {$left > 0} {
  error "route_open: $left nets still have no wire"
}
puts "route_open: no signal net is left without a wire"
save_stage 6_4_eco
