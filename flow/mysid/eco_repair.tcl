# Second stage of the top's ECO: hold, setup and slew repair on the extracted route of the first
# stage (eco.tcl), a second reroute of the nets it touches, refill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_route.odb eco_route.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(MYSID_FLOW)/eco_procs.tcl

# HOLD, SETUP AND SLEW ON THE EXTRACTED ROUTE
# Hold is judged only once the clock edits are routed and extracted: placement estimates of
# the leaves that the edits touch put register clock pins up to 65 ps off the extraction on the
# routed top. The repairs here cost a second detailed route, and their own nets are estimated
# from placement.
# Slew is repaired before hold and once more after it, so that no hold buffer leaves a pin slow.
set spef $::env(RESULTS_DIR)/eco_route.spef
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)
# The SDC measures the registers' mean clock arrival for its port budgets, so it is read once
# the extraction is in, and the extraction again after it (as in the first stage).
# The incremental global route starts first, as in the first stage: each read of the extraction
# also sets placement estimates as the repairs' source for the nets they change. Started after
# the reads, it left global routes as that source, and the slew repair stopped with RSZ-0074 on
# u_output/u_scaler/_3885_, whose global route reached one of its two pins, even when routed again
# (run make-signoff-04fb387, three starts).
global_route -start_incremental
set routed [eco_state]
eco_parasitics $spef $routed
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
eco_parasitics $spef $routed
report_slack "after the route, extracted"

eco_repair_setup
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
report_slack "after hold and slew repair"
eco_route $routed "ECO repair route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO comes from the flow's final report, which extracts the new wiring.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
