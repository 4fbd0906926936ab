read_db $::env(VIEWS_ODB)

# The platform's rules hold a single model, so every corner extracts with model 0, as the
# flow's final report does. Each corner still gets a session and a file of its own.
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
