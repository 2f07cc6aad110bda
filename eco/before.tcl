# Slack of the frozen database before the ECO, on extracted parasitics: the
# frozen run's own SPEF (the kit's old rules), then the frozen layout
# extracted with the kit update's rules, with the new layer RC. A session of
# its own, so that the ECO's repair does not start from SPEF annotations.
source $::env(PROJECT_DIR)/flow/corners.tcl
source $project/eco/figures.tcl
set frozen $::env(FROZEN_BUILD)
set ::eco_figures_file eco_before.rpt
file delete $build/reports/eco_before.rpt
load_corners $frozen/6_final.odb {SS TT FF}
source $::env(KIT_DIR)/setRC_kit.tcl
set_wire_rc -clock -layer M5
if {[file exists $frozen/6_final.spef]} {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $frozen/6_final.spef
  }
  read_sdc $project/flow/othrys_hsr.sdc
  eco_figures "frozen, old RC, extracted"
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/frozen_kit.spef
}
read_sdc $project/flow/othrys_hsr.sdc
eco_figures "frozen, new RC, extracted"
eco_mode shift
eco_figures "frozen, new RC, extracted"

