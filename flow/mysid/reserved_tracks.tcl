# Reserved M6 tracks over the tile row: every third M6 track of each tile, counted from the
# tile's lower die edge (upper edge for a mirrored tile) as the tile's flow counts them, is
# blocked at the top, so that no wire of the top lies on one. The tile's tracks start at the
# platform's M6 offset from its own origin, which is the top's offset from the top's origin.
# With span "row" (the floorplan, flow/mysid/keepouts.tcl) each blockage runs the whole tile
# row, channels included, so that the SoC's display buses can pass from tile to tile; with
# span "tile" (the ECO) it runs over each tile. An earlier rule read the open tracks from the
# tile's abstract, which blocks M6 with merged obstructions: it missed the tracks that run open
# beside the tile's pins, and the routed top had wires on 15 such spots. A blockage that an
# existing M6 obstruction already covers is not made again.
proc mysid_reserve_m6_tracks {span} {
  if {$span ni {row tile}} {
    utl::error FLW 975 "Reserved M6 tracks: span is row or tile, not $span."
  }
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set half_width [expr {[$m6 getWidth] / 2}]
  set grid [$block findTrackGrid $m6]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
    utl::error FLW 971 "The top has no single M6 track pattern."
  }
  lassign [$grid getGridPatternY 0] first count pitch
  set offset [expr {$first - [[$block getDieArea] yMin]}]
  if {$offset < 0 || $offset >= $pitch} {
    utl::error FLW 972 "The top's first M6 track is not within a pitch of its lower edge."
  }
  set top_tracks [$grid getGridY]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes {}
  set off_grid 0
  set tiles 0
  set row_left {}
  set row_right {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mac_tile"} continue
    incr tiles
    set box [$inst getBBox]
    set row_left [expr {$row_left eq "" ? [$box xMin] : min($row_left, [$box xMin])}]
    set row_right [expr {$row_right eq "" ? [$box xMax] : max($row_right, [$box xMax])}]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    for {set y $offset} {$y + $half_width <= [$box getDY]} {incr y [expr {3 * $pitch}]} {
      set centre [expr {$mirrored ? [$box yMax] - $y : [$box yMin] + $y}]
      if {[lsearch -exact -integer -sorted $top_tracks $centre] < 0} {
        incr off_grid
      }
      lappend boxes [list [$box xMin] [expr {$centre - $half_width}] \
        [$box xMax] [expr {$centre + $half_width}]]
    }
  }
  if {$tiles == 0} {
    utl::error FLW 973 "No mac_tile instance to reserve M6 tracks over."
  }
  if {$span eq "row"} {
    set boxes [lsort -unique [lmap b $boxes {list $row_left [lindex $b 1] $row_right [lindex $b 3]}]]
  }
  set added 0
  set covered 0
  foreach b $boxes {
    lassign $b xl yl xh yh
    set found 0
    foreach e $existing {
      lassign $e exl eyl exh eyh
      if {$exl <= $xl && $eyl <= $yl && $exh >= $xh && $eyh >= $yh} {
        set found 1
        break
      }
    }
    if {$found} {
      incr covered
      continue
    }
    odb::dbObstruction_create $block $m6 $xl $yl $xh $yh
    incr added
  }
  utl::info FLW 974 "Reserved M6 tracks ($span): $added blockages added, $covered already blocked,\
    over $tiles tiles, $off_grid off the top's track grid."
  return [expr {$added + $covered}]
}
