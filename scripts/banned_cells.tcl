# Counts the instances of cells that the kit update bans (MAJ, FA, HA and
# every xp33 cell in the R, L and SL flavours, read from the installed
# Liberty files) in a database, and exits non-zero if there is any.
# Usage: ODB=db.odb [BANNED_LIST=list.txt] openroad -no_init -exit scripts/banned_cells.tcl
# With BANNED_LIST the list is read from that file (one cell a line, as
# written by the kit-update stage) instead of the Liberty files.
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/eco/kit.tcl

if {[info exists ::env(BANNED_LIST)] && $::env(BANNED_LIST) ne ""} {
  set channel [open $::env(BANNED_LIST) r]
  set banned [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
  close $channel
  set source $::env(BANNED_LIST)
} else {
  set banned [kit_banned_cells]
  set source "[llength [kit_liberty_files]] Liberty files under [kit_platform]/lib/NLDM"
}
puts "banned_cells: [llength $banned] banned cells, from $source"

read_db $::env(ODB)
set found [kit_banned_instances $banned]
set total 0
foreach master [lsort [dict keys $found]] {
  set names [dict get $found $master]
  incr total [llength $names]
  puts [format "banned_cells: %-26s %6d   e.g. %s" $master [llength $names] [lindex $names 0]]
}
set count [llength [[ord::get_db_block] getInsts]]
if {$total} {
  puts "banned_cells: FAIL, $total banned instances of $count in $::env(ODB)"
  exit 1
}
puts "banned_cells: PASS, no banned instance among $count in $::env(ODB)"
exit 0
