# Probe (runs/probes/orderwires.sh): extract parasitics as the ECO's first stage did, then write the database.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_db $::env(OUT)
