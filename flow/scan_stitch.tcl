source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 4_1_global_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flops by clock
set clock_of {}
set sta_cell {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    dict lappend clock_of $inst $clock
    dict set sta_cell $inst $cell
  }
}
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clocks [expr {[dict exists $clock_of $inst] ? [dict get $clock_of $inst] : ""}]
  if {$clocks eq "clk"} {
    lappend clk_flops $inst
  } elseif {$clocks eq "pclk"} {
    lappend pclk_flops $inst
  } else {
    error "scan_stitch: $name is clocked by '$clocks'"
  }
}
puts "scan_stitch: [llength $clk_flops] clk flops, [llength $pclk_flops] pclk flops"

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A strip of flops runs up its west half and down its east half, so that a
# chain starts and ends by the south edge where its pins are.
proc strip_order {flops} {
  set placed [lmap inst $flops {list $inst {*}[center $inst]}]
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $placed $half end]]
  lmap item [concat $up $down] {lindex $item 0}
}

# A flop that samples the other clock or a reset pin is a synchronizer's
# first stage, or data held for one, and must not end a chain.
proc crossing_endpoint {inst} {
  global clock_of sta_cell
  set clock [dict get $clock_of $inst]
  set data [get_pins -of_objects [dict get $sta_cell $inst] -filter "name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] in {rst_n presetn}} {
        return 1
      }
      continue
    }
    set source [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# Chains 0 to 14 take the clk flops in strips from west to east, chain 15
# takes the pclk flops.
set placed [lmap inst $clk_flops {list $inst {*}[center $inst]}]
set placed [lsort -real -index 1 $placed]
set total [llength $placed]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $total / 15}]
  set last [expr {($chain + 1) * $total / 15 - 1}]
  lappend chains [strip_order [lmap item [lrange $placed $first $last] {lindex $item 0}]]
}
lappend chains [strip_order $pclk_flops]

# Stitching
# The chain list gives every chain's flops from scan_in to scan_out. Each
# SDFH stage inverts, so a chain of odd length inverts its pattern.
file mkdir $build/reports
set chain_list [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set index [expr {[llength $flops] - 1}]
  while {[crossing_endpoint [lindex $flops $index]]} {
    if {[incr index -1] < 0} {
      error "scan_stitch: chain $chain holds only crossing flops"
    }
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port's output buffer from synthesis now takes the chain's last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match {BUF*} [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $driver disconnect
    odb::dbNet_destroy $port_net
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
  }
  puts "scan_stitch: chain $chain has [llength $flops] flops, ends at [[lindex $flops end] getName]"
  puts $chain_list "chain $chain [lindex {clk pclk} [expr {$chain == 15}]] [llength $flops]"
  foreach inst $flops {
    puts $chain_list "  [$inst getName]"
  }
}
close $chain_list

# Ties left without a load
foreach inst [$block getInsts] {
  if {[string match {TIE*} [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

save_stage 4_2_scan_stitch
