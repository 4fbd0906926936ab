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

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT, and every pin to 320 ps at SS.
# Clock nets are sized here at the slow corner, with their extracted wiring, which a resized
# driver keeps: a net's driver (a clock buffer or clock gate) grows one size a round while a
# register or SRAM clock pin on it is over ECO_CLOCK_SLEW (the tiles' pins hang on the balanced
# trunk and are left alone); a leaf net still over after the
# largest size has its sinks split between two new buffers, each at the middle of its half.
set ::eco_clock_slew $::env(ECO_CLOCK_SLEW)
set ::eco_sizes {
  BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
proc eco_next_size {master} {
  set k [lsearch -exact $::eco_sizes $master]
  if {$k < 0 || $k == [llength $::eco_sizes] - 1} { return "" }
  set next [lindex $::eco_sizes [expr {$k + 1}]]
  if {[string range $next 0 2] ne [string range $master 0 2]} { return "" }
  return $next
}

# Each clock net below the clock ports, with its driver: buffers and clock gates
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set result {}
  set nets {}
  foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$sink getMTerm] getName] eq "CLK"} {
          set out [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$out eq "NULL"} continue
        lappend result [list $inst $out]
        lappend next $out
      }
    }
    set nets $next
  }
  return $result
}

# The worst slew (ps) on a net's register and SRAM clock pins, and those pins
proc eco_clock_sinks {net} {
  set worst 0.0
  set pins {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set master [$inst getMaster]
    set name [[$sink getMTerm] getName]
    if {[regexp {^(DFF|SDF)} [$master getName]] && $name eq "CLK"} {
    } elseif {[string match fakeram* [$master getName]] && $name eq "clk"} {
    } else {
      continue
    }
    lappend pins $sink
    # get_property gives the slew in the library's unit, ps
    set slew [get_property [get_pins [$sink getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return [list $worst $pins]
}

set clock_resized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach entry [eco_clock_nets] {
    lassign $entry inst net
    lassign [eco_clock_sinks $net] worst pins
    if {![llength $pins] || $worst <= $::eco_clock_slew} continue
    set next [eco_next_size [[$inst getMaster] getName]]
    if {$next eq ""} continue
    replace_cell [$inst getName] $next
    incr changed
  }
  incr clock_resized $changed
  if {!$changed} break
}
set clock_split 0
foreach entry [eco_clock_nets] {
  lassign $entry inst net
  lassign [eco_clock_sinks $net] worst pins
  if {[llength $pins] < 4 || $worst <= $::eco_clock_slew} continue
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y [$pin getName] $pin]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set cx [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 0}]] / double([llength $part]) / $units}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]] / double([llength $part]) / $units}]
    set name eco_clk_[incr clock_split]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
      -load_pins [lmap p $part {lindex $p 2}] -location [list $cx $cy] \
      -buffer_name $name -net_name ${name}_net
    # The new net takes a number after the name given, so it is found from a load
    [[lindex $part 0 3] getNet] setSigType CLOCK
  }
}
utl::info FLW 963 "ECO: $clock_resized clock drivers resized, $clock_split clock buffers added to split leaves."

# Pin slew and capacitance on data nets, which routing lengthened
repair_design -slew_margin 5 -cap_margin 5 -verbose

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
# New and resized cells keep a site free on each side, so that none blocks the only access
# point of a neighbour's pin (the router stopped at DRT-1231 on a scan enable pin without it)
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    lappend padded $inst
  }
}
set padded [get_cells [lmap inst $padded {$inst getName}]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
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
# Should the router still find a pin without an access point (DRT-1231), every signal wire is
# rebuilt from a fresh global route instead, as in the flow's own routing stage.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  utl::warn FLW 964 "ECO: incremental routing stopped ($message); all signal nets are rerouted."
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    -congestion_iterations 30 -verbose
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 962 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO comes from the flow's final report, which extracts the new wiring.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
