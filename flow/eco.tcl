# ECO on the routed database: timing and electrical repair on extracted
# parasitics, then a route of only the nets whose pins changed or moved
# (flow/incremental.tcl); every other net keeps its wire, the clock tree's
# nets too
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/buffer.tcl
source $::env(PROJECT_DIR)/flow/incremental.tcl
source $::env(PROJECT_DIR)/eco/split.tcl
load_corners 6_3_detail_route {SS FF}

# Extracted parasitics
# Extraction drops the router's patches from the database that it reads (in
# this session the router then found 948,859 violations in a third of its
# first pass), so it runs in a session of its own. The kit's extraction
# rules have one RC corner, read for both. The SDC is read again, since its
# port budgets count from the mean clock arrival.
exec env ODB=$build/6_3_detail_route.odb SPEF=$build/6_4_eco_input.spef \
  openroad -no_init -no_splash -exit $project/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_4_eco_input.spef
}
read_sdc $project/flow/othrys_hsr.sdc

proc eco_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" $label \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  list $setup $hold
}

# Router violations left by the detailed-route stage
proc drc_nets {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $channel
  list $count [lsort -unique $nets]
}
lassign [drc_nets $build/reports/6_3_route_drc.rpt] drc_count violation_nets
puts "eco: $drc_count router violations on [llength $violation_nets] nets"
lassign [eco_summary before] setup_before hold_before

set block [ord::get_db_block]

# The ECO always runs, since the shift mode is judged only inside it.
# Every instance as routed, to find what the repair touches
eco_snapshot before

# Repair works on the extracted parasitics, with the fill still in place:
# removing the fill first and then estimating from the global routes made
# repair_design stop with EST-0104 (inconsistent parasitics state), while
# each of the two alone did not. The fill goes after the repair.
# The incremental global route starts before any edit, so that it takes
# every net made or changed by the repair as its own to route.
# scan_en is lifted from its case for the electrical repair, so that its
# tree is judged with the rest. The timing repair is functional only: a
# shift-mode repair_timing here stopped with GRT-0703 (no segment at a pin)
# inside the incremental router on run 12.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
# The same 20% slew and capacitance margin as the stages before: on run 17
# a repair without it left 32 pins at SS from 0.320 to 0.373 ns on the
# sign-off run's extraction, most of them on the release map's QN nets.
# repair_design judges a load's slew on its own wire estimate, not on the
# extraction (design review R34), so nets with a load over 256 ps (Liberty's
# 320 ps less the margin) on the extraction are split (eco/split.tcl):
# those whose wire makes the slew before repair_design, and those that it
# left after it.
set slow_nets [eco_slow_nets 256]
set split_nets [eco_split_nets $slow_nets 1 BUFx4f_ASAP7_75t_L eco_split]
repair_design -slew_margin 20 -cap_margin 20
set still_slow {}
foreach name [eco_slow_nets 256] {
  if {$name ni $split_nets} {
    lappend still_slow $name
  }
}
set split_load [eco_split_nets $still_slow 0 BUFx4f_ASAP7_75t_L eco_split_load]
puts "eco: [llength $slow_nets] nets over 256 ps on the extraction; [llength $split_nets] split for their wire, [llength $split_load] split after repair_design"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold in func
eco_summary "func, repaired"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5

# Endpoints that repair_timing leaves (RSZ-0064) get a delay cell at the
# pin, where setup at SS has 60 ps of room for it
hold_delay_cells eco_hold_delay 0 60
eco_summary "func, hold repaired"

# Only new and resized cells move in legalization
remove_fillers
eco_legalize before

# The wires of the nets whose pins changed or moved, and of the nets that
# the detailed-route stage left with violations, are removed; every other
# net keeps its wire. Runs 15 and 17 removed every signal wire instead and
# routed the whole die again (3 hours 43 minutes on run 17), which also
# moved the clock tree's arrivals (design review R36).
set touched [lsort -unique [concat [eco_touched_nets before] $violation_nets]]
set destroyed [eco_destroy_wires $touched]
puts "eco: [llength $touched] nets touched, $destroyed wires removed"
eco_global_route_end

# The fill goes back before the router, as in the frozen flow
filler_placement [fill_cells]
check_placement -verbose
global_connect
write_db $build/6_4_eco_placed.odb

# A trial (ECO_TRIAL = 1) ends here, before the detailed route, with the
# placed and globally routed database written beside the stage's output
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  write_db $build/6_4_eco_trial.odb
  puts "eco: trial ends before the detailed route (ECO_TRIAL = 1)"
  exit 0
}

set_routing_layers -signal M2-M7 -clock M4-M7
eco_detailed_route $build/reports/6_4_eco_drc.rpt 12

save_stage 6_4_eco
