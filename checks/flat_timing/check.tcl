# Run from the project's root: sta -no_splash -exit checks/flat_timing/check.tcl
# with FLAT_TIMING_CORNER (slow or fast) and the FLAT_TIMING_* files set.
proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "$path ($name) is missing"
  }
  return $path
}

# INPUTS
set corner [setting FLAT_TIMING_CORNER]
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set tile_netlist [input_file FLAT_TIMING_TILE_NETLIST]
set tile_spef [input_file FLAT_TIMING_TILE_SPEF]
set top_netlist [input_file FLAT_TIMING_TOP_NETLIST]
set top_spef [input_file FLAT_TIMING_TOP_SPEF]
set sdc [setting FLAT_TIMING_SDC constraints/mysid_func.sdc]
set tile_count [setting FLAT_TIMING_TILES 8]

# LIBERTY
# One corner a session: the cell lists that the tile's flow reads at that
# corner, and the SRAMs, whose single view serves every corner. The tile is
# read as its netlist.
set flow [setting FLOW_HOME /opt/orfs/flow]
set variable [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[catch {exec make -s --no-print-directory -C $flow DESIGN_CONFIG=[file normalize flow/mac_tile/config.mk] \
               print-$variable} printed]} {
  fail "the flow does not give $variable: $printed"
}
set libraries {}
foreach line [split $printed \n] {
  if {[string match "$variable: *" $line]} {
    set libraries [lrange $line 1 end]
  }
}
if {![llength $libraries]} {
  fail "the flow gives no $variable"
}
set kit [file join $flow platforms asap7 lib NLDM]
foreach library [concat $libraries $kit/fakeram_256x128.lib $kit/fakeram_256x64.lib] {
  if {![file isfile $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

# NETLISTS AND PARASITICS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design mysid

set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {$tile eq "" || [get_property $tile ref_name] ne "mac_tile"} {
    fail "u_tile$index is not an instance of mac_tile"
  }
  lappend tiles u_tile$index
}

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
# Drivers of floating nets, such as the tree's load cells, need no parasitics
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach name [lrange [split $report \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      continue
    }
  }
  lappend unannotated $name
}
puts "parasitics: [llength $unannotated] loaded nets unannotated of $listed drivers listed"
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0]"
}

# CONSTRAINTS
# The SDC measures the registers' mean clock arrival for its port budgets, so
# the parasitics come first and the tree counts as built.
#
# The port budgets hang on the register nearest the mean arrival of the top's
# registers: sign-off's session of the top reads each tile as a block, and the
# budget helper that the SDC sources leaves blocks out of the mean. Read flat,
# the tiles' registers would enter that mean and move the reference. Each time
# the helper is sourced, its register list is therefore wrapped to leave out
# every register under a tile instance; the helper's own code is unchanged.
set ::flat_left_out 0
proc flat_top_registers {command code result operation} {
  if {[info commands ::clock_arrival::latencies] eq ""
      || [string match *flat_left_out* [info body ::clock_arrival::latencies]]} {
    return
  }
  if {[info commands ::clock_arrival::flat_latencies] ne ""} {
    rename ::clock_arrival::flat_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [flat_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set under_tile 0
        foreach tile $::tiles {
          if {[string match $tile/* $name]} {
            set under_tile 1
          }
        }
        if {$under_tile} {
          incr ::flat_left_out
        } else {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave flat_top_registers
set ::clock_tree_built 1
read_sdc $sdc
trace remove execution source leave flat_top_registers
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::flat_latencies] eq ""} {
  fail "the SDC did not source the port budgets' helper, so the reference register was not measured over the top's own registers"
}
if {!$::flat_left_out} {
  fail "no register under [join $tiles {, }] was left out of the port budgets' mean arrival"
}
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  fail "the SDC chose no reference register for its port budgets"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts "reference: $clock at $label (mean over the top's own registers; $::flat_left_out tile register latencies left out)"
}

# PATH GROUPS
# A tile-to-tile net runs from a register in one tile straight to a register
# in the next, so one edge of the timing graph crosses both tiles' pins and a
# second -through would never match. The east pins of every tile but the last
# face only the next tile, so they alone select the paths of a pair, both ways.
set groups {}
for {set index 0} {$index + 1 < $tile_count} {incr index} {
  set west u_tile$index
  set east u_tile[expr {$index + 1}]
  lappend groups "$west and $east" [list -through [get_pins $west/east_*]]
}
foreach tile $tiles {
  set facing {}
  if {$tile ne "u_tile0"} {
    lappend facing west_*
  }
  if {$tile ne "u_tile[expr {$tile_count - 1}]"} {
    lappend facing east_*
  }
  set outer {}
  foreach pin [get_pins $tile/*] {
    set name [string range [get_full_name $pin] [string length $tile/] end]
    set skip [expr {$name eq "clk"}]
    foreach pattern $facing {
      set skip [expr {$skip || [string match $pattern $name]}]
    }
    if {!$skip} {
      lappend outer $pin
    }
  }
  lappend groups "$tile and top" [list -through $outer]
}
lappend groups "whole design" {}

# WORST SLACK OF EACH GROUP
set worst {max 1e30 min 1e30}
set missing 0
foreach {label filter} $groups {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $check $label: no timed path"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    puts [format "%s %-5s %-20s %8.1f ps  %s -> %s" $verdict $check $label $slack $from $to]
    if {$slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
  }
}

set setup [dict get $worst max]
set hold [dict get $worst min]
puts [format "%s: worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
puts [format "FIGURE flat_timing %.1f ps" [expr {min($setup, $hold)}]]
if {$missing || $setup < 0 || $hold < 0} {
  puts "FAIL flat_timing"
  exit 1
}
puts "PASS flat_timing"
