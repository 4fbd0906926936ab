# The ECO's skew edits (flow/mysid/leaf_trim.tcl) tried on the first stage's route
# (eco_route.odb with its extraction), timing only, nothing written: the top's registers, SRAM
# clock pins and tile pins after each of the clock gates' growth, the early-leaf trim, the SRAM
# trims, the tiles' root delay buffer and the tile pins' trims, and setup and hold at the end.
# Run as runs/probes/eco_clock_sinks.tcl, with RUN_SCRIPT=$PWD/runs/probes/eco_skew_edits.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_route.odb eco_route.sdc
source $::env(MYSID_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(MYSID_FLOW)/eco_procs.tcl
set spef $::env(RESULTS_DIR)/eco_route.spef
set routed [eco_state]
eco_parasitics $spef $routed
set ::clock_tree_built 1
read_sdc $::env(MYSID_SDC)
eco_parasitics $spef $routed
report_slack "probe start"
source $::env(MYSID_FLOW)/clock_trunk.tcl
source $::env(MYSID_FLOW)/leaf_trim.tcl
proc sinks {label} {
  set block [ord::get_db_block]
  leaf_report_spread $label [leaf_arrivals]
  set s {}
  set t {}
  foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {[string match fakeram* $m]} { lappend s [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_max_rise]] }
    if {$m eq "mac_tile"} { lappend t [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_max_rise]] }
  }
  puts "PROBE $label: SRAM $s"
  puts "PROBE $label: tiles $t"
}
sinks "start"
set trim_delay [trim_delay_median]
puts "PROBE trim delay $trim_delay"
set t0 [clock seconds]
set n [gate_upsize_late $trim_delay]
puts "PROBE gates resized $n in [expr [clock seconds]-$t0] s"
eco_parasitics $spef $routed
sinks "after gates"
lassign [leaf_trim_early eco_trim_clk] a b c
puts "PROBE early trim $a $b $c"
eco_parasitics $spef $routed
sinks "after early trim"
lassign [sram_trim $trim_delay] a r
puts "PROBE sram trims +$a -$r"
set u 0
while {[tile_undelay $trim_delay]} { incr u; eco_parasitics $spef $routed }
sinks "after undelay $u"
set n [tile_align $trim_delay]
puts "PROBE tile trims $n"
eco_parasitics $spef $routed
sinks "after all"
report_slack "probe end"
set leaves [leaf_arrivals]
set rows {}
dict for {leaf times} $leaves { lappend rows [list $leaf [tcl::mathfunc::max {*}$times]] }
foreach r [lrange [lsort -real -index 1 -decreasing $rows] 0 10] { puts "PROBE late $r" }
