# Leaf trim of the top's clock tree on the route, for the ECO's two stages (eco.tcl,
# eco_repair.tcl). The tree stage trims early leaves (mysid_trim_clk) on placement estimates,
# and leaves whose nets route longer than estimated then come out late.

proc leaf_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LEAF ARRIVALS
# Late clock arrivals of the top's registers on clk, by the driver of their clock net
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $arrival
  }
  return $leaves
}

proc leaf_report_spread {label leaves} {
  set arrivals [concat {*}[dict values $leaves]]
  utl::info FLW 970 [format "%s: %d top registers at %.1f to %.1f ps (mean %.1f, late arrivals)" $label \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [leaf_mean $arrivals]]
}

proc leaf_clock_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# LATE LEAVES
# A leaf later than the registers' mean by more than half a trim buffer loses the trim buffers
# nearest its driver, as many as its lateness covers, each one's delay read as timed. All delays
# are read before the first edit. Returns the number of buffers taken out.
proc leaf_trim_late {} {
  set block [ord::get_db_block]
  set leaves [leaf_arrivals]
  set register_mean [leaf_mean [concat {*}[dict values $leaves]]]
  set plan {}
  set latest 0.0
  dict for {leaf times} $leaves {
    set late [expr {[leaf_mean $times] - $register_mean}]
    set latest [expr {max($latest, $late)}]
    set pin [leaf_clock_pin [$block findInst $leaf]]
    set count 0
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match mysid_trim_clk_* [[$driver getInst] getName]]} {
      set trim [[$driver getInst] getName]
      set delay [expr {[get_property [get_pins $trim/Y] arrival_max_rise] \
                       - [get_property [get_pins $trim/A] arrival_max_rise]}]
      if {$late < $delay / 2.0} break
      set late [expr {$late - $delay}]
      incr count
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$count} {
      lappend plan [list $pin $count]
    }
  }

  set removed 0
  foreach entry $plan {
    lassign $entry pin count
    for {set k 0} {$k < $count} {incr k} {
      set output [$pin getNet]
      set trim [[$output getFirstOutput] getInst]
      set input [[$trim findITerm A] getNet]
      set kept [$input isDoNotTouch]
      foreach object [list $output $input $trim] {
        $object setDoNotTouch 0
      }
      $pin disconnect
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $output
      $pin connect $input
      $input setDoNotTouch $kept
      incr removed
    }
  }
  utl::info FLW 966 [format "Leaf trim: registers' mean %.1f ps, latest leaf %.1f ps behind it;\
    %d trim buffers taken out of %d leaves." $register_mean $latest $removed [llength $plan]]
  return $removed
}

# EARLY LEAVES
# A leaf earlier than the registers' mean by more than half a trim buffer gets trim buffers
# (prefix given) at its driver's input, as many as its earliness covers and four at most, each
# counted at the median delay of the tree's trim buffers as timed. Needs clock_trunk.tcl.
# Returns {buffers leaves delay}.
# The median delay of the tree's trim buffers (mysid_trim_clk) as timed
proc trim_delay_median {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match mysid_trim_clk_* [$inst getName]]} continue
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                     - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {[string is double -strict $delay]} { lappend delays $delay }
  }
  if {![llength $delays]} {
    utl::error FLW 976 "No trim buffer of the tree was found to time the trims."
  }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

proc leaf_trim_early {prefix} {
  set block [ord::get_db_block]
  set leaves [leaf_arrivals]
  set register_mean [leaf_mean [concat {*}[dict values $leaves]]]
  set trim_delay [trim_delay_median]
  set plan {}
  dict for {leaf times} $leaves {
    set early [expr {$register_mean - [leaf_mean $times]}]
    if {$early < $trim_delay / 2.0} continue
    lappend plan [list $leaf [expr {min(4, int(round($early / $trim_delay)))}]]
  }
  set added 0
  foreach entry $plan {
    lassign $entry leaf count
    set inst [$block findInst $leaf]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    trim_add $prefix [leaf_clock_pin $inst] $x $y $count
    $inst setDoNotTouch $kept
    incr added $count
  }
  return [list $added [llength $plan] $trim_delay]
}

# SKEW ACROSS TILES AND TOP ON THE ROUTE
# The skew across tiles and top counts the top's registers, the ten SRAM clock pins and the
# tiles' registers, which hang behind the tiles' clock pins. On the first stage's route
# (eco_route.odb, late arrivals at SS) the top's registers ran from 591.7 to 752.9 ps, the latest
# ones the collector's pixel slot 24, whose clock gate is an ICGx1 that took 159 ps into its
# leaf drivers' inputs (slots 9, 11, 15 and 1 came next at 710 to 720 ps); the SRAM clock pins
# ran from 609.4 to 697.0 ps and the tiles' pins from 383.7 to 416.2 ps, which put the tiles'
# registers 32 ps apart from tile to tile on top of the tile's own skew. The procedures below
# bring each group to the registers' mean: late clock gates grow, early leaves, SRAM clock
# gates and tile pins get trim buffers, and late SRAM clock gates lose theirs.

