source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 4_3_repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_4_detail_place
save_stage 4_4_detail_place

# Picture
write_def $build/4_4_detail_place.def
exec $::env(PYTHON_EXE) $project/scripts/layout_image.py $build/4_4_detail_place.def \
  $build/reports/4_4_detail_place.png
