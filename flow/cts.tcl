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

# Clock gate clones
# A gate sits as far ahead of its registers as its own subtree is deep, and
# its enable loses that much time. Each gate is split by place into clones
# of at most 16 registers, which a clone drives without a subtree.
set gate_limit 16
set far_limit [expr {40.0 * $dbu}]
set far_clones 0
proc cluster_center {cluster} {
  list [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster])}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster])}]
}
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $sinks] + $gate_limit - 1) / $gate_limit}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil([llength $sinks] / double($columns)))}]
  set sinks [lsort -real -index 1 $sinks]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -real -index 2 [lrange $sinks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first $gate_limit} {
      lappend clusters [lrange $strip $first [expr {$first + $gate_limit - 1}]]
    }
  }

  # Far sinks get clones of their own. In run 12 the two tile_q[6]
  # registers lay 96 um from the rest of their gate's registers, and their
  # long leaf wire gave the slowest clock edge and the widest spread.
  set near {}
  set far {}
  foreach cluster $clusters {
    lassign [cluster_center $cluster] x y
    set kept {}
    foreach sink $cluster {
      if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) > $far_limit} {
        lappend far $sink
      } else {
        lappend kept $sink
      }
    }
    if {[llength $kept]} {
      lappend near $kept
    }
  }
  while {[llength $far]} {
    set seed [lindex $far 0]
    set cluster {}
    set rest {}
    foreach sink $far {
      if {[llength $cluster] < $gate_limit && abs([lindex $sink 1] - [lindex $seed 1]) \
          + abs([lindex $sink 2] - [lindex $seed 2]) <= $far_limit} {
        lappend cluster $sink
      } else {
        lappend rest $sink
      }
    }
    lappend near $cluster
    incr far_clones
    set far $rest
  }
  set clusters $near
  if {[llength $clusters] < 2} {
    continue
  }
  set index 0
  foreach cluster $clusters {
    lassign [cluster_center $cluster] x y
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $far_clones gate clones for far registers"
detailed_placement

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
# the same three stages, so the branch is balanced by construction. The two
# clock pins of a register file load 50 fF, so even its leaf is a BUFx12.
set buffer_masters [dict create \
  leaf [$db findMaster BUFx12_ASAP7_75t_L] \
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

# Gated branches
# The tree builder leaves the clones' registers up to 80 ps ahead of the
# ungated ones, and many paths into them start from ungated valid flops.
# Delay buffers in front of an early clone's clock pin bring its registers to
# the ungated registers' mean, and the clone's enable gains the same time.
set_propagated_clock [all_clocks]
proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc gate_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[gate_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [pin_key $iterm]
    }
  }
  return $sinks
}
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set flops [mean_clock_arrival clk]
  set latency {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals clk]} {
      dict set latency [pin_key [sta::sta_to_db_pin $pin]] [sta::time_sta_ui [lindex [dict get $arrivals clk] 1]]
    }
  }
  set gated {}
  set gates {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set times {}
    foreach key [gate_sinks [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $latency $key]} {
        lappend times [dict get $latency $key]
        dict set gated $key 1
      }
    }
    if {[llength $times]} {
      lappend gates [list $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  set free {}
  dict for {key time} $latency {
    if {![dict exists $gated $key]} {
      lappend free $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  foreach item $gates {
    lassign $item gate mean
    set early [expr {$target - $mean}]
    set stages [expr {int(round(($early - 5.0) / 22.0))}]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [[$gate findITerm CLK] getNet]
      set buffer [odb::dbInst_create $block $delay_master clk_gate_delay_[incr delay_count]]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clk_gate_delay_${delay_count}_clk]
      $output setSigType CLOCK
      [$gate findITerm CLK] disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      [$gate findITerm CLK] connect $output
    }
  }
  puts [format "cts: round %d, flops at %.1f ps, ungated flops at %.1f ps, %d gate delay buffers" \
    $round $flops $target $delay_count]
}
detailed_placement

# Macro lead
# Each register file is clocked ahead of the flops that drive its inputs, to
# cover its 50 ps input hold. Delay buffers in front of the branch root bring
# the macro of least lead down to the target at SS, and delay buffers in
# front of each leaf bring the others within 10 ps of it. Run 12 set one
# offset against the mean of all flops, and the macros' own leads at SS then
# spread from 24 to 80 ps.
set_propagated_clock [all_clocks]
set lead_target 60.0
set lead_window 10.0
set macro_flops {}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set inst [sta::sta_to_db_inst $cell]
  set leaf [[[[$inst findITerm rclk] getNet] getFirstOutput] getInst]
  set clock_pins {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    }
  }
  dict set macro_flops [$leaf getName] [list $cell $clock_pins]
}
proc macro_leads {} {
  global macro_flops
  set leads {}
  dict for {leaf item} $macro_flops {
    lassign $item cell clock_pins
    set own 0.0
    foreach name {rclk wclk} {
      set pin [get_pins -of_objects $cell -filter "name == $name"]
      set own [expr {$own + [get_property $pin arrival_max_rise] / 2.0}]
    }
    set flops [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    dict set leads $leaf [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops]) - $own}]
  }
  return $leads
}
for {set stage 0} {$stage < 40} {incr stage} {
  estimate_parasitics -placement
  set least [tcl::mathfunc::min {*}[dict values [macro_leads]]]
  puts [format "cts: least macro lead %.1f ps" $least]
  if {$least < $lead_target + $lead_window} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins clk_macro_root/A]] \
    -load_pins [get_pins clk_macro_root/A] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) + 1.0}]] \
    -buffer_name clk_macro_delay_$stage -net_name clk_macro_delay
}
# The reference stays that of the first round, since a buffer's step can
# take a macro below it, and a moving reference would then chase it down.
# BUFx2 gives steps of about 15 ps at SS.
set leaf_delays 0
set reference $least
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set leads [macro_leads]
  set added 0
  dict for {leaf lead} $leads {
    if {$lead <= $reference + $lead_window} {
      continue
    }
    lassign [[[$block findInst $leaf] findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_pins $leaf/A]] \
      -load_pins [get_pins $leaf/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${leaf}_delay_[incr leaf_delays] -net_name ${leaf}_delay
    incr added
  }
  puts [format "cts: round %d, %d leaf delay buffers added" $round $added]
  if {!$added} {
    break
  }
}
estimate_parasitics -placement
dict for {leaf lead} [macro_leads] {
  puts [format "cts: %s lead %.1f ps" [get_full_name [lindex [dict get $macro_flops $leaf] 0]] $lead]
}
puts "cts: $leaf_delays leaf delay buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_stage 5_1_cts
save_stage 5_1_cts
