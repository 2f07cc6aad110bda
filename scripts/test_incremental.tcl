# Test of flow/incremental.tcl on any routed database (ODB), run on the
# platform's gcd example routed by the stock flow:
# 1. every twentieth routed net loses its wire and eco_detailed_route
#    routes them again with its schedule; no net may stay without a wire;
# 2. bad input: a stand-in router that stops once with DRT-1231 at a pin
#    and then routes nothing; the retry must remove that pin's net's wire
#    and the wire check must then fail;
# 3. a route pass that stops with DRT-1231, the router keeping no state:
#    the route starts again without that pin's net's wire, every net must
#    have its wire at the end, and the memory file must name that net;
# 4. the memory file of the same inputs removes that net's wire before
#    the first attempt; bad input: one of other inputs is not read.
# Usage: ODB=5_route.odb openroad -exit scripts/test_incremental.tcl
source [file dirname [info script]]/../flow/incremental.tcl
read_db $::env(ODB)
set_routing_layers -signal M2-M7
set block [ord::get_db_block]
set names {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[incr count] % 20 == 0} {
    lappend names [$net getName]
  }
}
puts "test: [eco_destroy_wires $names] wires removed"
eco_detailed_route [file rootname $::env(ODB)]_incremental.rpt 12
set open [eco_nets_without wire]
if {[llength $open] > 0} {
  error "test 1 FAIL: [llength $open] nets without wire"
}
puts "test 1 PASS: every net routed again"

set iterm {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    set iterm [lindex [$net getITerms] 0]
    break
  }
}
set ::pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
set ::calls 0
proc eco_detailed_route_once {report end_iter} {
  incr ::calls
  if {$::calls == 1} {
    tee -variable ::eco_route_log [list utl::error DRT 1231 "Pin $::pin does not have access point"]
  }
}
if {![catch {eco_detailed_route x.rpt 3} message]} {
  error "test 2 FAIL: the wire check passed a net without wire"
}
if {$::calls != 2 || ![string match "*have no wire*" $message]} {
  error "test 2 FAIL: calls $::calls, $message"
}
puts "test 2 PASS: retry after DRT-1231, then the wire check failed: $message"

# 3. The real router again, with its first pass stopped by DRT-1231 at a
# pin of a routed net. As in the real router, which keeps no state after
# an error, the stand-in ends the router's session before it stops. The
# attempt must end there, the pin's net lose its wire, the route start
# again, every net have its wire at the end, and the memory file hold the
# key and that net.
rename eco_detailed_route_once {}
source [file dirname [info script]]/../flow/incremental.tcl
set names {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[incr count] % 17 == 0} {
    lappend names [$net getName]
  }
}
eco_destroy_wires $names
set memory [file rootname $::env(ODB)]_drt1231_nets.txt
file delete $memory
rename drt::step_dr real_step_dr
set ::steps 0
proc drt::step_dr {args} {
  if {[incr ::steps] == 1} {
    drt::step_end
    utl::error DRT 1231 "Pin $::pin does not have access point"
  }
  real_step_dr {*}$args
}
eco_detailed_route [file rootname $::env(ODB)]_incremental.rpt 12 $memory "test key"
rename drt::step_dr {}
rename real_step_dr drt::step_dr
set channel [open $memory r]
set written [split [string trim [read $channel]] "\n"]
close $channel
set pin_net [[[$block findITerm $::pin] getNet] getName]
if {$::eco_attempts != 2 || [llength [eco_nets_without wire]] > 0 || $written ne [list "key test key" $pin_net]} {
  error "test 3 FAIL: $::eco_attempts attempts, [llength [eco_nets_without wire]] nets without wire, memory {$written}"
}
puts "test 3 PASS: a pass stopped with DRT-1231, the route started again without the pin's net's wire, every net routed, memory {$written}"

# 4. A later session on the same inputs: the memory file's net loses its
# wire before the first attempt, which then routes it. Bad input: a
# memory file of other inputs must not be read (the net keeps its wire
# and the router has nothing to route there).
set net [$block findNet $pin_net]
if {[$net getWire] eq "NULL"} {
  error "test 4 FAIL: $pin_net has no wire before the test"
}
set ::destroyed_before {}
rename eco_destroy_wires real_destroy_wires
proc eco_destroy_wires {names} {
  lappend ::destroyed_before {*}$names
  real_destroy_wires $names
}
eco_detailed_route [file rootname $::env(ODB)]_incremental.rpt 12 $memory "other key"
if {$::destroyed_before ne {}} {
  error "test 4 FAIL: a memory file of other inputs was read: $::destroyed_before"
}
eco_detailed_route [file rootname $::env(ODB)]_incremental.rpt 12 $memory "test key"
rename eco_destroy_wires {}
rename real_destroy_wires eco_destroy_wires
if {$::destroyed_before ne [list $pin_net] || $::eco_attempts != 1 || [llength [eco_nets_without wire]] > 0} {
  error "test 4 FAIL: removed {$::destroyed_before}, $::eco_attempts attempts, [llength [eco_nets_without wire]] nets without wire"
}
puts "test 4 PASS: the memory file of the same key removed {$::destroyed_before} before one attempt, every net routed; another key was ignored"
