# Probe: which of the tile row's reserved M6 tracks run free through the top's
# west and east margins, beside the tile row. A track is free when no M6
# shape of any net (signal, supply or pin) lies on it between the die's edge
# and the nearest tile. Run with:
#   openroad -python -no_splash -exit this.py TOP_DATABASE TILE_DATABASE
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "net_geometry"))
from check import layer_shapes, load, reserved_offsets  # noqa: E402

top_db, top = load(sys.argv[1])
tile_db, tile = load(sys.argv[2])
m6 = top_db.getTech().findLayer("M6")
tiles = [inst for inst in top.getInsts() if inst.getMaster().getName() == "mac_tile"]
if not tiles:
    raise SystemExit("MISS no mac_tile instance in the top")
orients = {inst.getOrient() for inst in tiles}
lows = {inst.getBBox().yMin() for inst in tiles}
if orients != {"R0"} or len(lows) != 1:
    raise SystemExit(f"MISS the tiles are not in one unmirrored row ({orients}, {len(lows)} heights)")
row_low = lows.pop()
centres = [row_low + offset for offset in reserved_offsets(tile_db.getChip().getBlock(), tile_db.getTech().findLayer("M6"))]
half = m6.getWidth() // 2
die = top.getDieArea()
west = (die.xMin(), min(inst.getBBox().xMin() for inst in tiles))
east = (max(inst.getBBox().xMax() for inst in tiles), die.xMax())
units = top_db.getTech().getDbUnitsPerMicron()

taken = {}
for owner, (left, bottom, right, top_edge) in layer_shapes(top, m6):
    for side, (low, high) in (("west", west), ("east", east)):
        if right <= low or left >= high:
            continue
        for centre in centres:
            if bottom < centre + half and top_edge > centre - half:
                kind = "supply" if owner.endswith("(supply)") else ("pin" if owner.startswith("pin ") else "signal")
                taken.setdefault(centre, set()).add((side, kind, owner))
by_kind = {}
for centre, owners in taken.items():
    for side, kind, owner in owners:
        by_kind.setdefault(kind, set()).add(centre)
print(f"{len(centres)} reserved M6 tracks; west margin {(west[1] - west[0]) / units:.2f} um, "
      f"east margin {(east[1] - east[0]) / units:.2f} um")
for kind in sorted(by_kind):
    print(f"  {len(by_kind[kind])} tracks carry {kind} shapes in a margin")
signal = sorted(by_kind.get("signal", set()))
for centre in signal[:10]:
    names = sorted(owner for side, kind, owner in taken[centre] if kind == "signal")
    print(f"    signal at y {centre / units:.3f} um: {', '.join(names[:4])}")
print(f"{len(centres) - len(taken)} of {len(centres)} run free from the west edge to the east edge")
