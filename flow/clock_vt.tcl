# Clock trims on the routed database without routing, at SS, where the
# specification's clock targets bind (scripts/check_clock.tcl judges them):
# - each register file clocked at least 30 ps ahead of the flops that feed
#   it (the lead covers its 50 ps input hold), at most 100 ps;
# - the insertion spread of the clk registers at most 80 ps.
# A clock buffer's SLVT flavour has its LVT outline and pins, so a swap
# changes its delay and no wire. Each register file hangs at the end of a
# chain of buffers that clock it alone (the macro branch's leaf and its
# delay buffers); those take SLVT, leaf first, one at a time, until the
# file leads by the target. The spread is narrowed by taking SLVT on the
# buffers that clock the latest registers, the nearest to them first; a
# swap that does not narrow it is undone.
# Usage: ODB=in.odb SPEF=routed.spef OUT=out.odb REPORT=report.rpt
#   openroad -exit flow/clock_vt.tcl
source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ODB)
source $platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc $project/flow/othrys_hsr.sdc
set_propagated_clock [all_clocks]

# Targets keep a margin inside the specification's limits, for the
# difference between this extraction and sign-off's
set lead_target 33.0
set lead_limit 97.0
set spread_target 78.0
set db [ord::get_db]
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF.*)_ASAP7_75t_L$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
# Clock-tree cells carry the do-not-touch flag, which a swap keeps
proc swap {inst master} {
  set flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $flag
}
proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# The clock input of a buffer (A) or a clock gate (CLK)
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

set swaps {}
set report [open $::env(REPORT) w]
puts $report "# Clock buffers swapped to SLVT by flow/clock_vt.tcl on $::env(ODB), at SS"

# Register files
# The lead of a clock pin is the mean mid-arrival of the flops that start
# the paths into its inputs, less its own mid-arrival (as in
# scripts/check_clock.tcl).
set related {
  rclk {ren_in raddr_in*}
  wclk {wen_in waddr_in* wdata_in* wmask_in*}
}
array set fanin_pins {}
proc macro_leads {name} {
  global related fanin_pins
  set leads {}
  foreach {clock_pin inputs} $related {
    set key $name/$clock_pin
    if {![info exists fanin_pins($key)]} {
      set data_pins {}
      foreach pattern $inputs {
        lappend data_pins {*}[get_pins $name/$pattern]
      }
      set starts {}
      # Flops start at their clock pin; a tied input starts at the file
      foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[get_property $start is_port]} {
          continue
        }
        set iterm [sta::sta_to_db_pin $start]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend starts $start
        }
      }
      set fanin_pins($key) $starts
    }
    if {[llength $fanin_pins($key)] == 0} {
      continue
    }
    set sum 0.0
    foreach start $fanin_pins($key) {
      set sum [expr {$sum + [mid_arrival $start]}]
    }
    set mean [expr {$sum / [llength $fanin_pins($key)]}]
    lappend leads [expr {$mean - [mid_arrival [get_pins $name/$clock_pin]]}]
  }
  return $leads
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set leads [macro_leads $name]
  if {[llength $leads] == 0} {
    error "clock_vt: no flops feed $name"
  }
  set low [tcl::mathfunc::min {*}$leads]
  if {$low >= $lead_target} {
    continue
  }
  # The buffers that clock this file alone, leaf first
  set chain {}
  set driver [driver_inst [$inst findITerm rclk]]
  while {$driver ne "NULL"} {
    set own 1
    foreach load [[output_net $driver] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {$load_inst ne $inst && [lsearch -exact $chain $load_inst] < 0} {
        set own 0
      }
    }
    if {!$own} {
      break
    }
    lappend chain $driver
    set input [input_iterm $driver]
    if {$input eq "NULL"} {
      break
    }
    set driver [driver_inst $input]
  }
  set before $low
  foreach buffer $chain {
    if {$low >= $lead_target} {
      break
    }
    set new [slvt_master $buffer]
    if {$new eq "NULL"} {
      continue
    }
    set old [[$buffer getMaster] getName]
    swap $buffer $new
    set leads [macro_leads $name]
    if {[tcl::mathfunc::max {*}$leads] > $lead_limit} {
      swap $buffer [$db findMaster $old]
      set leads [macro_leads $name]
      break
    }
    set low [tcl::mathfunc::min {*}$leads]
    lappend swaps [list [$buffer getName] $old]
    puts $report [format "%s %s -> %s  register file %s lead %.1f ps" [$buffer getName] $old [$new getName] $name $low]
  }
  puts [format "clock_vt: %s lead %.1f to %.1f ps (%d buffers of its own)" $name $before $low [llength $chain]]
}

# Spread of the clk registers
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend registers $pin
  }
}
proc spread {} {
  set low 1e9
  set high -1e9
  set latest {}
  foreach pin $::registers {
    set late [get_property $pin arrival_max_rise]
    if {$late < $low} {
      set low $late
    }
    if {$late > $high} {
      set high $late
      set latest $pin
    }
  }
  list [expr {$high - $low}] $latest
}
lassign [spread] width latest
set spread_before $width
set tried {}
for {set step 0} {$step < 12 && $width > $spread_target} {incr step} {
  # The nearest LVT buffer above the latest register that was not tried
  set iterm [sta::sta_to_db_pin $latest]
  set candidate NULL
  set driver [driver_inst $iterm]
  while {$driver ne "NULL"} {
    if {[slvt_master $driver] ne "NULL" && [lsearch -exact $tried $driver] < 0} {
      set candidate $driver
      break
    }
    set input [input_iterm $driver]
    if {$input eq "NULL"} {
      break
    }
    set driver [driver_inst $input]
  }
  if {$candidate eq "NULL"} {
    break
  }
  lappend tried $candidate
  set old [[$candidate getMaster] getName]
  set new [slvt_master $candidate]
  swap $candidate $new
  lassign [spread] new_width new_latest
  if {$new_width < $width} {
    lappend swaps [list [$candidate getName] $old]
    puts $report [format "%s %s -> %s  clk spread %.1f ps" [$candidate getName] $old [$new getName] $new_width]
    set width $new_width
    set latest $new_latest
  } else {
    swap $candidate [$db findMaster $old]
  }
}
puts [format "clock_vt: clk spread %.1f to %.1f ps" $spread_before $width]

# Slack at SS after the trims; the other corners are judged by the next
# stage and by sign-off
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "clock_vt: %d buffers swapped; SS setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $swaps] $setup_before $setup_after $hold_before $hold_after]
puts $report [format "# %d buffers; SS setup %.1f to %.1f ps, hold %.1f to %.1f ps; clk spread %.1f to %.1f ps" \
  [llength $swaps] $setup_before $setup_after $hold_before $hold_after $spread_before $width]
close $report
if {$setup_after < 0.0 || $hold_after < 0.0} {
  error "clock_vt: the trims leave a miss at SS (setup $setup_after ps, hold $hold_after ps)"
}
write_db $::env(OUT)
