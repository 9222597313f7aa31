# extraction of the ECO's routed die
# flow/eco.tcl runs this in a session of its own, since extraction encodes
# every wire of the database again and drops the router's patches. It reads
# the routed database that the ECO stage wrote after its route, extracts it
# as the final report does, and writes the SPEF that the stage then reads.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
