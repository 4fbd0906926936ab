# The flat check's worst setup paths into u_tile0's west input registers, with the clock paths
# expanded and each stage's load and edge. It loads the design as checks/flat_timing/check.tcl
# does, by evaluating that file's lines up to its path groups.
# Run from the project's root with the check's settings:
# FLOW_HOME=$FLOW_HOME FLAT_TIMING_CORNER=slow FLAT_TIMING_TILE_NETLIST=... FLAT_TIMING_TILE_SPEF=...
#   FLAT_TIMING_TOP_NETLIST=... FLAT_TIMING_TOP_SPEF=... sta -no_splash -threads 2 -exit runs/probes/flat_path.tcl
set file [open checks/flat_timing/check.tcl]
set text [read $file]
close $file
set cut [string first "# PATH GROUPS" $text]
if {$cut < 0} {
  puts "FAIL probe: checks/flat_timing/check.tcl has no PATH GROUPS section"
  exit 1
}
eval [string range $text 0 [expr {$cut - 1}]]
foreach register {west_write_data[13] west_write_data[24]} {
  report_checks -path_delay max -to [get_cells "u_tile0/${register}\$_DFF_P_"] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_checks -path_delay max -through [get_pins u_tile0/west_*] -group_path_count 5 -endpoint_path_count 1 \
  -format end
