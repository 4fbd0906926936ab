# One view a session: the LEF, or the Liberty of the single corner loaded.
# With several corners loaded, the fast view gets the slow clock-to-output.
set views $::env(TILE_VIEWS_DIR)
file mkdir $views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common derated_checks.tcl]
read_db $::env(RESULTS_DIR)/$::env(TILE_VIEW_ODB)

if {$::env(TILE_VIEW) eq "lef"} {
  # The free M6 tracks must show open to the top, so their blockages go
  # before the abstract is written (the database keeps them).
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # M6 IN DETAIL
  # The merged abstract covers M6 with one block over the array, free tracks
  # included. Its M6 obstructions are replaced by the shapes themselves, taken
  # from an abstract without bloat, which is too large to hand off whole
  # (every M1 to M5 shape of the tile).
  set merged $::env(OBJECTS_DIR)/mac_tile_merged.lef
  set detailed $::env(OBJECTS_DIR)/mac_tile_detailed.lef
  write_abstract_lef $merged
  write_abstract_lef -bloat_factor 0 $detailed

  set shapes {}
  set section ""
  set layer ""
  set stream [open $detailed]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} {
      set section $word
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section eq "OBS" && $layer eq "M6" && [regexp {^\s*RECT } $line]} {
      lappend shapes $line
    }
  }
  close $stream
  if {![llength $shapes]} {
    utl::error FLW 990 "$detailed has no M6 obstruction."
  }

  set stream [open $merged]
  set lef [open $views/mac_tile.lef w]
  set section ""
  set layer ""
  set dropped 0
  set placed 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} {
      set section $word
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "OBS" && $layer eq "M6"} {
        puts $lef $line
        puts $lef [join $shapes \n]
        set placed [llength $shapes]
        continue
      }
    } elseif {$section eq "OBS" && $layer eq "M6" && [regexp {^\s*RECT } $line]} {
      incr dropped
      continue
    }
    puts $lef $line
  }
  close $stream
  close $lef
  if {!$placed} {
    utl::error FLW 991 "$merged has no M6 obstruction to replace."
  }
  file delete $merged $detailed
  utl::info FLW 992 "mac_tile.lef: $placed M6 obstructions in place of $dropped merged ones."
} else {
  # write_timing_model counts the clock port's driver into every arc, so the
  # views come from the constraints without drivers.
  set ::clock_tree_built 1
  set ::mac_tile_views 1
  read_sdc $::env(TILE_SDC)
  # Early views, from the database after the tree, take placement estimates.
  if {$::env(TILE_VIEW_ODB) eq "6_final.odb"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  set nominal $::env(OBJECTS_DIR)/mac_tile_$::env(TILE_LIB_SUFFIX)_nominal.lib
  write_timing_model -scene $::env(CORNERS) $nominal

  # DERATED CHECKS
  # The top derates the model's delay arcs but not its checks, which at FF
  # left hold into the tile 10 ps better than flat timing.
  write_derated_model $nominal $views/mac_tile_$::env(TILE_LIB_SUFFIX).lib clk
}
