import argparse
import importlib.util
import os
import sys

import odb
from openroad import Design, Tech

TILE_MASTER = "mac_tile"
LAYER = "M6"


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


# The routed shapes are read as the net-geometry check reads them
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
spec = importlib.util.spec_from_file_location("net_geometry", os.path.join(ROOT, "checks", "net_geometry", "check.py"))
net_geometry = importlib.util.module_from_spec(spec)
spec.loader.exec_module(net_geometry)
rect_of = net_geometry.rect_of
layer_shapes = net_geometry.layer_shapes


def master_shapes(inst, layer):
    # Obstructions and pins of a placed master, in the top's coordinates
    transform = inst.getTransform()
    boxes = list(inst.getMaster().getObstructions())
    for mterm in inst.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    found = []
    for box in boxes:
        if box.getTechLayer() != layer:
            continue
        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        transform.apply(rect)
        found.append((f"{inst.getName()} ({inst.getMaster().getName()})", rect_of(rect)))
    return found


def reserved_offsets(tile_block, layer):
    # Every third track from the tile's lower die edge, as the tile's flow counts them
    grid = tile_block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsY() != 1:
        fail(f"the tile has no single {LAYER} track pattern")
    first, count, pitch = grid.getGridPatternY(0)
    die = tile_block.getDieArea()
    if not die.yMin() <= first < die.yMin() + pitch:
        fail(f"the tile's first {LAYER} track is not within a pitch of its lower edge")
    return [first - die.yMin() + index * pitch for index in range(0, count, 3)]


def in_band(rect, centres, reach):
    # The first reserved centre whose band (centre +- reach) the rectangle enters, or None
    for centre in centres:
        if rect[1] < centre + reach and rect[3] > centre - reach:
            return centre
    return None


def read_lef(path):
    # Pins by name as (layer, rect) and the obstructions of one layer, in database units
    pins = {}
    obstructions = []
    size = None
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN" and section is None:
            pin = words[1]
            section = "pin"
            pins[pin] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == "pin":
                pins[pin].append((layer, rect))
            elif layer == LAYER:
                obstructions.append(rect)
    return size, pins, obstructions


def blocked_tracks(obstructions, centres, reach, left, right):
    return [centre for centre in centres
            if any(rect[0] < right and rect[2] > left and rect[1] < centre + reach and rect[3] > centre - reach
                   for rect in obstructions)]


