# Where the collector's pixel slots lie on a placed database: for each slot g_pixel[k], the box
# of its instances and every SRAM that it straddles, with instances below the SRAM's top edge on
# both sides of it. Such a slot has clock wires that cross the SRAM (M6 only) or go round it.
# Stops on a database with no slot.
# Run:
# make -C $FLOW_HOME DESIGN_CONFIG=flow/mysid/config.mk WORK_HOME=build/mysid run NUM_CORES=4
#   RUN_SCRIPT=runs/probes/pixel_straddle.tcl PROBE_ODB=3_place.odb
# PROBE_PLANT=1 first moves one instance of slot 0 to the far side of the SRAM west of it, below
# its top edge: the probe must then count that slot.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) 3_place.sdc
set block [ord::get_db_block]
if {[info exists ::env(PROBE_PLANT)]} {
  foreach inst [$block getInsts] {
    if {[regexp {g_pixel\\?\[0\\?\]} [$inst getName]]} break
  }
  set planted [$inst getName]
  lassign [$inst getLocation] x y
  set west ""
  foreach sram [$block getInsts] {
    if {![string match fakeram* [[$sram getMaster] getName]]} continue
    if {[[$sram getBBox] xMax] <= $x && ($west eq "" || [[$sram getBBox] xMax] > [[$west getBBox] xMax])} {
      set west $sram
    }
  }
  $inst setLocation [expr {[[$west getBBox] xMin] - 2000}] [expr {[[$west getBBox] yMin] + 10000}]
  puts "PROBE planted: $planted moved west of [$west getName]"
}
set srams {}
set slots [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[regexp {g_pixel\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
    dict lappend slots $slot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $slots] || ![llength $srams]} { utl::error FLW 992 "No pixel slot or no SRAM found." }
set straddling 0
foreach slot [lsort -integer [dict keys $slots]] {
  set boxes [dict get $slots $slot]
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  set cut {}
  foreach sram $srams {
    lassign $sram name sx0 sy0 sx1 sy1
    set west 0
    set east 0
    foreach b $boxes {
      if {[lindex $b 1] >= $sy1} continue
      if {[lindex $b 2] <= $sx0} { set west 1 }
      if {[lindex $b 0] >= $sx1} { set east 1 }
    }
    if {$west && $east} { lappend cut $name }
  }
  if {[llength $cut]} { incr straddling }
  puts [format "PROBE slot %2d: %4d instances, x %.1f..%.1f, y %.1f..%.1f um %s" $slot [llength $boxes] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] \
    [expr {[llength $cut] ? "across [join $cut ,]" : ""}]]
}
puts "PROBE $straddling of [dict size $slots] pixel slots straddle an SRAM."