# Register clock pins by their leaf driver, as leaf_arrivals
proc leaf_registers {} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  return $leaves
}

# The clock gate above a leaf driver, through buffers and inverters, or NULL
proc leaf_gate {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|HB|INV)} $master]} { return NULL }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
  }
}

proc pins_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# LATE CLOCK GATES
# A clock gate whose latest register is later than the registers' mean by more than half a
# trim buffer takes the smallest larger size of its family (ICGx2, x3, x4, x5) that brings it
# within half a trim buffer of the mean, or the size that makes it earliest. Each size is timed
# in place. Returns the number of gates resized.
proc gate_upsize_late {trim_delay} {
  set block [ord::get_db_block]
  set registers [leaf_registers]
  set all [concat {*}[dict values $registers]]
  set mean [leaf_mean [lmap pin $all {get_property $pin arrival_max_rise}]]
  set groups [dict create]
  dict for {leaf pins} $registers {
    set gate [leaf_gate [$block findInst $leaf]]
    if {$gate eq "NULL"} continue
    dict lappend groups [$gate getName] {*}$pins
  }
  set resized 0
  dict for {name pins} $groups {
    set latest [pins_latest $pins]
    if {$latest - $mean <= $trim_delay / 2.0} continue
    set gate [$block findInst $name]
    set master [[$gate getMaster] getName]
    if {![regexp {^ICGx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} continue
    set best [list $latest $master]
    foreach larger {2 3 4 5} {
      if {$larger <= $size} continue
      set candidate ICGx${larger}_$flavour
      replace_cell [get_cells $name] $candidate
      set arrival [pins_latest $pins]
      if {$arrival < [lindex $best 0]} { set best [list $arrival $candidate] }
      if {$arrival - $mean <= $trim_delay / 2.0} break
    }
    replace_cell [get_cells $name] [lindex $best 1]
    if {[lindex $best 1] ne $master} {
      incr resized
      utl::info FLW 930 [format "Clock gate %s: %s to %s, its latest register %.1f to %.1f ps (mean %.1f)." \
        $name $master [lindex $best 1] $latest [lindex $best 0] $mean]
    }
  }
  return $resized
}

# Trim buffers (prefix mysid_sram_trim_clk or eco_trim_clk) in a chain in front of pin
proc trim_chain {pin} {
  set chain {}
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(mysid_sram_trim_clk|eco_trim_clk)_} [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

# Takes the trim buffer nearest pin out of its chain
proc trim_remove {pin} {
  set output [$pin getNet]
  set trim [[$output getFirstOutput] getInst]
  set input [[$trim findITerm A] getNet]
  set kept [$input isDoNotTouch]
  foreach object [list $output $input $trim] { $object setDoNotTouch 0 }
  $pin disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
  $pin connect $input
  $input setDoNotTouch $kept
}

# Adds count trim buffers (prefix given) in front of pin, stacked below (x,y), held dont_touch
proc trim_add {prefix pin x y count} {
  # Names go on from the highest one that an earlier stage left with the same prefix
  if {![info exists ::trunk_count($prefix)]} {
    set ::trunk_count($prefix) 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> k] && $k > $::trunk_count($prefix)} {
        set ::trunk_count($prefix) $k
      }
    }
  }
  set input [$pin getNet]
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  trunk_delay $prefix $input $pin $x [expr {max(1080 * ($count + 1), $y)}] $count \
    [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  for {set net [$pin getNet]} {$net ne $input} {set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
  $input setDoNotTouch $kept
}

# SRAM CLOCK PINS
# Each SRAM's clock pin hangs behind its clock gate, with the tree's trim buffers in front of
# the gate. A pin later than the registers' mean by more than half a trim buffer loses trim
# buffers, one nearer the mean gains them (four at most). Returns {added removed}.
proc sram_trim {trim_delay} {
  set block [ord::get_db_block]
  set mean [leaf_mean [concat {*}[dict values [leaf_arrivals]]]]
  set plan {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      utl::error FLW 931 "[$inst getName]/clk is not driven by a clock gate of its own."
    }
    set pin [[$gate getInst] findITerm CLK]
    set steps [expr {int(round(($mean - $arrival) / $trim_delay))}]
    set steps [expr {max(-[llength [trim_chain $pin]], min(4, $steps))}]
    if {$steps} { lappend plan [list [$inst getName] $pin $steps $arrival] }
  }
  set added 0
  set removed 0
  foreach entry $plan {
    lassign $entry name pin steps arrival
    if {$steps > 0} {
      lassign [[$pin getInst] getLocation] x y
      trim_add eco_trim_clk $pin $x $y $steps
      incr added $steps
    } else {
      for {set k 0} {$k < -$steps} {incr k} { trim_remove $pin }
      incr removed [expr {-$steps}]
    }
    utl::info FLW 932 [format "%s/clk at %.1f ps against the registers' mean %.1f ps: %+d trim buffers." \
      $name $arrival $mean $steps]
  }
  return [list $added $removed]
}

# TILE CLOCK PINS
# The tiles' clock pins hang on a trunk of their own, balanced at the tree stage so that the
# tiles' registers (each pin's arrival plus the mean of the tile's clock tree paths in its slow
# Liberty) meet the top's registers on average, with delay buffers (mysid_tile_delay_clk) at its
# root if the tiles came early. On the route the tile pins came 384 to 416 ps against 329 to 331
# ps estimated, and the tiles' registers later than the top's: while the tiles' registers are
# later than the top's mean by more than half a trim buffer, the trunk loses a root delay buffer.
# Then the eight tiles, the same block, are put in step: a tile pin earlier than the latest tile
# pin gets as many trim buffers as its earliness holds whole, at its leaf buffer's input, so that
# no tile pin passes the latest.
proc tile_insertion {} {
  set view [open $::env(MAC_TILE_VIEWS)/mac_tile_ss.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_min]
      || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
    utl::error FLW 936 "No clock tree path in the tile's slow Liberty."
  }
  return [expr {($tile_min + $tile_max) / 2.0}]
}

