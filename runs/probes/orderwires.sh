#!/usr/bin/env bash
# Probe: does extract_parasitics change the wires of a routed database? The tile's final
# database is checked by the detailed router's own checker as it stands, and again after a
# session that extracts it and writes it back. Usage: orderwires.sh TILE_6_FINAL_ODB WORK_DIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
odb=$(readlink -f "$1")
mkdir -p "$2" && cd "$2"
ODB=$odb RPT=before.rpt openroad -no_splash -exit "$here/orderwires_drc.tcl" > before.log 2>&1 &
ODB=$odb RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules OUT=extracted.odb \
  openroad -no_splash -exit "$here/orderwires_extract_write.tcl" > extract.log 2>&1
ODB=extracted.odb RPT=after.rpt openroad -no_splash -exit "$here/orderwires_drc.tcl" > after.log 2>&1
wait
for report in before.rpt after.rpt; do
  test -s "$report" || { echo "FAIL: $report missing"; exit 1; }
  echo "$report: $(grep -c '^violation type' "$report") markers"
  grep '^violation type' "$report" | sort | uniq -c | sort -rn
done
