source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
file copy -force $source_dir/6_final.odb $::env(RESULTS_DIR)/eco_in.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/eco_in.sdc
load_design eco_in.odb eco_in.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CELL AND NET STATE
# Each cell's master, location and the net on each signal pin
proc eco_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

# Nets that lost or gained a pin since the state given, and every net of a cell that is new,
# removed or moved. For the route, every net of a resized cell counts too, and so does every
# data net of a cell with a rewired pin: the router works out such a cell's access points
# again, and a kept wire on an old one stopped it at DRT-1231.
proc eco_touched_nets {before {route 0}} {
  set block [ord::get_db_block]
  set now [eco_state]
  set touched [dict create]
  dict for {name entry} $now {
    lassign $entry master location nets
    if {![dict exists $before $name]} {
      foreach net [dict values $nets] { dict set touched $net 1 }
      continue
    }
    lassign [dict get $before $name] old_master old_location old_nets
    if {$location ne $old_location || ($route && $master ne $old_master)} {
      foreach net [concat [dict values $nets] [dict values $old_nets]] { dict set touched $net 1 }
      continue
    }
    set rewired 0
    foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $old_nets]]] {
      set net [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
      set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      if {$net eq $old_net} continue
      set rewired 1
      foreach n [list $net $old_net] {
        if {$n ne ""} { dict set touched $n 1 }
      }
    }
    if {$route && $rewired} {
      foreach net [dict values $nets] {
        if {[[$block findNet $net] getSigType] ne "CLOCK"} { dict set touched $net 1 }
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $now $name]} {
      foreach net [dict values [lindex $entry 2]] { dict set touched $net 1 }
    }
  }
  return [dict keys $touched]
}

# PARASITICS
# Each corner reads the extraction on its own, as sign-off does: read once for both corners,
# the fast corner's hold was 4.8 ps off. read_spef drops the placement estimates of every net
# and leaves a net that it does not name with no wire, so the nets that the edits touched are
# estimated again after it (a split leaf otherwise keeps its wiring to the sinks it lost, and a
# new net has none). est::estimate_parasitic_net does not mark the timing stale, so no report
# may come between the read and the estimates.
proc eco_parasitics {spef before} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set estimated 0
  foreach name [eco_touched_nets $before] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 1} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  return $estimated
}

proc report_slack {label} {
  utl::info FLW 960 [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

remove_fillers
set before [eco_state]
set spef $::env(ECO_SOURCE)/6_final.spef
eco_parasitics $spef $before
report_slack "before the ECO"

# The reserved M6 tracks over the tiles are blocked before any guide or wire is rebuilt
source $::env(MYSID_FLOW)/reserved_tracks.tcl
mysid_reserve_m6_tracks tile
global_route -start_incremental

# LEAF TRIM ON THE ROUTE
# The tree stage puts trim buffers (mysid_trim_clk) in front of early leaf drivers, judged on
# placement estimates. Leaves whose nets routed longer came out late: at global routing the
# latest scaler, collector and packer registers ran up to 70 ps behind the registers' mean,
# each behind three or four trim buffers. A leaf later than the mean by more than half a trim
# buffer loses trim buffers nearest its driver, as many as its lateness covers, each one's
# delay read on the route. All delays are read before the first edit.
report_slack "before the leaf trim"
set leaves [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  dict lappend leaves [[$driver getInst] getName] $arrival
}
set arrivals [concat {*}[dict values $leaves]]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set trim_plan {}
set latest 0.0
dict for {leaf times} $leaves {
  set late [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $register_mean}]
  set latest [expr {max($latest, $late)}]
  set inst [$block findInst $leaf]
  set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set count 0
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match mysid_trim_clk_* [[$driver getInst] getName]]} {
    set trim [[$driver getInst] getName]
    set delay [expr {[get_property [get_pins $trim/Y] arrival_max_rise] \
                     - [get_property [get_pins $trim/A] arrival_max_rise]}]
    if {$late < $delay / 2.0} break
    set late [expr {$late - $delay}]
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$count} {
    lappend trim_plan [list $pin $count]
  }
}
set trim_removed 0
foreach entry $trim_plan {
  lassign $entry pin count
  for {set k 0} {$k < $count} {incr k} {
    set output [$pin getNet]
    set trim [[$output getFirstOutput] getInst]
    set input [[$trim findITerm A] getNet]
    set kept [$input isDoNotTouch]
    foreach object [list $output $input $trim] {
      $object setDoNotTouch 0
    }
    $pin disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    $pin connect $input
    $input setDoNotTouch $kept
    incr trim_removed
  }
}
utl::info FLW 966 [format "Leaf trim: registers' mean %.1f ps, latest leaf %.1f ps behind it;\
  %d trim buffers taken out of %d leaves." $register_mean $latest $trim_removed [llength $trim_plan]]

