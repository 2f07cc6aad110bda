# Test of flow/incremental.tcl on any routed database (ODB), run on the
# platform's gcd example routed by the stock flow:
# 1. every twentieth routed net loses its wire and eco_detailed_route
#    routes them again with its schedule; no net may stay without a wire;
# 2. bad input: a stand-in router that stops once with DRT-1231 at a pin
#    and then routes nothing; the retry must remove that pin's net's wire
#    and the wire check must then fail;
# 3. a route pass that stops with DRT-1231 after its work: the next pass
#    goes on, and every net must have its wire at the end.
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

# 3. The real router again, with its first pass stopped by DRT-1231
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
rename drt::step_dr real_step_dr
set ::steps 0
proc drt::step_dr {args} {
  real_step_dr {*}$args
  if {[incr ::steps] == 1} {
    utl::error DRT 1231 "Pin stand/in does not have access point"
  }
}
eco_detailed_route [file rootname $::env(ODB)]_incremental.rpt 12
rename drt::step_dr {}
rename real_step_dr drt::step_dr
if {$::eco_stopped_passes != 1 || [llength [eco_nets_without wire]] > 0} {
  error "test 3 FAIL: $::eco_stopped_passes passes stopped, [llength [eco_nets_without wire]] nets without wire"
}
puts "test 3 PASS: a pass stopped with DRT-1231, the next went on, every net routed"
