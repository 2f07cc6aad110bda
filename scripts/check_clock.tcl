# Clock insertion delay, skew and macro clock offset at one corner
# Usage: ODB=database.odb CORNER=SS|TT|FF [SPEF=file] openroad -no_init -no_splash -exit scripts/check_clock.tcl

set corner -
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set failures {}
proc fail {message} {
  lappend ::failures $message
}
# A missing input or a load error ends the check at once with its verdict
proc stop {message} {
  puts "check_clock $::corner: FAIL $message"
  exit 1
}
proc ps {value} {
  format %.1f $value
}
proc lead {offset} {
  if {$offset < 0} {
    return "[ps [expr {-$offset}]] ps behind"
  }
  return "[ps $offset] ps ahead"
}
proc plain {name} {
  string map {\\ {}} $name
}
proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Inputs
if {$corner ni {SS TT FF}} {
  stop "CORNER must be SS, TT or FF"
}
if {![info exists ::env(ODB)]} {
  stop "ODB is not set"
}
if {![file isfile $::env(ODB)]} {
  stop "no database $::env(ODB)"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file isfile $spef]} {
    stop "no parasitics file $spef"
  }
}

# Libraries of the corner
set project [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      stop "[llength $found] libraries for $group $vt at $corner"
    }
    lappend libraries [lindex $found 0]
  }
}
# The register file has a typical view only, so it is read at every corner
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib
if {[catch {
  source $platform/liberty_suppressions.tcl
  foreach library $libraries {
    read_liberty $library
  }
} message]} {
  stop "libraries: $message"
}

# Design and constraints
if {[catch {read_db $::env(ODB)} message]} {
  stop "database $::env(ODB): $message"
}
set ::env(SIGNOFF_MODE) func
if {[catch {read_sdc $project/flow/othrys_hsr.sdc} message]} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    stop "no clock $clock"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    stop "clock $clock is not propagated"
  }
}

# Parasitics
# Clocks are propagated first, because the estimator leaves ideal clock nets
# without parasitics.
source $platform/setRC.tcl
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "parasitics $spef: $message"
  }
  set rc "SPEF $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set rc "estimated from placement, clock wires at M5 RC, signal wires at the platform's setRC.tcl RC"
}
puts "check_clock: $::env(ODB) at $corner, parasitics $rc"

# Clock network
# Walk from each clock port through buffers, inverters and clock gates, and
# note each sink's gate, buffer depth and inversions.
set block [ord::get_db_block]
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}
proc walk {clock net gate depth inversions} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [output_iterm $inst]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $out ne "NULL"} {
      incr ::buffers($clock)
      if {[has_loads [$out getNet]]} {
        lappend ::clock_drivers [$inst getName]/[[$out getMTerm] getName]
      } else {
        incr ::unloaded($clock)
      }
      walk $clock [$out getNet] $gate [expr {$depth + 1}] \
        [expr {$inversions + [string match {*INV*} $master]}]
    } elseif {[string match {ICG*} $master] && [[$iterm getMTerm] getName] eq "CLK" && $out ne "NULL"} {
      lappend ::gates($clock) [$inst getName]
      lappend ::clock_drivers [$inst getName]/[[$out getMTerm] getName]
      walk $clock [$out getNet] [$inst getName] $depth $inversions
    } else {
      set sink [$inst getName]/[[$iterm getMTerm] getName]
      dict set ::sink_gate $sink $gate
      dict set ::sink_depth $sink $depth
      dict set ::sink_clock $sink $clock
      if {$inversions % 2} {
        incr ::inverted($clock)
      }
    }
  }
}
set sink_gate {}
set sink_depth {}
set sink_clock {}
set clock_drivers {}
foreach clock {clk pclk} {
  set buffers($clock) 0
  set gates($clock) {}
  set inverted($clock) 0
  set unloaded($clock) 0
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "clock port $clock is not connected"
  }
  lappend clock_drivers $clock
  walk $clock [$port getNet] - 0 0
  if {$inverted($clock) > 0} {
    fail "$inverted($clock) sinks of $clock see an inverted clock"
  }
}

# Every loaded clock net has parasitics
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  stop "report_parasitic_annotation gave no driver count"
}
set missing 0
set listed {}
foreach line [split $report "\n"] {
  if {[string match { *} $line]} {
    dict set listed [string trim $line] 1
  }
}
foreach driver $clock_drivers {
  if {[dict exists $listed $driver]} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing clock nets have no or partial parasitics"
}

