# Second stage of the top's ECO: setup and hold repair on the extracted route of the first
# stage (eco.tcl), a second reroute of the nets it touches, refill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_route.odb eco_route.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(MYSID_FLOW)/eco_procs.tcl

# SETUP AND HOLD ON THE EXTRACTED ROUTE
# Hold is judged only once the clock edits are routed and extracted: placement estimates of
# the leaves that the edits touch put register clock pins up to 65 ps off the extraction on the
# routed top. The repairs here cost a second detailed route, and their own nets are estimated
# from placement.
set spef $::env(RESULTS_DIR)/eco_route.spef
# The SDC measures the registers' mean clock arrival for its port budgets, so it is read once
# the extraction is in, and the extraction again after it (as in the first stage; read before
# it, setup read 22.9 ps against 4.2).
# The incremental global route starts first, as in the first stage.
global_route -start_incremental
set routed [eco_state]
eco_parasitics $spef $routed
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
eco_parasitics $spef $routed
report_slack "after the route, extracted"

# Slew is not repaired in this stage. The slew repair builds each net that it may buffer from
# the net's global route, and after the first stage's route the global routes of many small
# u_output/u_scaler nets reach only the driver: four starts of this stage stopped with RSZ-0074,
# the last on 21 such nets in turn (runs make-signoff-607d907 and make-signoff-04fb387). The
# first stage repairs slew and capacitance with their margins before its route; pin slew after
# the hold buffers is left to sign-off. Should setup or hold repair stop on RSZ-0074, the net it
# names is held dont_touch for the repairs and the repair runs again, up to 20 times in all;
# each such net is logged (FLW-0969) and released after the repairs.
proc eco_short_route_net {} {
  if {![env_var_exists_and_non_empty RUN_LOG_NAME_STEM]} { return "" }
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file readable $log]} { return "" }
  set file [open $log r]
  set text [read $file]
  close $file
  set nets [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text]
  return [lindex $nets end]
}
set ::eco_held {}
proc eco_repair {label args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {uplevel 1 $args} message]} return
    set name [eco_short_route_net]
    set net [expr {$name eq "" ? "NULL" : [[ord::get_db_block] findNet $name]}]
    if {$message ne "RSZ-0074" || $net eq "NULL" || [$net isDoNotTouch] || $attempt == 20} {
      error $message
    }
    $net setDoNotTouch 1
    lappend ::eco_held $net
    utl::warn FLW 969 "$label: net $name has a global route short of its pins; held dont_touch for the repairs."
  }
}

eco_repair setup eco_repair_setup
eco_repair hold repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach net $::eco_held {
  $net setDoNotTouch 0
}
report_slack "after setup and hold repair ([llength $::eco_held] nets held dont_touch)"
eco_route $routed "ECO repair route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO comes from the flow's final report, which extracts the new wiring.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
