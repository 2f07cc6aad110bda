# Extraction of a routed database in a session of its own (extraction drops
# the router's patches from the database that it reads), with the rules
# given: the kit update's scaled copy of the platform's RCX rules.
# Usage: ODB=in.odb SPEF=out.spef RULES=rules openroad -exit eco/extract.tcl
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
