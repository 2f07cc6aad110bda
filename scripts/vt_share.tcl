# SLVT share of the standard cells, at most 35%
# Usage: ODB=database.odb openroad -exit scripts/vt_share.tcl

read_db $::env(ODB)

set total 0
foreach vt {L SL R} {
  set count($vt) 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  # Fill takes the Vt of its neighbours and is not counted
  if {[string match {DECAP*} $name] || [string match {FILLER*} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
    error "vt_share: [$inst getName] has a cell of no known Vt ($name)"
  }
  incr count($vt)
  incr total
}
if {$total == 0} {
  error "vt_share: no standard cells in $::env(ODB)"
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "vt_share: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d" \
  $total $count(L) $count(SL) $share $count(R)]
if {$share > 35.0} {
  error [format "vt_share: SLVT at %.1f%% of cells, above 35%%" $share]
}
puts "vt_share: PASS"
