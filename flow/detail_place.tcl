source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 4_4_repair_timing

# The legalizer takes every blockage that is not soft as a hard one, and the
# channel rows' endcaps sit inside the mouth blockages. Global placement has
# already spread the cells there, so the blockages become soft from here on
# and keep their density for later legalizations.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_5_detail_place
save_stage 4_5_detail_place

# Picture
write_def $build/4_5_detail_place.def
exec $::env(PYTHON_EXE) $project/scripts/layout_image.py $build/4_5_detail_place.def \
  $build/reports/4_5_detail_place.png
