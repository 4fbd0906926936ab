source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
file copy -force $source_dir/6_final.odb $::env(RESULTS_DIR)/eco_in.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/eco_in.sdc
load_design eco_in.odb eco_in.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source $::env(MYSID_FLOW)/eco_procs.tcl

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
source $::env(MYSID_FLOW)/clock_trunk.tcl
utl::info FLW 958 "[clock_nets_hold 0] clock nets released for the clock edits."
source $::env(MYSID_FLOW)/leaf_trim.tcl
leaf_trim_late
eco_parasitics $spef $before

# SKEW ACROSS TILES AND TOP
# Leaves without trim buffers stay late, and so do the SRAM clock pins and tiles that the route
# made late (leaf_trim.tcl). Late clock gates grow, each SRAM clock gate gains or loses trim
# buffers toward the registers' mean, the tiles' trunk loses its root delay buffer while the
# tiles' registers are late, and the tile pins are put in step. The second stage
# (eco_repair.tcl) does the same again on this stage's extracted route, with the early-leaf trim.
set trim_delay [trim_delay_median]
set gates [gate_upsize_late $trim_delay]
eco_parasitics $spef $before
lassign [sram_trim $trim_delay] sram_added sram_removed
set tile_undelayed 0
while {[tile_undelay $trim_delay]} {
  incr tile_undelayed
  eco_parasitics $spef $before
}
set tile_added [tile_align $trim_delay]
eco_parasitics $spef $before
utl::info FLW 938 "Skew edits: $gates clock gates resized; SRAM clock gates +$sram_added and -$sram_removed\
  trim buffers; tile trunk -$tile_undelayed delay buffers, tile pins +$tile_added trim buffers."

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

utl::info FLW 958 "[clock_nets_hold 1] clock nets held dont_touch for timing repair."
eco_repair_setup

eco_route $before "ECO route"
supply_pins_join

# The routed database goes to the second stage (eco_repair.tcl), which repairs hold and setup
# on its extraction and routes once more; either stage starts again on its own. The database
# is written before the extraction: extract_parasitics orders each net's wires again in memory
# (odb orderWires), which does not keep their geometry. Written after it, as at 04fb387,
# eco_route.odb held wires that the second stage's detailed route counted 2,399,788
# violations on after its first pass, with zero-length segments and pins it never reached
# (run make-signoff-04fb387); the flow's final report also writes 6_final.odb before it
# extracts.
orfs_write_db $::env(RESULTS_DIR)/eco_route.odb
write_sdc $::env(RESULTS_DIR)/eco_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
