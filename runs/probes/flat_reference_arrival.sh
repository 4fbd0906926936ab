#!/usr/bin/env bash
# Probe: the clock arrival, read flat, at the reference register that the flat-timing check
# chooses for the port budgets and at the one that sign-off's session of the top chose
# (SIGNOFF_REFERENCE, from build/signoff/mysid/timing/func/SS/effective.sdc). Run from the
# project's root with the check's FLAT_TIMING_* variables set:
#   runs/probes/flat_reference.sh WORK_DIR SIGNOFF_REFERENCE
set -euo pipefail
work=$(mkdir -p "$1" && cd "$1" && pwd)
cat > "$work/probe.tcl" <<TCL
source checks/flat_timing/check.tcl
foreach key [array names ::clock_arrival::chosen] {
  lassign [split \$key ,] clock label
  if {\$clock ne "clk"} continue
  foreach {name pin} [list check \$label sign-off {$2}] {
    set vertex [lindex [[get_pins \$pin] vertices] 0]
    dict for {corner seconds} [dict get [::clock_arrival::at_vertex \$vertex rise 1] clk] {
      puts [format "arrival %-8s %-7s %7.1f ps  %s" \$name \$corner [expr {\$seconds * 1e12}] \$pin]
    }
  }
}
exit
TCL
sta -no_splash -threads 2 "$work/probe.tcl" | tee "$work/probe.log" | grep -E "^(arrival|reference|FIGURE|PASS flat|FAIL)"
