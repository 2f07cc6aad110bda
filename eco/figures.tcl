# Timing figures of the ECO, the same at every step: worst setup and hold
# slack at each loaded corner, failing endpoints, and the worst SS setup
# slack into the interpolation adders' registers (u_front.u_interp.*) and
# into the counter banks' registers (u_back.g_bank[*].u_bank.*, the
# counter loop: forward mux, subtract, zero detect, write-back register).
# Each line goes to stdout and to $build/reports/$::eco_figures_file.
if {![info exists ::eco_figures_file]} {
  set ::eco_figures_file eco_figures.rpt
}

set ::eco_groups {
  interp  {u_front.u_interp.*}
  counter {u_back.g_bank*.u_bank.*}
}

proc eco_worst {delay corner {to {}}} {
  set args [list -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {$to ne {}} {
    set cells [get_cells -quiet $to]
    if {![llength $cells]} {
      return NaN
    }
    lappend args -to $cells
  }
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_fmt {value} {
  if {$value eq "NaN" || $value eq ""} {
    return "n/a"
  }
  # find_timing_paths gives slack in the SDC's unit, ps
  return [format %.1f $value]
}

proc eco_figures {label {corners {SS TT FF}}} {
  global build
  set mode func
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
  }
  set fields [list "step $label" "mode $mode"]
  foreach corner $corners {
    lappend fields "setup $corner [eco_fmt [eco_worst max $corner]]"
  }
  foreach corner $corners {
    lappend fields "hold $corner [eco_fmt [eco_worst min $corner]]"
  }
  lappend fields "setup fails [sta::endpoint_violation_count max]" "hold fails [sta::endpoint_violation_count min]"
  if {$mode eq "func" && "SS" in $corners} {
    foreach {group pattern} $::eco_groups {
      lappend fields "$group SS [eco_fmt [eco_worst max SS $pattern]]"
    }
  }
  set line "eco figures: [join $fields { | }]"
  puts $line
  file mkdir $build/reports
  set channel [open $build/reports/$::eco_figures_file a]
  puts $channel "[clock format [clock seconds] -format %H:%M:%S] $line"
  close $channel
}

# Mode switch in one session: the SDC reads SIGNOFF_MODE; shift frees
# scan_en, which func holds at 0
proc eco_mode {mode} {
  global project
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $project/flow/othrys_hsr.sdc
}
