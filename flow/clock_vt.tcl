# Clock trims on the routed database without routing, at one corner per
# session (CORNER, SS by default), against the clock targets that
# scripts/check_clock.tcl judges:
# - at SS, the insertion spread of the clk registers at most 80 ps;
# - each register file clocked ahead of the flops that feed it (the lead
#   covers its 50 ps input hold) by at least 30 ps at SS and 15 ps at FF,
#   and by at most 100 ps at SS.
# A clock buffer's SLVT flavour has its LVT outline and pins, so a swap
# changes its delay and no wire.
# The spread is trimmed first, since it moves the flops that the leads are
# counted from. At each step every LVT buffer above the latest register is
# tried, and the one that narrows the spread most takes SLVT. In run 25 the
# nearest-first order of earlier runs took twelve swaps from 110.4 to 106.0
# ps, as each swap below a gate clone moved only its own registers, while
# four swaps on the shared levels above the latest 424 registers gave 72.1
# ps on the same database.
# A register file hangs at the end of a chain of buffers that clock it
# alone (the macro branch's leaf and its delay buffers), below the row and
# root buffers that it shares; its chain takes SLVT from the leaf up, one
# buffer at a time, until the file leads by the target. A swap that takes
# any register file's lead over the upper target, or that leaves a setup
# or hold miss at the corner, is undone.
# Usage: ODB=in.odb SPEF=routed.spef OUT=out.odb REPORT=report.rpt [CORNER=SS|FF]
#   openroad -exit flow/clock_vt.tcl
source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  error "clock_vt: CORNER must be SS or FF, not $corner"
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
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
set lead_target [dict get {SS 33.0 FF 18.0} $corner]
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
puts $report "# Clock buffers swapped to SLVT by flow/clock_vt.tcl on $::env(ODB), at $corner"

# A swap is kept only if the corner's setup and hold stay met
proc timing_met {} {
  expr {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0}
}

# Spread of the clk registers, judged at SS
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
if {$corner eq "SS"} {
  for {set step 0} {$step < 40 && $width > $spread_target} {incr step} {
    # Every LVT buffer above the latest register
    set candidates {}
    set driver [driver_inst [sta::sta_to_db_pin $latest]]
    while {$driver ne "NULL"} {
      if {[slvt_master $driver] ne "NULL"} {
        lappend candidates $driver
      }
      set input [input_iterm $driver]
      if {$input eq "NULL"} {
        break
      }
      set driver [driver_inst $input]
    }
    set best NULL
    set best_width $width
    foreach candidate $candidates {
      set old [[$candidate getMaster] getName]
      swap $candidate [slvt_master $candidate]
      lassign [spread] new_width new_latest
      if {$new_width < $best_width - 0.05 && [timing_met]} {
        set best $candidate
        set best_width $new_width
      }
      swap $candidate [$db findMaster $old]
    }
    if {$best eq "NULL"} {
      break
    }
    set old [[$best getMaster] getName]
    set new [slvt_master $best]
    swap $best $new
    lassign [spread] width latest
    lappend swaps [list [$best getName] $old]
    puts $report [format "%s %s -> %s  clk spread %.1f ps" [$best getName] $old [$new getName] $width]
  }
  puts [format "clock_vt: clk spread %.1f to %.1f ps" $spread_before $width]
}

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
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# The largest lead of all register files, since a shared buffer moves
# several
proc largest_lead {} {
  set high -1e9
  foreach inst $::macros {
    set high [tcl::mathfunc::max $high {*}[macro_leads [$inst getName]]]
  }
  return $high
}

foreach inst $macros {
  set name [$inst getName]
  set leads [macro_leads $name]
  if {[llength $leads] == 0} {
    error "clock_vt: no flops feed $name"
  }
  set low [tcl::mathfunc::min {*}$leads]
  if {$low >= $lead_target} {
    continue
  }
  # The buffers above this file, leaf first: its own, then the shared
  set chain {}
  set own 0
  set driver [driver_inst [$inst findITerm rclk]]
  while {$driver ne "NULL"} {
    set alone 1
    foreach load [[output_net $driver] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {$load_inst ne $inst && [lsearch -exact $chain $load_inst] < 0} {
        set alone 0
      }
    }
    if {$alone && $own == [llength $chain]} {
      incr own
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
    if {[largest_lead] > $lead_limit || ![timing_met]} {
      swap $buffer [$db findMaster $old]
      continue
    }
    set low [tcl::mathfunc::min {*}[macro_leads $name]]
    lappend swaps [list [$buffer getName] $old]
    puts $report [format "%s %s -> %s  register file %s lead %.1f ps" [$buffer getName] $old [$new getName] $name $low]
  }
  puts [format "clock_vt: %s lead %.1f to %.1f ps at %s (%d buffers of its own, %d shared)" \
    $name $before $low $corner $own [expr {[llength $chain] - $own}]]
}
if {$corner eq "SS"} {
  lassign [spread] width latest
  puts [format "clock_vt: clk spread %.1f ps after the register files" $width]
}

# Slack at the corner after the trims; the other corners are judged by the
# next stage and by sign-off
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "clock_vt: %d buffers swapped; %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $swaps] $corner $setup_before $setup_after $hold_before $hold_after]
puts $report [format "# %d buffers; %s setup %.1f to %.1f ps, hold %.1f to %.1f ps; clk spread %.1f to %.1f ps at %s" \
  [llength $swaps] $corner $setup_before $setup_after $hold_before $hold_after $spread_before $width $corner]
close $report
if {$setup_after < 0.0 || $hold_after < 0.0} {
  error "clock_vt: the trims leave a miss at $corner (setup $setup_after ps, hold $hold_after ps)"
}
write_db $::env(OUT)
