# Vt trims on the routed database, without routing. LVT and SLVT cells of
# one size have the same outline and pins (the 'closing' notes of the
# sign-off command: swapping between flavours on a routed database needs
# no new routing), so every wire stays as the detailed route left it.
# 1. Clock trims (flow/clock_vt.tcl, in a session of its own per corner,
#    since it loads one corner alone): the clk registers' spread at SS, and
#    the register files' lead at SS and then at FF.
# 2. Slew trims at SS, TT and FF: the driver of each input pin whose slew
#    is over the target on the extraction takes its SLVT flavour. A swap
#    that leaves a hold miss at any corner on the driver's output is
#    undone. Clock-tree cells are left to the clock trims.
# Scan flops are swapped too: SDF* is on the don't-use list only so that
# synthesis and repair bring in none, and a swap keeps the cell's function
# and pins.
source $::env(PROJECT_DIR)/flow/corners.tcl
set input [expr {[info exists ::env(VT_SWAP_INPUT)] ? $::env(VT_SWAP_INPUT) : "6_4_eco"}]
set output [expr {[info exists ::env(VT_SWAP_OUTPUT)] ? $::env(VT_SWAP_OUTPUT) : "6_5_vt_swap"}]
set corners {SS TT FF}
set input_odb [expr {[file extension $input] eq ".odb" ? $input : "$build/$input.odb"}]

# Extraction drops the router's patches from the database that it reads,
# so it runs in a session of its own. No trim changes a wire, so the one
# extraction serves both.
# VT_SWAP_SPEF names an extraction of the same database to read instead.
# The kit-update ECO gives its own extraction rules (VT_SWAP_RULES) and its
# list of banned cells (VT_SWAP_BANNED), which no swap may bring in.
if {[info exists ::env(VT_SWAP_SPEF)]} {
  set spef $::env(VT_SWAP_SPEF)
} elseif {[info exists ::env(VT_SWAP_RULES)]} {
  set spef $build/${output}_input.spef
  exec env ODB=$input_odb SPEF=$spef RULES=$::env(VT_SWAP_RULES) \
    openroad -no_init -no_splash -exit $project/eco/extract.tcl >@ stdout 2>@ stderr
} else {
  set spef $build/${output}_input.spef
  exec env ODB=$input_odb SPEF=$spef \
    openroad -no_init -no_splash -exit $project/flow/extract.tcl >@ stdout 2>@ stderr
}

# Clock trims, at SS (the spread and the register files' lead) and then
# at FF (the register files' lead alone)
file mkdir $build/reports
exec env ODB=$input_odb SPEF=$spef OUT=$build/${output}_clock_ss.odb REPORT=$build/reports/clock_vt.rpt CORNER=SS \
  openroad -no_init -no_splash -exit $project/flow/clock_vt.tcl >@ stdout 2>@ stderr
exec env ODB=$build/${output}_clock_ss.odb SPEF=$spef OUT=$build/${output}_clock.odb \
  REPORT=$build/reports/clock_vt_ff.rpt CORNER=FF \
  openroad -no_init -no_splash -exit $project/flow/clock_vt.tcl >@ stdout 2>@ stderr
load_corners $build/${output}_clock.odb $corners

set banned {}
if {[info exists ::env(VT_SWAP_BANNED)]} {
  set channel [open $::env(VT_SWAP_BANNED) r]
  set banned [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
  close $channel
  if {[llength $banned] == 0} {
    error "vt_swap: no cell in $::env(VT_SWAP_BANNED)"
  }
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $project/flow/othrys_hsr.sdc
set_propagated_clock [all_clocks]

# Liberty's limit is 320 ps on every input pin. The target keeps 10 ps of
# it, for the difference between this extraction and sign-off's.
set limit_ps 320.0
set target_ps [expr {[info exists ::env(VT_SWAP_TARGET_PS)] ? $::env(VT_SWAP_TARGET_PS) : 310.0}]

# Input pins over the target at the worst of the corners (scan_en is free
# in this SDC, so the pins of both modes are seen), as a list of
# {pin slew_ps}
proc vt_slow_pins {target} {
  set found {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

# The worst is taken over every input pin that has a slew, so that a count
# of 0 comes with the real worst figure and not a placeholder
proc vt_summary {label} {
  set over 0
  set worst ""
  foreach row [vt_slow_pins 0.0] {
    set slew [lindex $row 1]
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
    }
    if {$slew > $::limit_ps} {
      incr over
    }
  }
  if {$worst eq ""} {
    error "vt_swap: no input pin has a slew"
  }
  set line [format "vt_swap %s: %d pins over %.0f ps (worst input slew %.1f ps);" $label \
    $over $::limit_ps $worst]
  foreach corner $::corners {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts $line
}

# Worst hold slack through an instance's outputs over the corners
proc vt_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The driver of a pin's net and its SLVT master, or the reason why there
# is none to swap
proc vt_driver {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list {} "no net in the database"]
  }
  set driver {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    return [list {} "driven by a port"]
  }
  set master [[$driver getMaster] getName]
  if {[$driver isDoNotTouch]} {
    return [list {} "driver [$driver getName] is a clock-tree cell"]
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [list {} "driver [$driver getName] is $master"]
  }
  set new_master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$new_master eq "NULL"} {
    return [list {} "no SLVT flavour of $master"]
  }
  if {[lsearch -exact $::banned [$new_master getName]] >= 0} {
    return [list {} "[$new_master getName] is banned"]
  }
  return [list $driver $new_master]
}

vt_summary before
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
foreach round {1 2 3} {
  set changed 0
  foreach row [vt_slow_pins $target_ps] {
    lassign $row name slew
    lassign [vt_driver $name] driver new_master
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      $driver swapMaster $new_master
      lappend swapped [list [$driver getName] $master [$new_master getName] $name $slew]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Undo the swaps that leave a hold miss on the driver's output
set kept {}
set undone 0
foreach row $swapped {
  lassign $row inst_name old new
  set inst [$block findInst $inst_name]
  if {[vt_hold_slack $inst] < 0.0} {
    $inst swapMaster [$db findMaster $old]
    incr undone
    puts "vt_swap: $inst_name back to $old (hold miss on its output)"
  } else {
    lappend kept $row
  }
}

set report [open $build/reports/vt_swap.rpt w]
puts $report "# Drivers swapped to SLVT by flow/vt_swap.tcl on $input (load pin, its worst slew before)"
foreach row $kept {
  lassign $row inst_name old new pin slew
  puts $report [format "%s %s -> %s  %s %.1f ps" $inst_name $old $new $pin $slew]
}
puts $report "# Pins still over [format %.0f $target_ps] ps"
set left [vt_slow_pins $target_ps]
foreach row $left {
  lassign $row pin slew
  lassign [vt_driver $pin] driver why
  if {$driver ne ""} {
    set why "driver [$driver getName] could take SLVT"
  }
  puts $report [format "%s %.1f ps: %s" $pin $slew $why]
}
close $report
puts "vt_swap: [llength $kept] drivers swapped to SLVT, $undone undone for hold, [llength $left] pins still over [format %.0f $target_ps] ps"
vt_summary after

# The outlines and pins are unchanged, so no cell moves and no wire is
# touched; the database is written as it stands.
save_stage $output
