# DERATED CHECKS
# write_timing_model sets the SDC's derates aside, so the setup and hold arcs it
# writes take the clock tree and the input paths at nominal delay, and the level
# above derates only the model's delay arcs. Each input's checks are therefore
# measured again with the derates and written over the nominal ones. Input
# delays that name a reference pin can't be unset, so a virtual clock of each
# clock's period launches every input ten periods out, which makes its paths
# the worst ones from each input to that clock. Paths to outputs have no check
# in the model. The model writes paths under a max delay or multicycle exception
# as plain checks, so the caller removes such exceptions from the inputs first.
# The session's constraints stay changed after the call.
proc write_derated_model {nominal lib clock_names} {
  set clocks {}
  set sources {}
  foreach name $clock_names {
    set clock [get_clocks $name]
    set ports [get_property $clock sources]
    if {[llength $ports] != 1} {
      utl::error FLW 996 "Clock $name has [llength $ports] sources, the model's checks need one port."
    }
    lappend clocks $clock
    lappend sources [get_full_name [lindex $ports 0]]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }

  # Launch clocks
  set launches {}
  foreach name $clock_names clock $clocks {
    set period [get_property $clock period]
    set offset [expr {10 * $period}]
    create_clock -name model_inputs_$name -period $period
    set launch [get_clocks model_inputs_$name]
    set_input_delay -max $offset -clock $launch -add_delay $inputs
    set_input_delay -min [expr {-$offset}] -clock $launch -add_delay $inputs
    set_false_path -from $launch -to [all_outputs]
    set_clock_uncertainty 0.0 $clock
    lappend launches $launch
  }
  foreach launch $launches own $clocks {
    foreach clock $clocks {
      if {$clock ne $own} {
        set_false_path -from $launch -to $clock
      }
    }
  }

  # Margins per input, clock port, edge and check
  set margins {}
  set measured 0
  foreach port $inputs {
    foreach clock $clocks source $sources {
      set period [get_property $clock period]
      set offset [expr {10 * $period}]
      foreach edge {rise fall} {
        foreach delay {min max} {
          # One path comes back per group (registers, clock gates, recovery), so
          # the worst is taken over all of them.
          set paths [find_timing_paths -path_delay $delay -${edge}_from $port -to $clock \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            set margin [expr {$delay eq "min" ? -$offset - $slack : $period - $offset - $slack}]
            dict set margins [get_full_name $port] $source $edge $delay $margin
            incr measured
          }
        }
      }
    }
  }

  # The nominal model's checks, each with its measured margin
  set stream [open $nominal]
  set out [open $lib w]
  set pin ""
  set related ""
  set check ""
  set edge ""
  set replaced 0
  set largest 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> type]} {
      set check [dict get {setup max hold min} $type]
    } elseif {[regexp {^\s*timing_type : ((setup|hold)_falling);} $line -> type]} {
      utl::error FLW 997 "$nominal: $type check of $pin, only rising-edge checks are measured."
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head value tail]} {
      if {![dict exists $margins $pin $related $edge $check]} {
        utl::error FLW 993 "No derated margin for the $check check of $pin against $related ($edge)."
      }
      set margin [dict get $margins $pin $related $edge $check]
      set largest [expr {max($largest, abs($margin - $value))}]
      set line [format "%s%.5f%s" $head $margin $tail]
      set edge ""
      incr replaced
    }
    puts $out $line
  }
  close $stream
  close $out
  if {$replaced != $measured} {
    utl::error FLW 994 "$replaced checks in the model against $measured derated margins."
  }
  file delete $nominal
  utl::info FLW 995 [format "%d setup and hold checks derated, the largest by %.1f ps." $replaced $largest]
}
