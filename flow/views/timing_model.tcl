source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] .. common derated_checks.tcl]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
set nominal $::env(OBJECTS_DIR)/[file rootname [file tail $::env(VIEWS_LIB)]]_nominal.lib
write_timing_model $nominal

# DERATED CHECKS
# The model writes the setup of rst_n as a plain check on clk, with the tree's
# latency, and leaves out its one-period bound. The bound goes before the
# measurement, which would otherwise drop the latency (about 480 ps at SS).
unset_path_exceptions -setup -from [get_ports rst_n]
# The ring node's inputs and scan_in[8] check against ring_clk, scan_en and
# test_mode against both clocks.
write_derated_model $nominal $::env(VIEWS_LIB) {clk ring_clk}
