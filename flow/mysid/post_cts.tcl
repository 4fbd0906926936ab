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
# Arrivals are read as the flat tree report reads them, midway between the slow corner's early
# and late arrivals. This session holds both corners, so its early arrival is the fast one's;
# the slow early arrival is scaled from the late one by their ratio on a sample of registers
# (midway_ratio), which is 0.935 or so.
set ::midway 1.0
proc pin_arrival {name} {
  return [expr {[get_property [get_pins $name] arrival_max_rise] * $::midway}]
}

proc midway_ratio {pins} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set early 0.0
  set late 0.0
  for {set k 0} {$k < [llength $pins]} {incr k $step} {
    set pin [get_pins [lindex $pins $k]]
    set path [find_timing_paths -to $pin -path_delay min -scenes slow -unconstrained -group_path_count 1]
    set early [expr {$early + [get_property [lindex [get_property $path points] end] arrival]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  return [expr {(1.0 + $early / $late) / 2.0}]
}

# Register clock pins below a clock net, through buffers, inverters, delay cells and clock
# gates; with macros set, the SRAMs' clock pins too
proc clock_registers {net {macros 0}} {
  set registers {}
  set nets [list $net]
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
        if {[regexp {^(DFF|SDF)} $master] && [[$sink getMTerm] getName] eq "CLK"} {
          lappend registers [$inst getName]/CLK
        } elseif {$macros && [string match fakeram* $master]} {
          lappend registers [$inst getName]/[[$sink getMTerm] getName]
        } elseif {[set output [clock_onward $sink]] ne ""} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / double([llength $pins])}]
}

# CLOCK NETS OFF THE SRAMS
# The builder clusters sinks without regard to the SRAMs, which stand 84 um tall between the
# logic. A net with sinks on both sides of one routes over or round it: at global routing a
# leaf of 30 um half-perimeter became 150 um of wire. Below the SRAMs' top edge each net of the
# builder's tree is cut at the SRAMs, and each part beyond the driver's own gets a copy of the
# driver at its sinks' centre, fed from the driver's input.
set ::sram_centres {}
set ::sram_top 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend ::sram_centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ::sram_top [expr {max($::sram_top, [$box yMax])}]
  }
}
set ::sram_centres [lsort -real $::sram_centres]

proc sram_channel {x y} {
  if {$y >= $::sram_top} {
    return band
  }
  set channel 0
  while {$channel < [llength $::sram_centres] && $x > [lindex $::sram_centres $channel]} {
    incr channel
  }
  return $channel
}

set split_nets 0
set split_copies 0
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    set groups [dict create]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      if {[set output [clock_onward $sink]] ne ""} {
        lappend next $output
      }
      lassign [$sink getAvgXY] found x y
      dict lappend groups [sram_channel $x $y] [list $sink $x $y]
    }
    if {$driver eq "NULL" || [dict size $groups] < 2} continue
    set source [$driver getInst]
    if {[string match mysid_* [$source getName]] || ![string match BUF* [[$source getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set home [sram_channel $x $y]
    set input [[$source findITerm A] getNet]
    dict for {channel sinks} $groups {
      if {$channel eq $home} continue
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks])}]
      set name clkbuf_split_[incr split_copies]
      set copy [odb::dbInst_create $block [$source getMaster] $name]
      $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
      $copy setPlacementStatus PLACED
      set part [odb::dbNet_create $block ${name}_net]
      $part setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $part
      foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $part
      }
    }
    incr split_nets
  }
  set nets $next
}
estimate_parasitics -placement
utl::info FLW 957 "$split_nets clock nets cut at the SRAMs, with $split_copies driver copies."

# Delay buffers that trunk_delay put in front of pin
proc chain_length {pin prefix} {
  set count 0
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match ${prefix}_* [[$driver getInst] getName]]} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $count
}

# TAPS IN STEP
# The local trees differ in depth with their sinks. Early taps get delay buffers in front of
# them, so that every tap's registers arrive with the latest tap's.
set stage_delay 17.0
set tap_pins {}
# A tap over SRAM clock gates alone is held to its SRAMs' clock pins.
foreach tap $::mysid_taps {
  set net [[[lindex $tap 3] findITerm Y] getNet]
  set pins [clock_registers $net]
  if {![llength $pins]} {
    set pins [clock_registers $net 1]
  }
  lappend tap_pins $pins
}
set ::midway [midway_ratio [concat {*}$tap_pins]]
utl::info FLW 956 [format "Slow-corner arrivals read at %.3f of the late ones." $::midway]
# Every tap is read before the round's first edit. Read between edits, ahead of the next
# estimate, the taps came out wrong, and on the 818 um top they ended 595 to 663 ps apart;
# read together they end 587 to 602 ps apart.
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap pins $tap_pins {mean_arrival $pins}]]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  set means [lmap pins $tap_pins {mean_arrival $pins}]
  foreach tap $::mysid_taps mean $means {
    lassign $tap x y pin
    set short [expr {int(round(($target - $mean) / $stage_delay))}]
    set have [chain_length $pin mysid_pad_clk]
    if {$short == 0 || $have + $short < 0} continue
    trunk_undelay $pin mysid_pad_clk
    trunk_delay mysid_pad_clk [$pin getNet] $pin $x $y [expr {$have + $short}]
    set changed 1
  }
  estimate_parasitics -placement
  if {!$changed} break
}
foreach tap $::mysid_taps pins $tap_pins {
  utl::info FLW 953 [format "Tap %s: %d registers at %.1f ps on average behind %d delay buffers." \
    [[lindex $tap 3] getName] [llength $pins] [mean_arrival $pins] [chain_length [lindex $tap 2] mysid_pad_clk]]
}

