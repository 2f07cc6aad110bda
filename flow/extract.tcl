# Extraction of a routed database in a session of its own, since extraction
# drops the router's patches from the database that it reads
# Usage: ODB=in.odb SPEF=out.spef openroad -exit flow/extract.tcl
source $::env(PROJECT_DIR)/flow/common.tcl
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
