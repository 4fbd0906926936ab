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
# Slew is repaired before hold and once more after it. The run that repaired it only after hold
# (make-signoff-607d907, in one session with the first route) stopped in repair_design with
# RSZ-0074: the global route of a net that a hold buffer had split reached one of its two pins.
# The repair after hold is kept as a second round: should it stop on that error again, the
# round before it stands, and the log says so (FLW-0969).
set spef $::env(RESULTS_DIR)/eco_route.spef
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)
set routed [eco_state]
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
eco_parasitics $spef $routed
report_slack "after the route, extracted"

global_route -start_incremental
eco_repair_setup
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {[catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose} message]} {
  if {![string match *RSZ-0074* $message] && $message ne "RSZ-0074"} {
    error $message
  }
  utl::warn FLW 969 "Slew repair after hold stopped ($message); the round before hold stands."
}
report_slack "after hold and slew repair"
eco_route $routed "ECO repair route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO comes from the flow's final report, which extracts the new wiring.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
