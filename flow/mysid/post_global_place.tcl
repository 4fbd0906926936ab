set plan $::env(MYSID_PLAN_TEXT)
set tile_y [dict get $plan tile_y]
set core_top [lindex [dict get $plan core_area] 3]
lassign [dict get $plan tile_size] tile_width tile_height

# FEEDER FENCES
# The fences wait for the first global placement: with them, gpl diverges from the centred
# start that the flow forces (GPL-0307). A second, fenced placement from the first one's result
# diverged as well once the fences were 8 um strips (GPL-0998), and the placement it fell back
# to had the collector's pixel slots packed at up to 100% east of the SRAM pair under tile 3.
# Each fenced cell instead moves to the nearest point of its fence, ahead of placement's repair,
# which then buffers the long wires; the legalizer spreads the cells within their fences.
source $::env(MYSID_FLOW)/fences.tcl
set block [ord::get_db_block]
set moved 0
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set fenced_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set fenced_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$fenced_x != $x || $fenced_y != $y} {
      $inst setLocation $fenced_x $fenced_y
      incr moved
    }
  }
}
utl::info FLW 926 "$moved fenced cells moved into their fences."
estimate_parasitics -placement

# TILE CHANNELS
# The channels already have no rows (tapcell.tcl). The blockages wait for the end of global
# placement, because gpl charges every placement blockage, hard or soft, to the free area of
# each fence region (GPL-0302, then GPL-0305).
set tile_x [dict get $plan tile_x]
foreach west [lrange $tile_x 0 end-1] east [lrange $tile_x 1 end] {
  create_blockage -region [list [expr {$west + $tile_width}] $tile_y $east $core_top]
}
