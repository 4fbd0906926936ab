set plan $::env(MYSID_PLAN_TEXT)
set block [ord::get_db_block]

# ROWS OUT OF THE CHANNELS
# cut_rows skips placement blockages, so rows that cross a channel are split here and the
# channels get neither taps nor endcaps. The tile channels lose their rows above the tile row's
# bottom edge. The channel between the two SRAMs of a pair loses its rows up to the SRAMs' top
# edge: both macros' 267 signal pins face it, and it is kept for their wires alone. With rows
# in it, the collector's pixel gates and part of their registers sat there, and on the global
# route their clock nets went round the pin wires, up to 430 ps late.
lassign [dict get $plan tile_size] tile_width tile_height
set tile_y [ord::microns_to_dbu [dict get $plan tile_y]]
set sram_top [ord::microns_to_dbu [dict get $plan sram_top]]
set channels {}
foreach west [lrange [dict get $plan tile_x] 0 end-1] east [lrange [dict get $plan tile_x] 1 end] {
  lappend channels [list [ord::microns_to_dbu [expr {$west + $tile_width}]] [ord::microns_to_dbu $east] above $tile_y]
}
foreach {west east} [dict get $plan pair_channels] {
  lappend channels [list [ord::microns_to_dbu $west] [ord::microns_to_dbu $east] below $sram_top]
}
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [$box xMin]
  set pieces {}
  foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel channel_left channel_right side edge
    if {$side eq "above" && [$box yMax] <= $edge} continue
    if {$side eq "below" && [$box yMin] >= $edge} continue
    if {$channel_right <= $start || $channel_left >= [$box xMax]} continue
    lappend pieces [list $start $channel_left]
    set start $channel_right
  }
  if {![llength $pieces]} continue
  lappend pieces [list $start [$box xMax]]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut_rows
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {(($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width + [$box xMin]}]
    set sites [expr {($right - $left) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
utl::info FLW 905 "$cut_rows rows cut at [llength $channels] channels."

# TAPS AND ENDCAPS
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
