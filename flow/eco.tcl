# ECO on the routed database: timing repair on extracted parasitics, then
# the router again on the whole design
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/buffer.tcl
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
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair works on the extracted parasitics, with the fill still in place:
# removing the fill first and then estimating from the global routes made
# repair_design stop with EST-0104 (inconsistent parasitics state), while
# each of the two alone did not. The fill goes after the repair.
# scan_en is lifted from its case for the electrical repair, so that its
# tree is judged with the rest. The timing repair is functional only: a
# shift-mode repair_timing here stopped with GRT-0703 (no segment at a pin)
# inside the incremental router on run 12.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
# The same 20% slew and capacitance margin as the stages before: on run 17
# a repair without it left 32 pins at SS from 0.320 to 0.373 ns on the
# sign-off run's extraction, most of them on the release map's QN nets
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold in func
eco_summary "func, repaired"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5

# Endpoints that repair_timing leaves (RSZ-0064) get a delay cell at the
# pin, where setup at SS has 60 ps of room for it
hold_delay_cells eco_hold_delay 0 60

remove_fillers

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
puts "eco: [llength [lsort -unique [concat $touched $violation_nets]]] nets touched"

# Every signal net loses its wires, and the router starts from the guides as
# in the frozen route. On run 15 an ECO that kept the unchanged wires had
# 1,067 M1 and 2,049 M2 spacing violations at them after each of its first
# two passes, with or without the fill: the router reads its own routed
# wires back with violations under its rules (50 in a 40 um window of run
# 15's detailed route), and with routing present its first three passes
# leave existing wires in place, each at the cost of a full pass. With every
# wire removed its first pass matched the frozen route's (20,802
# violations), at the cost of a full route.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed wires removed"
global_route -end_incremental

# The fill goes back before the router, as in the frozen flow
filler_placement [fill_cells]
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/6_4_eco_drc.rpt -verbose 1 -droute_end_iter 8

save_stage 6_4_eco