# STREAM INPUTS WITHOUT HOLD CELLS
# The routing stage put hold cells on the stream inputs for port registers that the routed tree
# clocked behind the mean, and each one costs the input's setup. With the leaves in step again
# they come out, and the hold repair on the extracted route puts back only what it still needs.
set stream_holds 0
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {![string match hold* [$inst getName]]} {
          lappend next $output
          continue
        }
        set loads {}
        foreach term [$output getITerms] {
          if {[$term isInputSignal]} { lappend loads $term }
        }
        odb::dbInst_destroy $inst
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
        incr stream_holds
        lappend next $net
      }
    }
    set nets [lsort -unique $next]
  }
}
utl::info FLW 967 "$stream_holds hold cells taken off the stream inputs."

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT, and every pin to 320 ps at SS.
# Clock nets are sized here at the slow corner, with their extracted wiring, which a resized
# driver keeps: a net's driver (a clock buffer or clock gate) grows one size a round while a
# register or SRAM clock pin on it is over ECO_CLOCK_SLEW (the tiles' pins hang on the balanced
# trunk and are left alone); a leaf net still over after the largest size has its sinks split
# between two new buffers, each at the middle of its half, if a clock gate lies above it.
# Ungated leaves, which clock the port registers, are not split in series: in a run that did
# so, the packer's port registers on a split leaf (clkbuf_leaf_205) ran 67 ps behind the port
# registers' mean against 47 ps. An ungated leaf still over after the largest size is instead
# split by a clone: a second driver of the same size on the same input net takes the half of
# the sinks away from the first, so no stage is added to either half (the run with sizing alone
# left 27 collector pins at 104.8 ps against 60 ps at TT).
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
        # The hand-built trunks and their delay buffers stay as the tree stage built them
        if {![$inst isDoNotTouch]} {
          lappend result [list $inst $out $below]
        }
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
eco_parasitics $spef $before
set clock_split 0
foreach entry [eco_clock_nets] {
  lassign $entry inst net gated
  if {!$gated} continue
  lassign [eco_clock_sinks $net] excess pins
  if {[llength $pins] < 4 || $excess <= 0} continue
  lassign [$inst getLocation] x0 y0
  foreach part [eco_halves $pins $x0 $y0] {
    lassign [eco_centre $part] cx cy
    set name eco_clk_[incr clock_split]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
      -load_pins [lmap p $part {[lindex $p 2] getName}] \
      -location [list [expr {$cx / double($units)}] [expr {$cy / double($units)}]] \
      -buffer_name $name -net_name ${name}_net
    # The new net takes a number after the name given, so it is found from a load
    [[lindex $part 0 2] getNet] setSigType CLOCK
  }
}

# A buffer-driven leaf still over grows a size a round, and once at the largest it is split by
# a clone; leaves behind the split buffers above are judged again with them. A leaf is cloned
# once at most.
set clock_cloned 0
set cloned_nets [dict create]
for {set round 0} {$round < 3} {incr round} {
  eco_parasitics $spef $before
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
# SDC is read again, and the parasitics after it, since a load set after the parasitics is
# timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
set estimated [eco_parasitics $spef $before]
report_slack "after the clock edits and the budgets read again ($estimated nets estimated)"

# Pin slew and capacitance on data nets, which routing lengthened
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Setup is repaired as the functional mode sees it: with scan_en and test_mode free, the flow's
# constraints also time the reset pin through the scan bypass of the reset synchronizers, a
# path that only shift mode (at 10 ns) uses. Buffer removal crashed in this session
# (UnbufferMove::doMove, signal 11) on a routed database read with its parasitics, so the ECO
# only resizes, swaps Vt and adds buffers.
proc eco_repair_setup {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_slack "functional setup before repair"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
}
eco_repair_setup

# LEGALISATION AND ROUTE
# Cells unchanged since the state given are locked, so the legaliser moves only the new and
# resized ones. These keep a site free on each side, so that none blocks the only access point
# of a neighbour's pin (the router stopped at DRT-1231 on a scan enable pin without it).
proc eco_legalise {before} {
  set block [ord::get_db_block]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      lappend padded [$inst getName]
    }
  }
  set padded [get_cells $padded]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The incremental global route gives new guides to the nets that the edits touched, and every