# Register latency
# Every register is a rising-edge flop, so the rise latency at its clock pin
# is its insertion delay. Pins are keyed by their database names, which
# escape the brackets of flattened bus bits where the timer's names do not.
proc db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set falling [llength [all_registers -fall_clock [all_clocks] -edge_triggered]]
if {$falling > 0} {
  fail "$falling registers are clocked on a falling edge, so their rise latency is not their insertion delay"
}
foreach clock {clk pclk} {
  set latencies($clock) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set name [db_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      fail "register pin [plain $name] has no clock arrival"
      continue
    }
    lappend latencies($clock) [list $name $late $early $pin]
    set register_mid($name) [expr {($late + $early) / 2.0}]
  }
}

# Insertion delay per clock
set worst_slew(register) 0.0
set worst_slew_pin(register) -
foreach clock {clk pclk} {
  set registers $latencies($clock)
  if {[llength $registers] == 0} {
    fail "clock $clock reaches no registers"
    continue
  }
  set late_values {}
  set early_values {}
  set depths {}
  set unreached 0
  foreach register $registers {
    lassign $register name late early pin
    lappend late_values $late
    lappend early_values $early
    if {[dict exists $sink_gate $name]} {
      lappend depths [dict get $sink_depth $name]
      lappend gate_latencies([dict get $sink_gate $name]) $late
    } else {
      incr unreached
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew(register)} {
      set worst_slew(register) $slew
      set worst_slew_pin(register) $name
    }
  }
  lassign [summary $late_values] late_min late_mean late_max
  lassign [summary $early_values] early_min early_mean early_max
  set spread($clock) [expr {$late_max - $late_min}]
  set levels -
  if {[llength $depths] > 0} {
    set levels "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
  }
  puts [format "%s: %d registers, %d clock buffers and inverters (%d without loads), %d clock gates, buffer levels %s" \
    $clock [llength $registers] $buffers($clock) $unloaded($clock) [llength $gates($clock)] $levels]
  puts [format "%s: late latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock $late_min $late_mean $late_max $spread($clock)]
  puts [format "%s: early latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock $early_min $early_mean $early_max [expr {$early_max - $early_min}]]
  set sorted [lsort -real -index 1 $registers]
  foreach {label list} [list earliest [lrange $sorted 0 4] latest [lreverse [lrange $sorted end-4 end]]] {
    foreach register $list {
      lassign $register name late early
      puts [format "%s:   %-8s %7.1f / %7.1f ps  %s" $clock $label $late $early [plain $name]]
    }
  }
  if {$unreached > 0} {
    fail "$unreached $clock registers are not reached from port $clock through buffers and clock gates"
  }
}

# Tree built and propagated
if {$buffers(clk) == 0} {
  fail "no clock buffers on clk, the tree is not built"
}
if {[llength $latencies(clk)] > 0 && [lindex [lsort -real -index 1 $latencies(clk)] end 1] <= 0} {
  fail "clk latency is zero at every register, the clock is not propagated"
}

# Clock gates
foreach clock {clk pclk} {
  foreach gate [lsort $gates($clock)] {
    set at_output [get_property [get_pins $gate/GCLK] arrival_max_rise]
    if {![info exists gate_latencies($gate)]} {
      puts [format "%s gate: %7.1f ps at GCLK, no registers  %s" $clock $at_output [plain $gate]]
      continue
    }
    set values $gate_latencies($gate)
    lassign [summary $values] low mean high
    puts [format "%s gate: %7.1f ps at GCLK, %4d registers %7.1f to %7.1f ps, spread %5.1f ps  %s" \
      $clock $at_output [llength $values] $low $high [expr {$high - $low}] [plain $gate]]
  }
}

# Macro clock offset
# A clock pin's offset is the mean latency of the flops that drive its
# inputs less the pin's own latency, both taken midway between early and
# late. A positive offset is a macro clocked ahead.
set related {
  rclk {ren_in raddr_in*}
  wclk {wen_in waddr_in* wdata_in* wmask_in*}
}
set worst_slew(macro) 0.0
set worst_slew_pin(macro) -
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set offsets {}
foreach name [lsort $macros] {
  set inst [$block findInst $name]
  set line {}
  foreach {clock_pin inputs} $related {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "macro [plain $name] has $clock_pin unconnected"
      continue
    }
    if {![dict exists $sink_clock $name/$clock_pin]} {
      fail "macro [plain $name] $clock_pin is not reached from port clk through buffers"
    } elseif {[dict get $sink_clock $name/$clock_pin] ne "clk" || [dict get $sink_gate $name/$clock_pin] ne "-"} {
      fail "macro [plain $name] $clock_pin is on [dict get $sink_clock $name/$clock_pin]\
        behind gate [plain [dict get $sink_gate $name/$clock_pin]]"
    }
    set pin [get_pins $name/$clock_pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      fail "macro [plain $name] $clock_pin has no clock arrival"
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew(macro)} {
      set worst_slew(macro) $slew
      set worst_slew_pin(macro) $name/$clock_pin
    }

    # Fan-in flops, one register back
    # An input with no register behind it (a tied mask bit) is its own start
    # point.
    set data_pins {}
    foreach pattern $inputs {
      lappend data_pins {*}[get_pins $name/$pattern]
    }
    set drivers {}
    set tied 0
    set others 0
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        incr others
        continue
      }
      set start_name [db_name $start]
      if {[info exists register_mid($start_name)]} {
        lappend drivers $register_mid($start_name)
      } elseif {[string equal -length [string length $name/] $name/ $start_name]} {
        incr tied
      } else {
        incr others
      }
    }
    if {[llength $drivers] == 0} {
      fail "macro [plain $name] $clock_pin has no driving flops"
      continue
    }
    lassign [summary $drivers] low mean high
    set own [expr {($late + $early) / 2.0}]
    set offset [expr {$mean - $own}]
    lappend offsets [list $name $clock_pin $offset]
    lappend line [format "%s %.1f ps, %d flops %.1f to %.1f mean %.1f, %d tied inputs, %d other start points, %s" \
      $clock_pin $own [llength $drivers] $low $high $mean $tied $others [lead $offset]]
  }
  puts "macro [plain $name]: [join $line {; }]"
}
if {[llength $macros] != 18} {
  fail "[llength $macros] macros, 18 expected"
}

