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

# SKEW ON THE ROUTE
# The first stage takes trim buffers out of leaves that the route made late. What is left is
# brought to the registers' mean here (leaf_trim.tcl): clock gates whose registers are still
# late grow; then a leaf whose registers arrive earlier than the mean by more than half a trim
# buffer gets trim buffers (eco_trim_clk) at its driver's input, as many as its earliness covers
# and four at most, each counted at the median delay of the tree's trim buffers read on the
# route; each SRAM clock gate gains or loses trim buffers toward the mean; the tiles' trunk
# loses root delay buffers while the tiles' registers are late, and each tile pin gains trim
# buffers up to the latest tile pin. The hold repair below then judges the registers
# that moved. An earlier trial that passed over leaves held dont_touch moved the earliest
# registers by only 6 ps; one that trimmed early leaves alone left the latest registers at
# 752.9 ps, behind an ICGx1, against a mean of 655.2 ps.
source $::env(MYSID_FLOW)/clock_trunk.tcl
source $::env(MYSID_FLOW)/leaf_trim.tcl
proc skew_report {label} {
  leaf_report_spread $label [leaf_arrivals]
  foreach master {fakeram mac_tile} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${master}* [[$inst getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      }
    }
    utl::info FLW 935 [format "%s: %d %s clock pins at %.1f to %.1f ps (late arrivals)." $label \
      [llength $arrivals] $master [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
skew_report "before the skew edits"
set trim_delay [trim_delay_median]
set gates [gate_upsize_late $trim_delay]
eco_parasitics $spef $routed
skew_report "after $gates clock gates resized"
lassign [leaf_trim_early eco_trim_clk] early_added early_leaves
set estimated [eco_parasitics $spef $routed]
skew_report [format "after the early-leaf trim (%d trim buffers at %.1f ps in front of %d leaves)" \
  $early_added $trim_delay $early_leaves]
lassign [sram_trim $trim_delay] sram_added sram_removed
set tile_undelayed 0
while {[tile_undelay $trim_delay]} {
  incr tile_undelayed
  eco_parasitics $spef $routed
}
set tile_added [tile_align $trim_delay]
set estimated [eco_parasitics $spef $routed]
skew_report "after the SRAM and tile trims (SRAM gates +$sram_added and -$sram_removed, tile trunk\
  -$tile_undelayed, tiles +$tile_added; $estimated nets estimated)"
# Taking the tiles' root delay buffer out gives the feed of both trunks a new sink, and its
# placement estimate reads about 17 ps over its extraction (a trial on eco_route.odb: the top's
# registers 641.6 to 658.4 ps on average, the tile pins 398.0 to 398.8 ps), which the route
# gives back. Should this stage take one out, the port budgets measured again on this view keep
# the ports where the repairs below see the registers.
read_sdc $::env(MYSID_SDC)
eco_parasitics $spef $routed
report_slack "after the skew edits"
utl::info FLW 958 "[clock_nets_hold 1] clock nets held dont_touch for timing repair."

# Slew and capacitance are repaired here again, on the route, ahead of setup and hold. Four
# earlier starts of this stage stopped in the slew repair with RSZ-0074 on small
# u_output/u_scaler nets whose global route reached only the driver (runs
# make-signoff-607d907 and make-signoff-04fb387). Each of them ran on wires that an extraction
# had reordered (odb orderWires) in the same session or in the session that wrote the database,
# which the first stage no longer does. Should setup, hold or slew repair stop on RSZ-0074, the
# net it names is held dont_touch for the repairs and the repair runs again, up to 20 times in
# all; each such net is logged (FLW-0969) and released after the repairs. Should the slew repair
# still stop, the stage goes on without it and says so (FLW-0977); pin slew is then left to
# sign-off.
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

if {[catch {eco_repair slew repair_design -slew_margin $::env(ECO_SLEW_MARGIN) \
              -cap_margin $::env(ECO_CAP_MARGIN) -verbose} message]} {
  utl::warn FLW 977 "Slew repair on the route stopped ($message); the stage goes on without it."
}
report_slack "after slew repair"
eco_repair setup eco_repair_setup
eco_repair hold repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach net $::eco_held {
  $net setDoNotTouch 0
}
report_slack "after setup and hold repair ([llength $::eco_held] nets held dont_touch)"
eco_route $routed "ECO repair route"

filler_placement $::env(FILL_CELLS)
supply_pins_join
check_placement

# Slack after the ECO comes from the flow's final report, which extracts the new wiring.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
