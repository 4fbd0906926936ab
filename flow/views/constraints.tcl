source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the tree's mean arrival, as in sign-off, so the clocks are
# propagated while the mode's constraints are read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)

# TIMING MODEL CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc from it, the clock's
# included, so the model's constraints are these without set_driving_cell (as the tile's views).
if {[info exists ::env(VIEWS_MODEL_SDC)]} {
  set written [open $::env(VIEWS_SDC)]
  set model [open $::env(VIEWS_MODEL_SDC) w]
  set dropped 0
  while {[gets $written line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $model $line
  }
  close $written
  close $model
  if {$dropped == 0} {
    utl::error FLW 981 "$::env(VIEWS_SDC) holds no set_driving_cell to leave out of the model's constraints."
  }
  utl::info FLW 982 "$::env(VIEWS_MODEL_SDC): $dropped set_driving_cell lines left out."
}
