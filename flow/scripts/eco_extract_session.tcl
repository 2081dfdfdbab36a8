# Extraction of a database in a session of its own that writes no database, because
# extract_parasitics drops the router's patches from the wires (see eco_extract.tcl).
# The hold top-up (eco_hold_topup.tcl) runs it once a round.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
