# Final stage of the ECO build, as flow/final.tcl for the frozen build:
# database, DEF, netlists, GDS, then SPEF (with the kit update's RCX rules)
# and the abstract, from the ECO's routed database
source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 6_5_vt_swap

# Database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Layout
# The register files have no GDS, so their cells stay empty in the stream.
set objects $build/objects
file mkdir $objects
file copy -force $platform/lef/asap7_tech_1x_201209.lef $objects/klayout_tech.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $objects/klayout.lyt \
  --lef-files $objects/klayout_tech.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_64x64.lef \
  --reference-dir $build --map-files {*}[glob -nocomplain $platform/*map] >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=othrys_hsr -rd in_def=$build/6_final.def \
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$objects/klayout.lyt \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics and abstract for hand-off, with the kit update's rules
# The database and DEF are written first, because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns_kit.rules
write_spef $build/6_final.spef
write_abstract_lef $build/6_final.lef
