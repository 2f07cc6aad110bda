source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 4_5_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macros off the register tree
# The tree builder would hang the register files on the flops' tree. They get
# a branch of their own instead, clocked ahead of the flops that drive them.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      set pin [$inst findITerm $name]
      $pin disconnect
      lappend macro_pins $pin
    }
  }
}

# Register tree
# The platform's clock wire is 51 ohm/um, while the tree is routed on M5 and
# above at about 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels

# Macro branch
# Each register file gets a buffer at its clock pins, each macro row a buffer
# in its middle, and both rows one root by the clock pin. Every macro sees
# the same three stages, so the branch is balanced by construction.
set buffer_masters [dict create \
  leaf [$db findMaster BUFx4_ASAP7_75t_L] \
  row [$db findMaster BUFx12_ASAP7_75t_L] \
  root [$db findMaster BUFx12_ASAP7_75t_L]]
proc add_buffer {kind name x y input} {
  global block buffer_masters
  set inst [odb::dbInst_create $block [dict get $buffer_masters $kind] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set clock_net [[$block findBTerm clk] getNet]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * $dbu}]
set root_net [add_buffer root clk_macro_root $root_x $root_y $clock_net]

set rows [dict create north {} south {}]
set leaf_count 0
foreach pin $macro_pins {
  set inst [$pin getInst]
  if {[dict exists $rows north $inst] || [dict exists $rows south $inst]} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set row [expr {$pin_y > $middle_y ? "north" : "south"}]
  dict set rows $row $inst [list $pin_x $pin_y]
}
foreach row {north south} {
  set places [dict values [dict get $rows $row]]
  set row_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set edges [lmap inst [dict keys [dict get $rows $row]] {
    expr {$row eq "north" ? [[$inst getBBox] yMin] - 2 * $dbu : [[$inst getBBox] yMax] + 2 * $dbu}
  }]
  set row_y [expr {$row eq "north" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
  set row_net [add_buffer row clk_macro_$row $row_x $row_y $root_net]
  dict for {inst place} [dict get $rows $row] {
    lassign $place pin_x pin_y
    set macro_box [$inst getBBox]
    set leaf_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - 3 * $dbu : $pin_x + 2 * $dbu}]
    set leaf_net [add_buffer leaf clk_macro_leaf_[incr leaf_count] $leaf_x $pin_y $row_net]
    foreach name {rclk wclk} {
      [$inst findITerm $name] connect $leaf_net
    }
  }
}
detailed_placement

# Macro offset
# Delay buffers go in front of the branch until the macros are clocked
# 60 ps ahead of the flops' mean at SS, to cover the register file's 50 ps
# hold on every input.
set_propagated_clock [all_clocks]
proc macro_latency {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name == rclk || name == wclk"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [lindex [dict get $arrivals clk] 1]}]
    incr count
  }
  sta::time_sta_ui [expr {$total / $count}]
}
set offset_target 60.0
for {set stage 0} {$stage < 40} {incr stage} {
  estimate_parasitics -placement
  set flops [mean_clock_arrival clk]
  set macros [macro_latency]
  set offset [expr {$flops - $macros}]
  puts [format "cts: flops at %.1f ps, macros at %.1f ps, offset %.1f ps" $flops $macros $offset]
  if {$offset < $offset_target + 10.0} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins clk_macro_root/A]] \
    -load_pins [get_pins clk_macro_root/A] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) + 1.0}]] \
    -buffer_name clk_macro_delay_$stage -net_name clk_macro_delay
}
if {$offset < $offset_target - 20.0} {
  error [format "cts: macros only %.1f ps ahead of the flops" $offset]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_stage 5_1_cts
save_stage 5_1_cts