def carve(rect, bands, left, right):
    # The rectangle without the bands over the row's x range
    x1, y1, x2, y2 = rect
    pieces = []
    if x1 < left:
        pieces.append((x1, y1, min(x2, left), y2))
    if x2 > right:
        pieces.append((max(x1, right), y1, x2, y2))
    low, high = max(x1, left), min(x2, right)
    if low < high:
        bottom = y1
        for band_low, band_high in bands:
            if band_high <= bottom or band_low >= y2:
                continue
            if band_low > bottom:
                pieces.append((low, bottom, high, band_low))
            bottom = max(bottom, band_high)
        if bottom < y2:
            pieces.append((low, bottom, high, y2))
    return pieces


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def write_carved(raw, path, bands, left, right):
    # The raw abstract with the bands cut out of the layer's obstructions
    out = open(path, "w")
    section = None
    layer = None
    pieces = 0
    for line in open(raw):
        words = line.split()
        if words and words[0] == "OBS":
            section = "obs"
        elif words and words[0] == "END" and len(words) == 1:
            section = None
        elif words and words[0] == "LAYER":
            layer = words[1]
        if section == "obs" and layer == LAYER and words and words[0] == "RECT":
            indent = line[:len(line) - len(line.lstrip())]
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            for piece in carve(rect, bands, left, right):
                out.write(f"{indent}RECT  {' '.join(microns(value) for value in piece)} ;\n")
                pieces += 1
            continue
        out.write(line)
    out.close()
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--raw", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    for path in (args.odb, args.tile_odb):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # RESERVED TRACKS
    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, args.tile_odb)
    tile_block = tile_db.getChip().getBlock()
    tile_layer = tile_db.getTech().findLayer(LAYER)
    offsets = reserved_offsets(tile_block, tile_layer)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer(LAYER)
    half_width = layer.getWidth() // 2
    # An open track takes a minimum-width wire and its spacing on either side
    reach = half_width + layer.getSpacing()

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    if not tiles:
        fail(f"{args.odb} has no instance of {TILE_MASTER}")
    rows = set()
    for inst in tiles:
        box = inst.getBBox()
        flipped = inst.getOrient() in ("MX", "R180")
        rows.add(tuple(sorted(box.yMax() - offset if flipped else box.yMin() + offset for offset in offsets)))
    if len(rows) != 1:
        fail(f"the {len(tiles)} tiles do not share their {LAYER} tracks, so no track runs along one row")
    centres = list(rows.pop())
    left = min(inst.getBBox().xMin() for inst in tiles)
    right = max(inst.getBBox().xMax() for inst in tiles)
    bands = [(centre - reach, centre + reach) for centre in centres]
    print(f"tile row: {len(tiles)} tiles from x {left / units:.3f} to {right / units:.3f} um, "
          f"{len(centres)} reserved {LAYER} tracks, each kept open {2 * reach / units:.3f} um wide")

    # NOTHING ON A RESERVED TRACK
    # The bands are cut out of the abstract's obstructions below, so every shape that the
    # abstract stands for must keep out of them: the top's own, every other macro's and the
    # tile's, read from the tile's routed database rather than its abstract.
    intrusions = []
    for owner, rect in layer_shapes(block, layer):
        if rect[0] < right and rect[2] > left and in_band(rect, centres, reach) is not None:
            intrusions.append((owner, rect))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() != TILE_MASTER:
            for owner, rect in master_shapes(inst, layer):
                if rect[0] < right and rect[2] > left and in_band(rect, centres, reach) is not None:
                    intrusions.append((owner, rect))
    tile_die = tile_block.getDieArea()
    tile_centres = [tile_die.yMin() + offset for offset in offsets]
    for owner, rect in layer_shapes(tile_block, tile_layer):
        if in_band(rect, tile_centres, reach) is not None:
            intrusions.append((f"{TILE_MASTER}: {owner}", rect))

    # Only the reserved tracks' own blockages are left out. Any other obstruction in a band
    # counts as a shape.
    reserved = set(centres)
    removed = 0
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        rect = rect_of(box)
        centre = (rect[1] + rect[3]) // 2
        if centre in reserved and rect[3] - rect[1] == 2 * half_width and left <= rect[0] and rect[2] <= right:
            odb.dbObstruction.destroy(obstruction)
            removed += 1
        elif rect[0] < right and rect[2] > left and in_band(rect, centres, reach) is not None:
            intrusions.append(("routing obstruction", rect))
    for owner, rect in intrusions[:12]:
        print(f"     {owner} at ({', '.join(f'{value / units:.3f}' for value in rect)}) um")
    if intrusions:
        fail(f"{len(intrusions)} {LAYER} shapes lie within a reserved track's band")
    print(f"no {LAYER} shape of the top, its macros or {TILE_MASTER} within a band; "
          f"{removed} reserved-track blockages left out of the abstract")

    # ABSTRACT
    design.evalTclString(f"write_abstract_lef {{{args.raw}}}")
    _, _, raw_obstructions = read_lef(args.raw)
    raw_blocked = blocked_tracks(raw_obstructions, centres, reach, left, right)
    print(f"write_abstract_lef: {len(raw_blocked)} of {len(centres)} reserved tracks blocked over the row "
          f"({len(raw_obstructions)} {LAYER} obstructions)")

    pieces = write_carved(args.raw, args.lef + ".tmp", bands, left, right)

    # CHECK
    size, pins, obstructions = read_lef(args.lef + ".tmp")
    die = block.getDieArea()
    if (die.xMin(), die.yMin()) != (0, 0) or size != (die.dx(), die.dy()):
        fail(f"the abstract's size {size} is not the die's {rect_of(die)}")
    blocked = blocked_tracks(obstructions, centres, reach, left, right)
    if blocked:
        fail(f"{len(blocked)} reserved tracks still blocked, the first at y {blocked[0] / units:.3f} um")
    placed = {}
    for bterm in block.getBTerms():
        placed[bterm.getName()] = sorted((box.getTechLayer().getName(), rect_of(box))
                                         for bpin in bterm.getBPins() for box in bpin.getBoxes())
    moved = [name for name in placed if sorted(pins.get(name, [])) != placed[name]]
    extra = [name for name in pins if name not in placed]
    if moved or extra:
        fail(f"{len(moved)} pins differ from the database ({', '.join(moved[:5])}), "
             f"{len(extra)} are not in it ({', '.join(extra[:5])})")
    os.replace(args.lef + ".tmp", args.lef)
    print(f"{args.lef}: {len(centres)} of {len(centres)} reserved tracks open over the row "
          f"({pieces} {LAYER} obstructions); {len(pins)} pins, each as placed in the database")
    print("PASS abstract")


if __name__ == "__main__":
    main()
