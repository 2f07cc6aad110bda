# Test of flow/incremental.tcl on any routed database (ODB), run on the
# platform's gcd example routed by the stock flow:
# 1. every twentieth routed net loses its wire and eco_detailed_route
#    routes them again with its schedule; no net may stay without a wire;
# 2. bad input: a stand-in router that stops once with DRT-1231 at a pin
#    and then routes nothing; the retry must remove that pin's net's wire
#    and the wire check must then fail.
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
    utl::error DRT 1231 "Pin $::pin does not have access point"
  }
}
if {![catch {eco_detailed_route x.rpt 3} message]} {
  error "test 2 FAIL: the wire check passed a net without wire"
}
if {$::calls != 2 || ![string match "*have no wire*" $message]} {
  error "test 2 FAIL: calls $::calls, $message"
}
puts "test 2 PASS: retry after DRT-1231, then the wire check failed: $message"
