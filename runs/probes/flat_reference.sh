#!/usr/bin/env bash
# Probe: flat timing with the port budgets' reference pin measured over the top's own registers
# only, as sign-off's session of the top does (it leaves the hardened tiles out of the mean).
# It writes a trial copy of constraints/mysid.sdc in which ::clock_arrival::latencies skips
# every clock pin under u_tile*, and runs checks/flat_timing/check.tcl at the slow corner on it.
# Trial only: the project's SDC and check are unchanged. Run from the project's root:
#   runs/probes/flat_reference.sh WORK_DIR
set -euo pipefail
work=$(mkdir -p "$1" && cd "$1" && pwd)
python3 - "$work" <<'PY'
import sys
src = open("constraints/mysid.sdc").read()
line = "source /opt/signoff/sdc.tcl"
assert src.count(line) == 1, "constraints/mysid.sdc no longer sources the budget helper once"
override = line + """
# TRIAL ONLY: the registers' mean over the top's own registers
proc ::clock_arrival::latencies {{skip {}}} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match u_tile* [sta::get_full_name $pin]]} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] { dict set found $clock $pin $corners }
    }
    return $found
}
"""
open(f"{sys.argv[1]}/mysid_trial.sdc", "w").write(src.replace(line, override))
open(f"{sys.argv[1]}/mysid_trial_func.sdc", "w").write(
    "set ::mysid_mode func\nsource [file join [file dirname [file normalize [info script]]] mysid_trial.sdc]\n")
PY
FLAT_TIMING_TILE_NETLIST=build/mac_tile/results/asap7/mac_tile/base/6_final.v \
FLAT_TIMING_TILE_SPEF=build/mac_tile/results/asap7/mac_tile/base/6_final.spef \
FLAT_TIMING_TOP_NETLIST=build/mysid/results/asap7/mysid/eco/6_final.v \
FLAT_TIMING_TOP_SPEF=build/mysid/results/asap7/mysid/eco/6_final.spef \
FLAT_TIMING_CORNER=slow FLAT_TIMING_SDC="$work/mysid_trial_func.sdc" \
  sta -no_splash -threads 2 -exit checks/flat_timing/check.tcl | tee "$work/slow.log"
