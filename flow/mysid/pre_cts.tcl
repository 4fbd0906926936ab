# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to M6, so M5's
# resistance is the better guess for its buffering.
set_wire_rc -clock -layer M5
source $::env(MYSID_FLOW)/clock_trunk.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set plan $::env(MYSID_PLAN_TEXT)

# TILES OFF THE ROOT
# post_cts.tcl hangs the tiles on a trunk of their own, one tile insertion delay ahead of
# the registers.
set ::mysid_off_root {}
set root [[$block findBTerm clk] getNet]
foreach pin [$root getITerms] {
  if {[[[$pin getInst] getMaster] getName] eq "mac_tile"} {
    lappend ::mysid_off_root [list [$pin getInst] [[$pin getMTerm] getName]]
    $pin disconnect
  }
}
utl::info FLW 941 "[llength $::mysid_off_root] tile clock pins wait for the register tree."

# COLUMNS
# The register tree is built from the floorplan: columns bounded by the tile centres, which
# are the centres of the SRAM pairs, so that each column's sinks lie in one gap between pairs
# and the band above it. A column's flops and its clock gates each get a tap at their centre,
# from which the builder grows a local tree. The gates' tap is apart because the gated
# registers sit two levels deeper; post_cts.tcl brings every tap into step. With columns
# bounded halfway between tile centres, a column's sinks lay on both sides of its tile's
# SRAM pair, its tap on the pair's channel mouth, and on the global route the leaves of the
# column under tile 4 came about 165 ps later than the tree stage's estimate.
set centres [lsort -real [lmap x [dict get $plan tile_x] {expr {($x + [lindex [dict get $plan tile_size] 0] / 2.0) * $units}}]]
set count [expr {[llength $centres] + 1}]
array set column_sinks {}
foreach sink [$root getITerms] {
  if {![$sink isInputSignal]} continue
  lassign [$sink getAvgXY] found x y
  set column 0
  while {$column < $count - 1 && $x > [lindex $centres $column]} {
    incr column
  }
  set kind [expr {[string match ICG* [[[$sink getInst] getMaster] getName]] ? "gates" : "flops"}]
  lappend column_sinks($column,$kind) [list $sink $x $y]
}

proc centre {sinks index} {
  return [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink $index}]] / double([llength $sinks])}]
}

set ::mysid_columns {}
set ::mysid_taps {}
for {set column 0} {$column < $count} {incr column} {
  set taps {}
  foreach kind {flops gates} {
    if {![info exists column_sinks($column,$kind)]} continue
    set sinks $column_sinks($column,$kind)
    set x [centre $sinks 1]
    set y [centre $sinks 2]
    lassign [trunk_buffer mysid_${kind}_clk $x $y] tap net
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    lappend taps [list $x $y [$tap findITerm A] $tap]
    utl::info FLW 951 [format "Column %d: %d %s, tap at (%.1f, %.1f) um." $column [llength $sinks] $kind \
      [expr {$x / $units}] [expr {$y / $units}]]
  }
  if {![llength $taps]} continue
  lappend ::mysid_columns [concat [lindex $taps 0] [list [lmap tap [lrange $taps 1 end] {lindex $tap 2}]]]
  lappend ::mysid_taps {*}$taps
}

# SPINE
# A balanced binary spine along the feeder band feeds the column taps. A chain of
# repeaters brings the clock up from the pin; its last buffer is where the tiles' trunk
# branches off.
lassign [dict get $plan feeder_band] band_left band_bottom band_right band_top
set spine_y [expr {($band_bottom + $band_top) / 2.0 * $units}]
lassign [trunk_node mysid_spine_clk $::mysid_columns $spine_y] spine_x spine_root
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {[lindex [dict get $plan core_area] 1] * $units + 1080}]
lassign [trunk_buffer mysid_root_clk $pin_x $pin_y] first first_net
[$first findITerm A] connect $root
set ::mysid_split_net [trunk_edge mysid_root_clk $first_net $pin_x $pin_y $spine_x [expr {$spine_y - 2160}]]
[$spine_root findITerm A] connect $::mysid_split_net
set ::mysid_spine_root $spine_root

# A column's gate tap shares its flop tap's spine wire
foreach column $::mysid_columns {
  foreach pin [lindex $column 4] {
    $pin connect [[lindex $column 2] getNet]
  }
}

# LOCAL TREES
# The builder grows a tree under each column tap and each clock gate, and the ring's; the
# trunks above stay as built.
set clock_nets [lmap tap $::mysid_taps {[[[lindex $tap 3] findITerm Y] getNet] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
# The gated trees' roots get no double spacing. On the 818 um top the collector's 34 gated roots
# carried it through the SRAM pair under tile 3, where global routing still overflowed on
# horizontal tracks after 60 extra iterations and took the rule off two of them (GRT-0273).
# The tile drops the rule too.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets]]
utl::info FLW 952 "[llength $clock_nets] clock nets get local trees."

# FENCES OFF
# The feeder fences have placed their slices. Hold and repair buffers join no group, and
# inside an exclusive region the legalizer has no site for them (DPL-0036), so the regions
# go before timing repair.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
