# Timing ECO on the routed top
#
# Reads the routed database of the base variant with its extracted parasitics at both corners,
# repairs setup and then hold in place, legalises only new and resized cells, reroutes only the
# nets whose pins were added or moved, refills and writes 6_1_fill.odb of this variant. The
# Makefile then runs the flow's final report and GDS on it. With nothing to repair, the database
# passes through unchanged but for fill.
#
# Environment: ECO_SOURCE (results folder of the routed base variant), ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps).
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
file copy -force $source_dir/6_final.odb $::env(RESULTS_DIR)/eco_in.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/eco_in.sdc
load_design eco_in.odb eco_in.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc report_slack {label} {
  utl::info FLW 960 [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "before the ECO"

# Each cell as it stands, so that only new, resized or moved ones are legalised and rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Setup is repaired as the functional mode sees it: with scan_en and test_mode free, the flow's
# constraints also time the reset pin through the scan bypass of the reset synchronizers, a
# path that only shift mode (at 10 ns) uses. Hold is repaired with both free, which covers the
# paths of both modes.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack "functional setup before the ECO"
# Buffer removal crashed in this session (UnbufferMove::doMove, signal 11) on a routed
# database read with its parasitics, so the ECO only resizes, swaps Vt and adds buffers.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Unchanged cells are locked, so the legaliser moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are rebuilt from scratch, and so are the
# nets of the cells beside it (within 1 um): on the routed top, the router otherwise stopped at
# DRT-1231 on a neighbour's pin whose old wiring blocked its only access point.
set dirty [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lappend changed $inst
}
set reach [expr {1 * $units}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "ECO: [llength $changed] cells new, resized or moved, $neighbours with their neighbours; [dict size $dirty] nets to reroute."

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 962 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO comes from the flow's final report, which extracts the new wiring.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
