# Clock arrival at every register clock pin of the whole design, tiles included, and at the
# SRAMs' clock pins, for one clock and one corner. The design is read flat: the tile's netlist
# and the top's, the top's parasitics and each tile's own (read_spef -path), as flat_timing
# reads them. Inputs come from CLOCK_SKEW_* environment variables.
foreach library $::env(CLOCK_SKEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(CLOCK_SKEW_TILE_NETLIST)
read_verilog $::env(CLOCK_SKEW_NETLIST)
link_design $::env(CLOCK_SKEW_DESIGN)
read_spef $::env(CLOCK_SKEW_SPEF)
set tiles [get_cells -quiet -filter "ref_name == mac_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CLOCK_SKEW_TILE_SPEF)
}
puts "TILES [llength $tiles]"

# The SDC measures the registers' mean arrival for its port budgets, so the
# parasitics come first and the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SKEW_SDC)
set_propagated_clock [all_clocks]

# Arrivals are read as properties, which this OpenSTA leaves unsearched (and
# crashes on) until a report has timed the design.
report_worst_slack -max
report_worst_slack -min

proc arrival_pair {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return {}
  }
  return [list $early $late]
}

# SRAM CLOCK PINS
set macro_masters {}
foreach entry $::env(CLOCK_SKEW_MACROS) {
  lassign [split $entry :] master pin_name
  lappend macro_masters $master
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
    if {$pin eq "" || [set times [arrival_pair $pin]] eq ""} {
      puts "UNCLOCKED [get_full_name $inst]/$pin_name"
      continue
    }
    puts "MACRO [get_full_name $pin] $master [join $times]"
  }
}

# REGISTERS, the tiles' among them
set unclocked 0
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_SKEW_CLOCK)] -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_masters} {
    continue
  }
  set times [arrival_pair $pin]
  if {$times eq ""} {
    incr unclocked
    continue
  }
  puts "REGISTER [get_full_name $pin] [join $times]"
}
puts "UNCLOCKED_REGISTERS $unclocked"

# PORT REGISTERS AND TILE CLOCK PINS
# Only for the tree report, which holds the port registers to the registers' mean.
if {[info exists ::env(CLOCK_SKEW_PORTS)]} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![llength [lmap pattern $::env(CLOCK_SKEW_PORTS) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      lappend ports $port
    }
  }
  set inputs [get_ports -quiet [lmap port $ports {expr {[get_property $port direction] eq "input" ? [get_full_name $port] : [continue]}}]]
  set outputs [get_ports -quiet [lmap port $ports {expr {[get_property $port direction] eq "output" ? [get_full_name $port] : [continue]}}]]
  set port_cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[string first / [get_full_name $start]] >= 0} {
      lappend port_cells [get_full_name [get_cells -of_objects $start]]
    }
  }
  foreach cell [lsort -unique $port_cells] {
    puts "PORT_REGISTER $cell"
  }
}
puts "END"
