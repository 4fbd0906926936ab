# Extraction of the ECO's repaired database (eco_repair.odb) for its last stage
# (flow/mysid/eco_finish.tcl). This session writes no database: extract_parasitics orders each
# net's wires again in memory without keeping their geometry (tests/write_order/check.py).
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repair.odb eco_repair.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_repair.spef