# LEAVES IN STEP
# Within a tap the builder's leaves still differ by up to 60 ps, the more where SRAMs break
# up its H-tree, and the gates' trees differ in depth. Every leaf driver whose registers
# arrive early gets small delay buffers at its input, up to the 75th percentile of the leaves.
# Above it lie mostly the collector's gated leaves under its 34 clock gates. On the 818 um top,
# trimming up to the 95th percentile took 3,963 buffers and moved the leaves' median to 661 ps,
# which the clock-gate enables and the reset input paid for; the 75th took 1,931 and 626 ps,
# with the leaves 39 ps apart against 34 (trials on the tree stage's database).
set registers [clock_registers [[$block findBTerm clk] getNet]]
set leaves [dict create]
foreach name $registers {
  set driver [[[$block findITerm $name] getNet] getFirstOutput]
  dict lappend leaves [[$driver getInst] getName] $name
}
set trim_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trim_delay 14.0
for {set round 0} {$round < 2} {incr round} {
  set means [dict create]
  dict for {leaf pins} $leaves {
    dict set means $leaf [mean_arrival $pins]
  }
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int(0.75 * ([llength $sorted] - 1))}]]
  set trimmed 0
  dict for {leaf mean} $means {
    set count [expr {int(round(($target - $mean) / $trim_delay))}]
    if {$count <= 0} continue
    set inst [$block findInst $leaf]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    lassign [$inst getLocation] x y
    trunk_delay mysid_trim_clk [$pin getNet] $pin $x $y $count $trim_master
    incr trimmed $count
  }
  estimate_parasitics -placement
  utl::info FLW 955 [format "%d leaf drivers, %d trim buffers toward %.1f ps." [dict size $leaves] $trimmed $target]
}

# SRAM CLOCK GATES AT THEIR PINS
# Each SRAM's clock pin lies at the top of its channel-facing edge, and a pair's channel has no
# rows. Placed freely, the clock gates of the pair under tile 4 sat 30 to 37 um west of their
# pins, and an ICGx1 took 188 to 214 ps into the pin's 25 fF and that wire, so the pins of the
# pairs under tiles 3 and 4 came 56 to 95 ps after the registers' mean, which trims cannot pull
# in. Each SRAM's gate becomes an ICGx4 and moves over its pin, on the SRAMs' top edge, so that
# every pin comes early and is trimmed up to the mean below; the legalizer takes the gate to the
# nearest free site.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    utl::error FLW 988 "[$inst getName]/clk is not driven by a clock gate of its own."
  }
  $gate swapMaster $gate_master
  lassign [$pin getAvgXY] found x y
  $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [[$inst getBBox] yMax]
  $gate setPlacementStatus PLACED
}
estimate_parasitics -placement

# SRAM CLOCK PINS IN STEP
# The SRAMs are clock sinks of the top and count in its skew. Each clock pin hangs behind its
# chip-enable gate, a level above the registers' leaves. An early pin gets trim buffers in
# front of its gate, up to the registers' mean. One count from the first reading left the pins
# 18 to 41 ps late, since a trim with its wires takes more than the leaves' 14 ps, so the count
# is read again after each round, as for the taps.
set register_mean [mean_arrival $registers]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm clk] getNet]
  set gate [[$net getFirstOutput] getInst]
  set pin [$inst findITerm clk]
  if {[string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} {
    set pin [$gate findITerm CLK]
  }
  lappend sram_gates [list [$inst getName]/clk $gate $pin]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach entry $sram_gates {
    lassign $entry pin_name gate pin
    set have [chain_length $pin mysid_sram_trim_clk]
    set count [expr {max(0, $have + int(round(($register_mean - [pin_arrival $pin_name]) / $trim_delay)))}]
    if {$count == $have} continue
    trunk_undelay $pin mysid_sram_trim_clk
    lassign [$gate getLocation] x y
    trunk_delay mysid_sram_trim_clk [$pin getNet] $pin $x $y $count $trim_master
    set changed 1
  }
  estimate_parasitics -placement
  if {!$changed} break
}
set sram_trims [tcl::mathop::+ {*}[lmap entry $sram_gates {chain_length [lindex $entry 2] mysid_sram_trim_clk}]]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    utl::info FLW 986 [format "%s/clk at %.1f ps, registers at %.1f ps." [$inst getName] \
      [pin_arrival [$inst getName]/clk] $register_mean]
  }
}
utl::info FLW 987 "$sram_trims trim buffers ahead of the SRAM clock gates."

