# Setup slack of the interpolation adders and the counter loop, SS, func mode
# Usage: ODB=6_final.odb SPEF=6_final.spef [MIN_SLACK_PS=60] openroad -no_init -no_splash -threads 4 -exit scripts/group_slack.tcl
# with BUILD, PROJECT_DIR and DONT_USE set as the Makefile sets them

proc stop {message} {
  puts "group_slack: FAIL $message"
  exit 1
}

# Inputs
foreach name {ODB SPEF PROJECT_DIR BUILD DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {ODB SPEF} {
  if {![file isfile $::env($name)]} {
    stop "no $name file $::env($name)"
  }
}
set min_slack 60.0
if {[info exists ::env(MIN_SLACK_PS)]} {
  set min_slack $::env(MIN_SLACK_PS)
}
if {![string is double -strict $min_slack]} {
  stop "MIN_SLACK_PS '$min_slack' is not a number"
}

# Database and parasitics
set ::env(SIGNOFF_MODE) func
if {[catch {
  source $::env(PROJECT_DIR)/flow/corners.tcl
  load_corners $::env(ODB) SS
  read_spef $::env(SPEF)
} message]} {
  stop "could not load the design: $message"
}

# Nets that the SPEF leaves out keep their placement estimates without a
# word, so the SPEF must be of this design and cover its nets. Run 12's has
# 73,650 of the database's 73,761 nets.
set channel [open $::env(SPEF)]
set header [read $channel 4096]
close $channel
if {![regexp {\*DESIGN\s+"othrys_hsr"} $header]} {
  stop "$::env(SPEF) is not a SPEF of othrys_hsr"
}
if {[catch {exec grep -c {^\*D_NET} $::env(SPEF)} spef_nets]} {
  stop "no net in $::env(SPEF)"
}
set nets [llength [get_nets *]]
if {$spef_nets < 0.99 * $nets} {
  stop "$::env(SPEF) has $spef_nets of the $nets nets"
}

# Groups by end point
# The interpolation group ends at the carry-save base registers and at the
# lane adders' depth registers. The counter loop ends at the write-back
# register and zero detect, at the forward selects and at the counter
# macros' write pins.
set groups {
  interpolation {
    u_front.u_interp.*/D
  }
  counter_loop {
    u_back.g_bank*.u_bank.write_entry*/D
    u_back.g_bank*.u_bank.release_valid*/D
    u_back.g_bank*.u_bank.read_from_write*/D
    u_back.g_bank*.u_bank.u_macro.u_macro/wdata_in*
    u_back.g_bank*.u_bank.u_macro.u_macro/wmask_in*
    u_back.g_bank*.u_bank.u_macro.u_macro/waddr_in*
    u_back.g_bank*.u_bank.u_macro.u_macro/wen_in
  }
}

set failures {}
foreach {group patterns} $groups {
  set pins {}
  set unmatched {}
  foreach pattern $patterns {
    set matched [get_pins -quiet $pattern]
    if {![llength $matched]} {
      lappend unmatched $pattern
    }
    lappend pins {*}$matched
  }
  if {[llength $unmatched]} {
    puts "group_slack: $group has patterns that match no pin: [join $unmatched {, }]"
    lappend failures $group
    continue
  }
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    puts "group_slack: $group has no timed path to its [llength $pins] pins"
    lappend failures $group
    continue
  }
  set slack [get_property $worst slack]
  puts [format "group_slack: %-13s %6.1f ps  from %s to %s (%d end pins)" $group $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [llength $pins]]
  if {$slack < $min_slack} {
    lappend failures $group
  }
}

if {[llength $failures]} {
  stop "below $min_slack ps or not timed: [join $failures {, }]"
}
puts "group_slack: PASS, both groups at $min_slack ps or more"
