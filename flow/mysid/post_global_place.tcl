set plan $::env(MYSID_PLAN_TEXT)
set tile_y [dict get $plan tile_y]
set core_top [lindex [dict get $plan core_area] 3]
lassign [dict get $plan tile_size] tile_width tile_height

# FEEDER FENCES
# The fences wait for the first global placement: with them, gpl diverges from the centred
# start that the flow forces (GPL-0307). A second placement from the first one's result then
# takes each slice into its fence.
source $::env(MYSID_FLOW)/fences.tcl
if {$::env(MYSID_FENCES)} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -routability_driven -timing_driven {*}$::env(MYSID_FENCE_PLACE_ARGS)
  estimate_parasitics -placement
}

# TILE CHANNELS
# The channels already have no rows (tapcell.tcl). The blockages wait for the end of global
# placement, because gpl charges every placement blockage, hard or soft, to the free area of
# each fence region (GPL-0302, then GPL-0305).
set tile_x [dict get $plan tile_x]
foreach west [lrange $tile_x 0 end-1] east [lrange $tile_x 1 end] {
  create_blockage -region [list [expr {$west + $tile_width}] $tile_y $east $core_top]
}
