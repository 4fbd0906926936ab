source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_ODB) $::env(TREE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(TREE_DIR)/tree.spef
write_verilog $::env(TREE_DIR)/tree.v
