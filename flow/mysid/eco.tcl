# Timing ECO on the routed top
#
# Reads the routed database of the base variant with its extracted parasitics at both corners
# (placement estimates for the nets the ECO makes); sizes, splits and clones clock drivers whose
# clock pins are over the slew aims; reads the constraints again so that the port budgets follow
# the edited tree; repairs data slew, then setup and then hold in place; legalises only new and
# resized cells; rebuilds every signal wire along the routing stage's guides (new guides for the
# touched nets), with the reserved M6 tracks over the tiles blocked
# (flow/mysid/reserved_tracks.tcl); refills and writes 6_1_fill.odb and the constraints as
# they stand, 6_1_fill.sdc, of this variant. The Makefile then runs the flow's final report and
# GDS on it.
#
# Environment: ECO_SOURCE (results folder of the routed base variant), MYSID_SDC (the flow's
# constraints), ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_CLOCK_SLEW and
# ECO_MACRO_CLOCK_SLEW (ps, at SS).
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
file copy -force $source_dir/6_final.odb $::env(RESULTS_DIR)/eco_in.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/eco_in.sdc
load_design eco_in.odb eco_in.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
# Placement estimates first, then the extracted wiring over them: routed nets keep their
# extraction, and a net that the ECO makes is estimated from its placement. With the
# extraction alone, new nets had no parasitics (EST-0027) and were judged by pin loads, so that
# 54 slew buffers of an earlier run went over the slew limit once routed. Edits outside the
# resizer's commands (sizes, clones) leave their nets to be estimated again, which the next
# resizer command refuses (EST-0104), so the pair is repeated after such edits. A net that lost
# sinks keeps its extracted wiring to them, which overstates its load.
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
}
eco_parasitics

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
# clock gate lies above it. Ungated leaves, which clock the port registers, are not split in
# series: in a run that did so, the packer's port registers on a split leaf (clkbuf_leaf_205)
# ran 67 ps behind the port registers' mean against 47 ps. An ungated leaf still over after the
# largest size is instead split by a clone: a second driver of the same size on the same input
# net takes the half of the sinks away from the first, so no stage is added to either half
# (the run with sizing alone left 27 collector pins at 104.8 ps against 60 ps at TT).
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
eco_parasitics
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

# Sinks of a leaf in two halves along the longer side of their bounding box: {near far}, the
# first half the nearer to the point given
proc eco_halves {pins x0 y0} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lrange $points 0 [expr {$half - 1}]]
  set high [lrange $points $half end]
  set mid [lindex $points $half $axis]
  set own [expr {$axis == 0 ? $x0 : $y0}]
  if {$own < $mid} {
    return [list $low $high]
  }
  return [list $high $low]
}
proc eco_centre {points} {
  set n [llength $points]
  list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double($n))}] \
       [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double($n))}]
}
# A buffer-driven leaf still over grows a size a round, and once at the largest it is split by
# a clone; leaves behind the split buffers above are judged again with them. A net that lost
# half its sinks to a clone is not judged again: it keeps its extraction, wires to the moved
# sinks included (in a trial, a leaf of 14 sinks read as far over with 7, and then with 3).
set clock_cloned 0
set cloned_nets [dict create]
for {set round 0} {$round < 3} {incr round} {
  eco_parasitics
  set changed 0
  foreach entry [eco_clock_nets] {
    lassign $entry inst net gated
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[dict exists $cloned_nets [$net getName]]} continue
    lassign [eco_clock_sinks $net] excess pins
    if {[llength $pins] < 4 || $excess <= 0} continue
    set next [eco_next_size [[$inst getMaster] getName]]
    if {$next ne ""} {
      replace_cell [$inst getName] $next
      incr clock_resized
      incr changed
      continue
    }
    # Only a leaf: no sink drives the tree on (a dummy load of the tree builder, whose output
    # is open, stays with the first driver)
    set inner 0
    foreach t [$net getITerms] {
      if {![$t isInputSignal]} continue
      set sink [$t getInst]
      if {[regexp {^(BUF|HB|ICG|INV)} [[$sink getMaster] getName]]} {
        foreach out [$sink getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set inner 1 }
        }
      }
    }
    if {$inner} continue
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x0 y0
    lassign [eco_halves $pins $x0 $y0] near far
    set name eco_clk_clone_[incr clock_cloned]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    foreach p $far {
      set pin [lindex $p 2]
      $pin disconnect
      $pin connect $clone_net
    }
    dict set cloned_nets [$net getName] 1
    $clone setLocation {*}[eco_centre $far]
    $clone setPlacementStatus PLACED
    $inst setLocation {*}[eco_centre $near]
    incr changed
  }
  if {!$changed} break
}
utl::info FLW 963 "ECO: $clock_resized clock drivers resized, $clock_split clock buffers added to\
  split gated leaves, $clock_cloned clones added to split leaves at the largest buffer."

# PORT BUDGETS AFTER THE CLOCK EDITS
# The budgets count from the pin at the registers' mean clock arrival (constraints/mysid.sdc),
# which the edits above move. The routing stage's SDC keeps the pin chosen after the tree:
# in an earlier run it lay 7.1 ps before the one that sign-off chose on the final layout. The
# SDC is read again, and the extraction after it, since a load set after the parasitics is
# timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
eco_parasitics
report_slack "after the clock edits and the budgets read again"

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
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
