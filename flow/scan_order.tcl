source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners 5_1_cts FF

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Chains as stitched
set chains {}
set chain_clock {}
set channel [open $build/reports/scan_chains.txt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) (\w+) (\d+)$} $line -> chain clock length]} {
    dict set chains $chain {}
    dict set chain_clock $chain $clock
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "scan_order: [string trim $line] of chain $chain is not in the database"
    }
    dict lappend chains $chain $inst
  }
}
close $channel
if {[dict size $chains] != 16} {
  error "scan_order: [dict size $chains] chains in the chain list instead of 16"
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock arrival at each flop
set arrival_of {}
foreach cell [all_registers -edge_triggered] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {[llength $pin] == 1} {
    dict set arrival_of [sta::sta_to_db_inst $cell] [get_property $pin arrival_max_rise]
  }
}

proc arrival {inst} {
  global arrival_of
  if {![dict exists $arrival_of $inst]} {
    error "scan_order: no clock arrival at [$inst getName]"
  }
  dict get $arrival_of $inst
}

proc strip_order {flops} {
  set placed [lmap inst $flops {list $inst {*}[center $inst]}]
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $placed $half end]]
  lmap item [concat $up $down] {lindex $item 0}
}

# A scan link needs no hold delay when its launching flop is clocked no
# earlier than the flop that captures it. The flops of a chain are ordered
# from late to early clock arrival at FF in bins of 10 ps, and each bin runs
# up and down the chain's strip as before. The last flop stays last, since
# stitching chose it so that no chain ends on a synchronizer's first stage.
set bin_width 10.0
proc late_links {flops} {
  set count 0
  set worst 0.0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set lead [expr {[arrival [lindex $flops $index]] - [arrival [lindex $flops [expr {$index - 1}]]]}]
    if {$lead > 5.0} {
      incr count
    }
    set worst [expr {max($worst, $lead)}]
  }
  list $count $worst
}

# The chain's first SI sits on the scan_in port's net or behind its port
# buffer
proc chain_input {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} {
      error "scan_order: scan_in\[$chain\] reaches no SI pin"
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
}

proc remove_dangling_buffers {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain_list [open $build/reports/scan_chains_ordered.txt w]
set before_total 0
set after_total 0
dict for {chain flops} $chains {
  set last [lindex $flops end]
  set rest [lrange $flops 0 end-1]
  set before [late_links $flops]

  set latest [tcl::mathfunc::max {*}[lmap inst $rest {arrival $inst}]]
  set bins {}
  foreach inst $rest {
    dict lappend bins [expr {int(($latest - [arrival $inst]) / $bin_width)}] $inst
  }
  set ordered {}
  foreach bin [lsort -integer [dict keys $bins]] {
    lappend ordered {*}[strip_order [dict get $bins $bin]]
  }
  lappend ordered $last
  set after [late_links $ordered]

  # Restitch
  set scan_in [chain_input $chain]
  set scan_out_buffer [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$scan_out_buffer eq "NULL" || ![string match {BUF*} [[[$scan_out_buffer getInst] getMaster] getName]]} {
    error "scan_order: scan_out\[$chain\] is not driven by its port buffer"
  }
  set scan_out_input [[$scan_out_buffer getInst] findITerm A]
  set released {}
  foreach inst $ordered {
    lappend released [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  lappend released [$scan_out_input getNet]
  $scan_out_input disconnect
  set previous $scan_in
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_out_input connect $previous
  foreach net [lsort -unique $released] {
    remove_dangling_buffers $net
  }

  puts [format "scan_order: chain %d, %d flops, links to a clock over 5 ps later %d -> %d, worst lead %.1f -> %.1f ps" \
    $chain [llength $ordered] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  incr before_total [lindex $before 0]
  incr after_total [lindex $after 0]
  puts $chain_list "chain $chain [dict get $chain_clock $chain] [llength $ordered]"
  foreach inst $ordered {
    puts $chain_list "  [$inst getName]"
  }
}
close $chain_list
puts "scan_order: links to a clock over 5 ps later $before_total -> $after_total"

# Wire of the new links
estimate_parasitics -placement
report_stage 5_1_scan_order
save_stage 5_1_scan_order
