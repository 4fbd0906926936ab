# Last stage of the top's ECO: every cell's supply pins on VDD and VSS, then the database that
# the flow's final report and GDS take.
#
# The clock tree's own buffers (flow/mysid/clock_trunk.tcl: mysid_trim_clk, mysid_pad_clk, the
# spine, tap and tile buffers) and the ECO's early-leaf trim buffers (eco_trim_clk) are made
# with odb and were never joined to a supply net: on the ECO's database of run
# make-signoff-126c8b2, 2,474 cells had VDD and VSS on no net, which the own IR-drop check
# reported (cells drawing 2.154 mW not on VDD), while their pins lay on the rails. The
# global_connect of the repair stage joined none of them, since a database read in a new
# session carries no connection rules. Joining nets to pins moves no shape, so the routed
# wiring stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repair.odb eco_repair.sdc

proc eco_unfed_supply_pins {} {
  set count 0
  set example ""
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL"} continue
      incr count
      if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  return [list $count $example]
}

lassign [eco_unfed_supply_pins] before example
utl::info FLW 978 "Supply pins on no net before: $before (such as $example)."
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
lassign [eco_unfed_supply_pins] after example
if {$after} {
  utl::error FLW 979 "$after supply pins are still on no net, such as $example."
}
utl::info FLW 978 "Supply pins on no net after global_connect: 0 (of $before before)."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
