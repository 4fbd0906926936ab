# Timing ECO on the routed top
#
# Reads the routed database of the base variant with its extracted parasitics at both corners;
# sizes and splits clock nets whose clock pins are over the slew aims, repairs data slew, then
# setup and then hold in place; legalises only new and resized cells; rebuilds every signal wire
# along the routing stage's guides (new guides for the touched nets), with the reserved M6
# tracks over the tiles blocked (flow/mysid/reserved_tracks.tcl); refills and writes
# 6_1_fill.odb of this variant. The Makefile then runs the flow's final report and GDS on it.
#
# Environment: ECO_SOURCE (results folder of the routed base variant), ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps), ECO_CLOCK_SLEW and ECO_MACRO_CLOCK_SLEW (ps, at SS).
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
# The reserved M6 tracks over the tiles are blocked before any guide or wire is rebuilt
source $::env(MYSID_FLOW)/reserved_tracks.tcl
mysid_reserve_m6_tracks tile
global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT, and every pin to 320 ps at SS.
# Clock nets are sized here at the slow corner, with their extracted wiring, which a resized
# driver keeps: a net's driver (a clock buffer or clock gate) grows one size a round while a
# register or SRAM clock pin on it is over ECO_CLOCK_SLEW (the tiles' pins hang on the balanced
# trunk and are left alone); a leaf net still over after the
# largest size has its sinks split between two new buffers, each at the middle of its half, if a
# clock gate lies above it. Ungated leaves, which clock the port registers, are only sized: in
# a run that split them too, the packer's port registers on a split leaf (clkbuf_leaf_205)
# ran 67 ps behind the port registers' mean against 47 ps.
set ::eco_clock_slew $::env(ECO_CLOCK_SLEW)
set ::eco_macro_clock_slew $::env(ECO_MACRO_CLOCK_SLEW)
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

# Each clock net below the clock ports, with its driver (a buffer or a clock gate) and whether
# a clock gate lies above it
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set result {}
  set nets {}
  foreach port {clk ring_clk} {
    lappend nets [list [[$block findBTerm $port] getNet] 0]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net gated
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        set below $gated
        if {[regexp {^(BUF|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$sink getMTerm] getName] eq "CLK"} {
          set out [[$inst findITerm GCLK] getNet]
          set below 1
        } else {
          continue
        }
        if {$out eq "NULL"} continue
        lappend result [list $inst $out $below]
        lappend next [list $out $below]
      }
    }
    set nets $next
  }
  return $result
}

# How far (ps) a net's worst register clock pin is over ECO_CLOCK_SLEW, or its SRAM clock pin
# over ECO_MACRO_CLOCK_SLEW, and the register clock pins. An SRAM's clock gate grows only as
# far as the slew limit asks: each size takes latency off the SRAM's capture clock.
proc eco_clock_sinks {net} {
  set excess -1e30
  set pins {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set master [$inst getMaster]
    set name [[$sink getMTerm] getName]
    if {[regexp {^(DFF|SDF)} [$master getName]] && $name eq "CLK"} {
      set limit $::eco_clock_slew
      lappend pins $sink
    } elseif {[string match fakeram* [$master getName]] && $name eq "clk"} {
      set limit $::eco_macro_clock_slew
    } else {
      continue
    }
    # get_property gives the slew in the library's unit, ps
    set slew [get_property [get_pins [$sink getName]] slew_max]
    set excess [expr {max($excess, $slew - $limit)}]
  }
  return [list $excess $pins]
}

set clock_resized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach entry [eco_clock_nets] {
    lassign $entry inst net gated
    lassign [eco_clock_sinks $net] excess pins
    if {$excess <= 0} continue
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
  lassign $entry inst net gated
  if {!$gated} continue
  lassign [eco_clock_sinks $net] excess pins
  if {[llength $pins] < 4 || $excess <= 0} continue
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr changed
  }
}

# The incremental global route gives new guides to the nets that the ECO touched and keeps
# every other net's guides from the routing stage. Every signal wire that has guides is then
# rebuilt by the detailed router along them. Rerouting only the touched nets stopped three
# times at DRT-1231, each on a scan enable pin beside a changed cell, since the router's new
# pin access saw the old wires of untouched nets; a fresh global route instead lengthened
# nets that the repairs had been judged on (an SRAM write-data net went from 28 to 51 fF).
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 961 "ECO: $changed cells new, resized or moved; $rerouted nets rerouted along their guides."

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
