source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_LIB)
