# Clock arrivals of the tree database on placement estimates against the same tree on the global
# route's parasitics, at SS, over every flop clock pin and SRAM clock pin. Prints the spread of
# the change, the 15 latest sinks with their drivers, and the worst setup and hold slack on both;
# the global route's congestion reports go to the reports folder as probe_congestion*.rpt.
# Run:
# make -C $FLOW_HOME DESIGN_CONFIG=flow/mysid/config.mk WORK_HOME=build/mysid run NUM_CORES=4
#   RUN_SCRIPT=runs/probes/clock_grt.tcl
# PROBE_CLOCK_LAYERS (for example M2-M7) sets the clocks' layer range for the global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] || [string match fakeram* $master]} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk}} {
        lappend pins [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
}
if {![llength $pins]} { utl::error FLW 990 "No clock pins found." }
proc arrivals {pins} {
  set result [dict create]
  foreach name $pins { dict set result $name [get_property [get_pins $name] arrival_max_rise] }
  return $result
}
estimate_parasitics -placement
puts "PROBE placement:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set placed [arrivals $pins]
if {[info exists ::env(PROBE_CLOCK_LAYERS)]} { set_routing_layers -clock $::env(PROBE_CLOCK_LAYERS) }
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt
estimate_parasitics -global_routing
puts "PROBE global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set routed [arrivals $pins]
set rows {}
foreach name $pins {
  set a [dict get $placed $name]
  set b [dict get $routed $name]
  if {$a eq "" || $b eq ""} { utl::error FLW 991 "No arrival at $name." }
  set driver [[[[$block findITerm $name] getNet] getFirstOutput] getInst]
  lappend rows [list [expr {$b - $a}] $name [format %.1f $a] [format %.1f $b] [$driver getName]]
}
set rows [lsort -real -index 0 $rows]
set deltas [lmap row $rows {lindex $row 0}]
set count [llength $deltas]
puts [format "PROBE %d sinks: global route minus placement, min %.1f median %.1f p95 %.1f max %.1f ps" $count \
  [lindex $deltas 0] [lindex $deltas [expr {$count / 2}]] [lindex $deltas [expr {$count * 95 / 100}]] \
  [lindex $deltas end]]
puts [format "PROBE arrivals: placement %.1f..%.1f ps, global route %.1f..%.1f ps" \
  [tcl::mathfunc::min {*}[dict values $placed]] [tcl::mathfunc::max {*}[dict values $placed]] \
  [tcl::mathfunc::min {*}[dict values $routed]] [tcl::mathfunc::max {*}[dict values $routed]]]
foreach row [lrange $rows end-14 end] {
  puts [format "PROBE late %+.1f %s %s %s %s" {*}$row]
}
