#!/usr/bin/env bash
# Probe: compares the results of two build folders stage by stage, byte for byte, and GDS
# record by record apart from the dates in BGNLIB and BGNSTR. Files missing in either folder
# are listed as such. Run from the project's root:
#   runs/probes/compare_builds.sh BUILD_A BUILD_B
set -uo pipefail
files=(
  mac_tile/results/asap7/mac_tile/base/6_final.odb
  mac_tile/final/mac_tile.lef
  mac_tile/final/mac_tile_ss.lib
  mac_tile/final/mac_tile_tt.lib
  mac_tile/final/mac_tile_ff.lib
  mac_tile/final/mac_tile.v
  mysid/results/asap7/mysid/base/1_synth.odb
  mysid/results/asap7/mysid/base/2_floorplan.odb
  mysid/results/asap7/mysid/base/3_place.odb
  mysid/results/asap7/mysid/base/scan_chains.txt
  mysid/results/asap7/mysid/base/4_cts.odb
  mysid/results/asap7/mysid/base/5_1_grt.odb
  mysid/results/asap7/mysid/base/5_route.odb
  mysid/results/asap7/mysid/base/6_final.odb
  mysid/results/asap7/mysid/eco/eco_route.odb
  mysid/results/asap7/mysid/eco/eco_repair.odb
  mysid/results/asap7/mysid/eco/6_final.odb
)
for file in "${files[@]}"; do
  if [[ ! -f $1/$file || ! -f $2/$file ]]; then
    echo "missing  $file"
  elif cmp -s "$1/$file" "$2/$file"; then
    echo "same     $file"
  else
    echo "DIFFERS  $file"
  fi
done
for gds in mac_tile/final/mac_tile.gds mysid/results/asap7/mysid/eco/6_final.gds; do
  if [[ -f $1/$gds && -f $2/$gds ]]; then
    echo "gds      $gds: $(python3 "$(dirname "$0")/gds_same.py" "$1/$gds" "$2/$gds")"
  else
    echo "missing  $gds"
  fi
done