# Limits
# The spread of clk is checked at SS, where it costs the most setup margin
set spread_limit 80.0
if {$corner eq "SS" && [info exists spread(clk)] && $spread(clk) > $spread_limit} {
  fail "clk insertion spread [ps $spread(clk)] ps, above $spread_limit ps"
}
# The lead covers the register file's 50 ps input hold without taking too much setup
set lead_min(SS) 30.0
set lead_max(SS) 100.0
set lead_min(FF) 15.0
foreach entry $offsets {
  lassign $entry name clock_pin offset
  if {[info exists lead_min($corner)] && $offset < $lead_min($corner)} {
    fail "macro [plain $name] $clock_pin clocked [lead $offset], less than $lead_min($corner) ps ahead"
  }
  if {[info exists lead_max($corner)] && $offset > $lead_max($corner)} {
    fail "macro [plain $name] $clock_pin clocked [lead $offset], more than $lead_max($corner) ps ahead"
  }
}
# Clock-pin transition is held at TT, the corner of sign-off's own transition check
set slew_limit 60.0
foreach kind {register macro} {
  puts [format "check_clock: worst %s clock-pin transition %.1f ps at %s" \
    $kind $worst_slew($kind) [plain $worst_slew_pin($kind)]]
  if {$corner eq "TT" && $worst_slew($kind) > $slew_limit} {
    fail "$kind clock-pin transition [ps $worst_slew($kind)] ps at [plain $worst_slew_pin($kind)], above $slew_limit ps"
  }
}

# Verdict
set totals "clk spread [expr {[info exists spread(clk)] ? [ps $spread(clk)] : "-"}] ps"
if {[llength $offsets] > 0} {
  set sorted [lsort -real -index 2 $offsets]
  append totals [format ", macro lead %.1f to %.1f ps" [lindex $sorted 0 2] [lindex $sorted end 2]]
}
append totals [format ", clock-pin transition %.1f ps at registers, %.1f ps at macros" \
  $worst_slew(register) $worst_slew(macro)]
foreach failure $failures {
  puts "check_clock: $failure"
}
if {[llength $failures] > 0} {
  set count [llength $failures]
  puts "check_clock $corner: FAIL $count [expr {$count == 1 ? "failure" : "failures"}], $totals"
  exit 1
}
puts "check_clock $corner: PASS $totals"
