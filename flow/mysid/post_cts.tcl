# FENCES OFF
# The feeder fences have placed their slices. Hold and repair buffers join no group, and
# inside an exclusive region the legalizer has no site for them (DPL-0036), so the regions
# go before timing repair.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# TILES ON A TRUNK OF THEIR OWN
# The tiles' clock pins sit in a row on the bottom edges of the tiles. A balanced trunk of
# buffers in the feeder band below them (a binary tree over the pins, with repeaters on long
# edges) gives each tile the same delay from one root. The root hangs on the register tree
# through a chain of delay buffers, sized by measurement so that the tiles' pins see the clock
# one tile insertion delay (from the tile's slow Liberty) before the core registers' mean.
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set view [open $::env(MAC_TILE_VIEWS)/mac_tile_ss.lib]
set text [read $view]
close $view
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_min]
    || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
  utl::error FLW 944 "No clock tree path in the tile's slow Liberty."
}
set tile_insertion [expr {($tile_min + $tile_max) / 2.0}]

# Database names keep their escapes, which get_pins takes as they are.
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The core registers are the flops that the clk port reaches through buffers, inverters, delay
# cells and clock gates; the ring's flops have a clock of their own and stay out of the mean.
# Taps for the trunk come from the ungated part only (buffers reached through buffers).
set registers {}
set taps {}
set nets [list [list [[$block findBTerm clk] getNet] 1]]
set seen [dict create]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net ungated
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        if {[[$sink getMTerm] getName] eq "CLK"} {
          lappend registers [$inst getName]/CLK
        }
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {$ungated && [string match BUF* $master]} {
          lappend taps [list [$inst getName] $output [$inst getLocation] [pin_arrival [$inst getName]/Y]]
        }
        lappend next [list $output $ungated]
      } elseif {[string match ICG* $master] && [[$sink getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output 0]
        }
      }
    }
  }
  set nets $next
}
set arrivals [lmap pin $registers {pin_arrival $pin}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean_arrival - $tile_insertion}]
utl::info FLW 945 [format "%d core registers at %.1f ps on average, tile insertion %.1f ps, tile pins aim at %.1f ps." \
  [llength $registers] $mean_arrival $tile_insertion $target]

# The trunk: each tree node sits at the middle of its two children, 10 um below the pins.
# Edges longer than 110 um get evenly spaced repeaters, the same number on both siblings.
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::tile_pins {}
foreach entry $::mysid_off_root {
  lassign $entry inst pin_name
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  lappend ::tile_pins [list $x $y $pin [$inst getName]]
}
set ::tile_pins [lsort -real -index 0 $::tile_pins]
if {[llength $::tile_pins] != 8} {
  utl::error FLW 946 "Expected 8 tile clock pins, found [llength $::tile_pins]."
}
set units [$block getDbUnitsPerMicron]
set trunk_y [expr {[lindex $::tile_pins 0 1] - 10 * $units}]
set ::mysid_trunk_count 0

