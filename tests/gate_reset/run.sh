#!/usr/bin/env bash
# Runs the top's bench with the routed tile netlist in all eight tiles, from random starts.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${NETLIST:-$root/build/mac_tile/results/asap7/mac_tile/base/6_final.v}
work=${1:-$root/build/gate_reset}
seeds=${SEEDS:-1 2 3}
jobs=${JOBS:-3}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
[ -f "$netlist" ] || { echo "no tile netlist at $netlist"; echo "GATE RESET FAIL"; exit 1; }

# FLAT TILE
# Cell functions come from the typical Liberty of each threshold in use. The
# clock gate keeps the bench's model, which opens its latch on the low phase.
yosys -q -l "$work/flatten.log" -p "
  read_verilog -sv -lib $root/tb/unit/ICGx1_ASAP7_75t_R.sv
  $(for lib in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib.gz \
               "$libs"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func $lib"
    done)
  read_verilog $netlist
  hierarchy -top mac_tile
  flatten
  opt_clean
  write_verilog -noattr $work/mac_tile_flat.v
" || { echo "GATE RESET FAIL"; exit 1; }

# BENCH
# Every RTL file of the top but the tile's own, which the netlist replaces
tile_files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$root/designs/mac_tile.json'))['files'] if not f.endswith('_pkg.sv')))")
sources=()
for file in $(python3 -c "import json; d = json.load(open('$root/design.json')); print(' '.join(d['files'] + d['bench']['files']))"); do
  case " $tile_files " in
    *" $file "*) ;;
    *) sources+=("$root/$file") ;;
  esac
done

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique -j "$jobs" \
  --top-module mysid_tb --Mdir "$work/obj" -o bench -I"$root/tb" -I"$root/rtl" \
  "$root/tb/unit/ICGx1_ASAP7_75t_R.sv" "$root/tb/unit/fakeram_256x128.sv" "$root/tb/unit/fakeram_256x64.sv" \
  "$work/mac_tile_flat.v" "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "GATE RESET FAIL"; exit 1; }

# RUNS
# Each random start with each order of resets, then all ones
runs=()
for seed in $seeds; do
  for resets in alone together; do
    runs+=("$resets.seed$seed|+test=random_start +resets=$resets +verilator+rand+reset+2 +verilator+seed+$seed")
  done
done
runs+=("alone.ones|+test=random_start +resets=alone +verilator+rand+reset+1")
runs+=("min_reset.seed${seeds%% *}|+test=min_reset +verilator+rand+reset+2 +verilator+seed+${seeds%% *}")

cd "$root"
for run in "${runs[@]}"; do
  name=${run%%|*}
  args=${run#*|}
  ( "$work/obj/bench" $args +period_ns=0.943 > "$work/$name.log" 2>&1 || true ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
done
wait

failed=0
for run in "${runs[@]}"; do
  name=${run%%|*}
  if [ "$(grep -v '^- ' "$work/$name.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/$name.log"; then
    echo "pass $name: $(grep -m1 'start state' "$work/$name.log"), $(grep -o 'walltime [0-9.]* s' "$work/$name.log")"
  else
    echo "FAIL $name: $(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' "$work/$name.log" || tail -1 "$work/$name.log")"
    failed=1
  fi
done
[ $failed = 0 ] && echo "GATE RESET PASS" || { echo "GATE RESET FAIL"; exit 1; }
