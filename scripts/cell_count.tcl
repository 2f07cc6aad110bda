# Cell count of a database, held to the specification's ceiling
# Usage: ODB=database.odb openroad -exit scripts/cell_count.tcl

set limits [file join [file dirname [info script]] .. signoff othrys_hsr.limits.toml]
set text [read [open $limits]]
if {![regexp -line {^cells\s*=\s*(\d+)} $text -> ceiling]} {
  error "cell_count: no cell ceiling in $limits"
}

read_db $::env(ODB)
set block [ord::get_db_block]

set count(cells) 0
set count(macros) 0
set count(taps) 0
set count(fill) 0
set count(flops) 0
set count(clock_gates) 0
set count(buffers) 0
set count(unplaced) 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macros)
    continue
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP - ENDCAP* {incr count(taps); continue}
    CORE_SPACER {incr count(fill); continue}
  }
  if {[string match {DECAP*} $name] || [string match {FILLER*} $name]} {
    incr count(fill)
    continue
  }
  incr count(cells)
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    incr count(unplaced)
  }
  switch -glob -- $name {
    DFF* - SDF* {incr count(flops)}
    ICG* {incr count(clock_gates)}
    BUF* - HB* {incr count(buffers)}
  }
}

set report [format "cell_count: %s cells (%d unplaced), %.1f um2, %d flops, %d clock gates, %d buffers, %d taps, %d macros" \
  $count(cells) $count(unplaced) $area $count(flops) $count(clock_gates) $count(buffers) $count(taps) $count(macros)]
puts $report

if {$count(cells) == 0} {
  error "cell_count: no cells in $::env(ODB)"
}
if {$count(cells) > $ceiling} {
  error "cell_count: $count(cells) cells exceed the ceiling of $ceiling"
}
if {$count(macros) != 18} {
  error "cell_count: $count(macros) macros, 18 expected"
}
puts "cell_count: PASS"