proc trunk_buffer {x y} {
  set block [ord::get_db_block]
  set name mysid_tile_clk_[incr ::mysid_trunk_count]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Drives net from a buffer chain: a repeater every 110 um along the straight line from (x0,y)
# to (x1,y); returns the net that reaches (x1,y).
proc trunk_edge {net x0 x1 y} {
  set length [expr {abs($x1 - $x0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set repeaters [expr {int(ceil($length / 110.0)) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($repeaters + 1)}]
    lassign [trunk_buffer $x $y] inst out
    [$inst findITerm A] connect $net
    set net $out
  }
  return $net
}

# A node drives a group of pins: one pin is connected directly, else a buffer at the middle
# of the two halves' nodes drives both edges.
proc trunk_node {pins y} {
  if {[llength $pins] == 1} {
    return [list [lindex $pins 0 0] "" [lindex $pins 0 2]]
  }
  set half [expr {[llength $pins] / 2}]
  set left [lrange $pins 0 [expr {$half - 1}]]
  set right [lrange $pins $half end]
  set xl [expr {([lindex $left 0 0] + [lindex $left end 0]) / 2.0}]
  set xr [expr {([lindex $right 0 0] + [lindex $right end 0]) / 2.0}]
  set x [expr {($xl + $xr) / 2.0}]
  lassign [trunk_buffer $x $y] inst net
  foreach child [list $left $right] cx [list $xl $xr] {
    set end [trunk_edge $net $x $cx $y]
    if {[llength $child] == 1} {
      [lindex $child 0 2] connect $end
    } else {
      lassign [trunk_node $child $y] child_x child_inst
      [$child_inst findITerm A] connect $end
    }
  }
  return [list $x $inst ""]
}
lassign [trunk_node $::tile_pins $trunk_y] root_x trunk_root
set root_input [$trunk_root findITerm A]
lassign [$trunk_root getLocation] root_x root_y

proc tile_arrival_mean {} {
  set sum 0.0
  foreach entry $::tile_pins {
    set sum [expr {$sum + [pin_arrival [lindex $entry 3]/clk]}]
  }
  return [expr {$sum / [llength $::tile_pins]}]
}

# The root's feed: the earliest ungated buffer within 120 um of the root, then as many delay
# buffers as the measured shortfall needs, corrected twice by measurement.
set feed ""
foreach tap $taps {
  lassign $tap name net location arrival
  set distance [ord::dbu_to_microns [expr {abs([lindex $location 0] - $root_x) + abs([lindex $location 1] - $root_y)}]]
  if {$distance > 120.0} continue
  if {$feed eq "" || $arrival < [lindex $feed 3]} {
    set feed $tap
  }
}
if {$feed eq ""} {
  utl::error FLW 948 "No ungated clock buffer within 120 um of the tile trunk's root."
}
lassign $feed feed_name feed_net feed_location feed_arrival
set chain {}
set chain_input ""
set stage_delay 18.0
for {set round 0} {$round < 4} {incr round} {
  # Rebuild the chain with the current count
  $root_input disconnect
  foreach inst $chain {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  set chain {}
  set net $feed_net
  if {$round == 0} {
    set count 0
  }
  for {set k 0} {$k < $count} {incr k} {
    lassign [trunk_buffer $root_x [expr {$root_y - ($k + 1) * 1080}]] inst out
    [$inst findITerm A] connect $net
    lappend chain $inst
    set net $out
  }
  $root_input connect $net
  estimate_parasitics -placement
  set error [expr {[tile_arrival_mean] - $target}]
  utl::info FLW 947 [format "Tile trunk from %s (%.1f ps) with %d delay buffers: tiles at %.1f ps on average, %+.1f ps from the aim." \
    $feed_name $feed_arrival $count [tile_arrival_mean] $error]
  if {$error > $stage_delay / 2.0 && $count == 0} {
    utl::warn FLW 949 [format "The tile trunk is %.1f ps late even without delay buffers." $error]
    break
  }
  if {abs($error) <= $stage_delay / 2.0} break
  if {$round > 0 && $count > 0} {
    set stage_delay [expr {max(8.0, ($last_error - $error) / double($count - $last_count))}]
  }
  set last_error $error
  set last_count $count
  set count [expr {max(0, $count + int(round(-$error / $stage_delay)))}]
}
foreach entry $::tile_pins {
  utl::info FLW 950 [format "%s/clk at %.1f ps." [lindex $entry 3] [pin_arrival [lindex $entry 3]/clk]]
}

repair_clock_nets
estimate_parasitics -placement

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which exists only once the tree
# is built. SDC_FILE is unset by this stage, hence MYSID_SDC.
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
estimate_parasitics -placement
report_clock_skew -setup

# The platform bars the HB delay cells with every other *xp* cell. Freed for hold repair,
# they serve the SRAM inputs, which need about 50 ps of hold at every corner.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