# other net keeps its guides and its wires; only the touched nets lose theirs. The detailed
# router's first pass still covers the whole die (64 min at 4 threads on the top, with 5,214
# violations after it against 19,718 when every wire was rebuilt). It can stop at DRT-1231 on a
# pin of a kept net beside a changed cell; the wires of that cell's nets and of its neighbours'
# then go too, and it runs again. Note that the retry starts with the stopped router's memory
# still held (23 GB against 7.7 GB at the first start).
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

proc eco_inaccessible_pin {} {
  if {![env_var_exists_and_non_empty RUN_LOG_NAME_STEM]} { return "" }
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file readable $log]} { return "" }
  set file [open $log r]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  return [lindex $pins end]
}

proc eco_neighbour_nets {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} { return {} }
  set reach [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets {}
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$other ne $inst && [$net getSigType] eq "CLOCK"} continue
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}

# The boxes of every cell that is new, removed, moved or resized since the state given, old
# and new places both.
proc eco_changed_boxes {before} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set now [eco_state]
  set boxes {}
  dict for {name entry} $before {
    lassign $entry master location
    if {[dict exists $now $name] && [lrange [dict get $now $name] 0 1] eq [list $master $location]} continue
    set cell [$db findMaster $master]
    lassign $location x y
    lappend boxes [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
  }
  dict for {name entry} $now {
    lassign $entry master location
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list $master $location]} continue
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The signal nets of every cell within a micron of a changed cell in its own row, or in the rows
# it touches; clock nets stay (the changed cells' own are among the touched nets). The router works out the access
# points of such a cell again, and a kept wire on an old one stopped it at DRT-1231 in its third
# pass on a register that no edit had touched (run make-signoff-98fa896), each such stop costing
# a fresh start. Their wires go before the route, not after a stop.
proc eco_neighbourhood_nets {before} {
  set block [ord::get_db_block]
  set reach [$block getDbUnitsPerMicron]
  set bin [expr {10 * $reach}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    for {set i [expr {[$b xMin] / $bin}]} {$i <= [$b xMax] / $bin} {incr i} {
      for {set j [expr {[$b yMin] / $bin}]} {$j <= [$b yMax] / $bin} {incr j} {
        dict lappend bins "$i,$j" $inst
      }
    }
  }
  set nets [dict create]
  set cells [dict create]
  foreach box [eco_changed_boxes $before] {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]
    set x1 [expr {$x1 + $reach}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins "$i,$j"]} continue
        foreach other [dict get $bins "$i,$j"] {
          set b [$other getBBox]
          if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
          dict set cells [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  utl::info FLW 968 "[dict size $cells] cells beside the changed ones, [dict size $nets] signal nets."
  return [dict keys $nets]
}

proc eco_route {before label} {
  set block [ord::get_db_block]
  eco_legalise $before
  global_route -end_incremental
  set touched [lsort -unique [concat [eco_touched_nets $before 1] [eco_neighbourhood_nets $before]]]
  set rerouted [eco_destroy_wires $touched]
  set unrouted 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} { incr unrouted }
  }
  utl::info FLW 961 "$label: [llength $touched] nets touched, $unrouted to route, $rerouted of them\
    with their old wires removed."
  if {!$unrouted} return
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
  }
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    set pin [eco_inaccessible_pin]
    if {$message ne "DRT-1231" || $pin eq "" || $attempt == 4} {
      error $message
    }
    set nets [eco_neighbour_nets [file dirname $pin]]
    set destroyed [eco_destroy_wires $nets]
    incr rerouted $destroyed
    utl::warn FLW 964 "$label: no access point on $pin; $destroyed more nets around it rerouted."
  }
  if {![design_is_routed]} {
    utl::error FLW 962 "The ECO left nets unrouted."
  }
  utl::info FLW 965 [format "%s: detailed route in %.1f min, %d nets with wires removed in all." \
    $label [expr {([clock seconds] - $start) / 60.0}] $rerouted]
}
eco_route $before "ECO route"

# HOLD, SETUP AND SLEW ON THE EXTRACTED ROUTE
# Hold is judged only once the clock edits are routed and extracted: placement estimates of
# the leaves that the edits touch put register clock pins up to 65 ps off the extraction on the
# routed top. The repairs here cost a second detailed route, and their own nets are estimated
# from placement.
# Pin slew is repaired last, with the margins, so that no later edit slows a pin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_route.spef
write_spef $spef
set routed [eco_state]
eco_parasitics $spef $routed
read_sdc $::env(MYSID_SDC)
eco_parasitics $spef $routed
report_slack "after the route, extracted"

global_route -start_incremental
eco_repair_setup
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
