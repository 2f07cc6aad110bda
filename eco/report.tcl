# Slack of the ECO's final database on its extracted parasitics (the kit
# update's rules), in both modes at SS, TT and FF, added to the figures of
# the ECO stage; then the before-and-after table of the ECO's report
source $::env(PROJECT_DIR)/flow/corners.tcl
source $project/eco/figures.tcl
load_corners 6_final {SS TT FF}
source $::env(KIT_DIR)/setRC_kit.tcl
set_wire_rc -clock -layer M5
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/6_final.spef
}
read_sdc $project/flow/othrys_hsr.sdc
eco_figures "ECO final, new RC, extracted"
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $build/reports/eco_final_setup_SS.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $build/reports/eco_final_hold_FF.rpt
foreach {group pattern} $::eco_groups {
  report_checks -path_delay max -corner SS -to [get_cells $pattern] -digits 1 \
    > $build/reports/eco_final_${group}_SS.rpt
}
eco_mode shift
eco_figures "ECO final, new RC, extracted"

# Before and after, from the figures file
set lines {}
foreach file {eco_before.rpt eco_figures.rpt} {
  set channel [open $build/reports/$file r]
  lappend lines {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
set table [open $build/reports/eco_summary.rpt w]
puts $table "Kit-update ECO: slack in ps (find_timing_paths, worst path), each step of eco_figures.rpt"
foreach line $lines {
  regsub {^\S+ eco figures: } $line {} line
  puts $table $line
}
puts $table ""
puts $table [exec cat $build/reports/eco_changes.rpt]
close $table
puts [exec cat $build/reports/eco_summary.rpt]