proc tile_names {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mac_tile"} { lappend tiles [$inst getName] }
  }
  if {[llength $tiles] != 8} {
    utl::error FLW 933 "Expected 8 tile clock pins, found [llength $tiles]."
  }
  return $tiles
}

# Takes one root delay buffer off the tiles' trunk if the tiles' registers are later than the
# top's mean by more than half a trim buffer; returns 1 if it did. Parasitics are the caller's.
proc tile_undelay {trim_delay} {
  set block [ord::get_db_block]
  set register_mean [leaf_mean [concat {*}[dict values [leaf_arrivals]]]]
  set pins [leaf_mean [lmap name [tile_names] {get_property [get_pins $name/clk] arrival_max_rise}]]
  set insertion [tile_insertion]
  set late [expr {$pins + $insertion - $register_mean}]
  set delay NULL
  foreach inst [$block getInsts] {
    if {[string match mysid_tile_delay_clk_* [$inst getName]]} { set delay $inst }
  }
  utl::info FLW 937 [format "Tile registers %+.1f ps from the top's mean %.1f ps (tile pins' mean %.1f\
    plus %.1f ps); root delay buffer %s." $late $register_mean $pins $insertion \
    [expr {$late > $trim_delay / 2.0 && $delay ne "NULL" ? "[$delay getName] taken out" : "kept"}]]
  if {$late <= $trim_delay / 2.0 || $delay eq "NULL"} { return 0 }
  set output [[$delay findITerm Y] getNet]
  set input [[$delay findITerm A] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  foreach object [list $output $input $delay] { $object setDoNotTouch 0 }
  set kept [lmap sink $sinks {[$sink getInst] isDoNotTouch}]
  foreach sink $sinks {
    [$sink getInst] setDoNotTouch 0
    $sink disconnect
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  foreach sink $sinks hold $kept {
    $sink connect $input
    [$sink getInst] setDoNotTouch $hold
  }
  $input setDoNotTouch 1
  return 1
}

# Puts the tile pins in step; returns the number of trim buffers added.
proc tile_align {trim_delay} {
  set block [ord::get_db_block]
  set tiles [tile_names]
  set latest [tcl::mathfunc::max {*}[lmap name $tiles {get_property [get_pins $name/clk] arrival_max_rise}]]
  set plan {}
  foreach name $tiles {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set count [expr {int(($latest - $arrival) / $trim_delay)}]
    if {$count > 0} { lappend plan [list $name $arrival $count] }
  }
  set added 0
  foreach entry $plan {
    lassign $entry name arrival count
    set inst [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    set inst [$inst getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    trim_add eco_trim_clk [$inst findITerm A] $x $y $count
    $inst setDoNotTouch $kept
    incr added $count
    utl::info FLW 934 [format "%s/clk at %.1f ps against the latest tile pin %.1f ps: %d trim buffers." \
      $name $arrival $latest $count]
  }
  return $added
}
