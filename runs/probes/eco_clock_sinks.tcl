# Clock arrivals at every sink of the top on the ECO's first-stage route (eco_route.odb with its
# extraction, late arrivals at SS): the 26 latest and 26 earliest leaf drivers with their
# registers' range, the clock path of the four latest leaves back to the clock port, and each
# SRAM clock pin and tile clock pin with its drivers. Reads only.
# Run, once the first stage of make top-eco has written eco_route.odb:
# make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/mysid/config.mk WORK_HOME=$PWD/build/mysid
#   MAC_TILE_VIEWS=$PWD/build/mac_tile/final NUM_CORES=1 FLOW_VARIANT=eco
#   ECO_SOURCE=$PWD/build/mysid/results/asap7/mysid/base run
#   RUN_SCRIPT=$PWD/runs/probes/eco_clock_sinks.tcl RUN_LOG_NAME_STEM=probe_clock_sinks
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_route.odb eco_route.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(MYSID_FLOW)/eco_procs.tcl
set routed [eco_state]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef }
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef }
source $::env(MYSID_FLOW)/clock_trunk.tcl
source $::env(MYSID_FLOW)/leaf_trim.tcl
set block [ord::get_db_block]
proc chain {iterm} {
  # walk back the clock path from a sink pin
  set out {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} { lappend out "port [$net getName]"; break }
    set inst [$drv getInst]
    set m [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/[[$drv getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend out [format "%s %s (%.1f,%.1f) fo=%d arr=%.1f" [$inst getName] $m [expr $x/1000.0] [expr $y/1000.0] [llength [$net getITerms]] [get_property $pin arrival_max_rise]]
    set in [expr {[string match ICG* $m] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$in eq "NULL"} break
    set net [$in getNet]
  }
  return $out
}
set leaves [leaf_arrivals]
set rows {}
dict for {leaf times} $leaves {
  lappend rows [list $leaf [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [leaf_mean $times]]
}
set rows [lsort -real -index 3 -decreasing $rows]
puts "PROBE leaves [llength $rows]"
foreach r [lrange $rows 0 25] { puts [format "PROBE late %s n=%d %.1f..%.1f mean %.1f" {*}$r] }
foreach r [lrange [lsort -real -index 2 $rows] 0 25] { puts [format "PROBE early %s n=%d %.1f..%.1f mean %.1f" {*}$r] }
foreach r [lrange $rows 0 3] {
  set inst [$block findInst [lindex $r 0]]
  puts "PROBE chain of [lindex $r 0]:"
  foreach l [chain [leaf_clock_pin $inst]] { puts "PROBE   $l" }
}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set p [get_pins [$inst getName]/clk]
    puts [format "PROBE sram %s %.1f" [$inst getName] [get_property $p arrival_max_rise]]
    foreach l [chain [$inst findITerm clk]] { puts "PROBE   $l" }
  }
  if {[[$inst getMaster] getName] eq "mac_tile"} {
    foreach it [$inst getITerms] {
      if {[[$it getMTerm] getSigType] eq "CLOCK" || [[$it getMTerm] getName] eq "clk"} {
        set p [get_pins [$inst getName]/[[$it getMTerm] getName]]
        puts [format "PROBE tile %s/%s %.1f" [$inst getName] [[$it getMTerm] getName] [get_property $p arrival_max_rise]]
        foreach l [lrange [chain $it] 0 4] { puts "PROBE   $l" }
      }
    }
  }
}