# TILES ON A TRUNK OF THEIR OWN
# The tiles' clock pins sit in a row on the bottom edges of the tiles. A balanced trunk in the
# feeder band below them branches off the register spine's feed, so that the tiles' pins see the
# clock one tile insertion delay (from the tile's slow Liberty) before the core registers' mean.
# Whichever branch is early gets delay buffers at its root.
set units [$block getDbUnitsPerMicron]
set tile_pins {}
foreach entry $::mysid_off_root {
  lassign $entry inst pin_name
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  lappend tile_pins [list $x $y $pin [$inst getName]]
}
set tile_pins [lsort -real -index 0 $tile_pins]
if {[llength $tile_pins] != 8} {
  utl::error FLW 946 "Expected 8 tile clock pins, found [llength $tile_pins]."
}

# A buffer 2 um from each tile's pin keeps the pin's transition sharp, as the tile's Liberty
# insertion delay assumes; at the end of a 60 um edge the pins saw 124 ps.
set tile_leaves {}
foreach entry $tile_pins {
  lassign $entry x y pin name
  lassign [trunk_buffer mysid_tile_leaf_clk $x [expr {$y - 2 * $units}]] inst net
  $pin connect $net
  lappend tile_leaves [list $x [expr {$y - 2 * $units}] [$inst findITerm A]]
}
set trunk_y [expr {[lindex $tile_pins 0 1] - 10 * $units}]
lassign [trunk_node mysid_tile_clk $tile_leaves $trunk_y] root_x trunk_root
set trunk_input [$trunk_root findITerm A]
lassign [$trunk_root getLocation] root_x root_y
$trunk_input connect $::mysid_split_net
set spine_input [$::mysid_spine_root findITerm A]
lassign [$::mysid_spine_root getLocation] spine_x spine_y

proc tile_arrival_mean {tile_pins} {
  return [mean_arrival [lmap entry $tile_pins {string cat [lindex $entry 3] /clk}]]
}

# The placement estimate's reduced networks read the trunks 10 ps slower than the same
# estimate written out and read back as RC networks, which the tree's flat report reads. The
# branches are matched on the networks.
proc refresh_parasitics {} {
  estimate_parasitics -placement -spef_file $::env(OBJECTS_DIR)/tree.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/tree_$corner.spef
  }
}

set ::midway [midway_ratio $registers]

# Positive error: the tiles are late, so the register branch waits.
set tile_delays 0
set register_delays 0
for {set round 0} {$round < 4} {incr round} {
  refresh_parasitics
  set mean [mean_arrival $registers]
  set tiles [tile_arrival_mean $tile_pins]
  set error [expr {$tiles + $tile_insertion - $mean}]
  utl::info FLW 947 [format "Registers at %.1f ps on average, tile pins at %.1f ps, tile registers %+.1f ps from them, with %d delay buffers on the tile branch and %d on the register branch." \
    $mean $tiles $error $tile_delays $register_delays]
  if {abs($error) <= $stage_delay / 2.0} break
  set step [expr {int(round($error / $stage_delay))}]
  if {$tile_delays > 0 || $step < 0} {
    set tile_delays [expr {max(0, $tile_delays - $step)}]
  } else {
    set register_delays [expr {$register_delays + $step}]
  }
  trunk_undelay $trunk_input mysid_tile_delay_clk
  trunk_delay mysid_tile_delay_clk [$trunk_input getNet] $trunk_input $root_x $root_y $tile_delays
  trunk_undelay $spine_input mysid_spine_delay_clk
  trunk_delay mysid_spine_delay_clk [$spine_input getNet] $spine_input $spine_x $spine_y $register_delays
}
foreach entry $tile_pins {
  utl::info FLW 950 [format "%s/clk at %.1f ps." [lindex $entry 3] [pin_arrival [lindex $entry 3]/clk]]
}

# The hand-built trunks, taps and their delay buffers are held as built. Timing repair took a
# spine repeater out and swapped another's threshold, which moved every register 33 ps.
foreach inst [$block getInsts] {
  if {[string match mysid_*_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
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

utl::info FLW 958 "[clock_nets_hold 1] clock nets held dont_touch for timing repair."
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 954 [format "After repair: registers at %.1f ps on average, tile pins at %.1f ps." \
  [mean_arrival $registers] [tile_arrival_mean $tile_pins]]

# SUPPLY PINS
source [file join [file dirname [info script]] .. common supply_pins.tcl]
supply_pins_join
