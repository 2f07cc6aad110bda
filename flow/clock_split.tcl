# Far clock sinks
# A register placed far from the rest of its leaf net (run 11:
# u_back.g_slot_tile[0].tile_q[6], 96 um from its BUFx12 leaf buffer, whose
# other sinks lie within 33 um) loads the leaf with a long wire, and every
# sink of that net gets a slow edge: 69.9 ps at TT on run 11 at global route,
# against the specification's 60 ps. Each register sink more than 80 um from
# its driver gets a BUFx12 half-way, which splits the wire. On run 11 the
# next sinks lay 63 um out, and check_clock named only the two at 96 um; a
# lower bar would delay the clocks of 35 more registers.
# This is a stage of its own, since the estimator refuses a repair in a
# session after database edits (EST-0104).
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/buffer.tcl
load_corners 5_3_shift_hold {SS FF}

set limit_um 80.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach pin [all_registers -clock_pins] {
  set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  # The register files keep their own balanced branch
  if {[[$sink_inst getMaster] isBlock]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$sink_inst getLocation] sx sy
  lassign [$driver_inst getLocation] dx dy
  set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
  if {$distance <= $limit_um} {
    continue
  }
  set x [expr {round(($sx + $dx) / 2.0)}]
  set y [expr {round(($sy + $dy) / 2.0)}]
  split_load $pin BUFx12_ASAP7_75t_L clock_split_[incr count] $x $y
  puts [format "clock_split: %s %.1f um from %s, buffer at %.1f %.1f um" [get_full_name $pin] $distance \
    [get_full_name $driver] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "clock_split: $count buffers"
detailed_placement
check_placement -verbose
save_stage 5_4_clock_split
