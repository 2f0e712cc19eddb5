# Extraction of a routed database in a session of its own
#
# extract_parasitics patches the router's wires, so the ECO session must not run it itself.
read_db $::env(SAFT_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SAFT_EXTRACT_SPEF)
