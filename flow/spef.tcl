# Parasitics of a routed database, in a session of their own: extraction drops the router's patches
# from the database in memory, so the session writes nothing else.
source flow/common.tcl
read_db $::env(SPEF_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
