import argparse
import bisect
import os
import re
import sys

import odb

ROUTE_ALLOWANCE_UM = 2.0
SHOWN = 12


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL net_geometry: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"FAIL net_geometry: {path} holds no design")
    block = db.getChip().getBlock()
    if not any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL"):
        raise SystemExit(f"FAIL net_geometry: {path} has no routed signal net")
    return db, block


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_boxes(via, x, y, layer):
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() == layer]


def layer_shapes(block, layer):
    # Signal wires, supply wires and pins on one layer, each with its owner
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        x, y = item.getViaXY()
                        found += [(net.getName(), box) for box in via_boxes(via, x, y, layer)]
                    elif item.getTechLayer() == layer:
                        found.append((net.getName(), rect_of(item)))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    found += [(f"{net.getName()} (supply)", rect) for rect in via_boxes(via, x, y, layer)]
                elif box.getTechLayer() == layer:
                    found.append((f"{net.getName()} (supply)", rect_of(box)))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    found.append((f"pin {bterm.getName()}", rect_of(box)))
    return found


def reserved_offsets(tile_block, layer):
    # Offsets of the reserved tracks from the tile's lower die edge: every
    # third track, starting with the first
    grid = tile_block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsY() != 1:
        raise SystemExit(f"FAIL net_geometry: the tile has no single {layer.getName()} track pattern")
    first, count, pitch = grid.getGridPatternY(0)
    die = tile_block.getDieArea()
    if not die.yMin() <= first < die.yMin() + pitch:
        raise SystemExit(f"FAIL net_geometry: the tile's first {layer.getName()} track is not within a pitch of its lower edge")
    return [first - die.yMin() + index * pitch for index in range(0, count, 3)]


def intrusions(shapes, tiles, units):
    # Each tile is (owner, x_low, x_high, sorted track centres, half width)
    problems = []
    for owner, (left, bottom, right, top) in shapes:
        for tile, x_low, x_high, centres, half_width in tiles:
            if left >= x_high or right <= x_low:
                continue
            index = bisect.bisect_right(centres, bottom - half_width)
            if index < len(centres) and centres[index] < top + half_width:
                problems.append(f"{owner} at ({left / units:.3f}, {bottom / units:.3f}) to ({right / units:.3f}, "
                                f"{top / units:.3f}) um lies on a reserved track of {tile} at y {centres[index] / units:.3f} um")
    return problems


def uncovered(rect, covers):
    # The parts of a rectangle that no cover reaches
    pieces = [rect]
    for cover in covers:
        remaining = []
        for left, bottom, right, top in pieces:
            if cover[0] >= right or cover[2] <= left or cover[1] >= top or cover[3] <= bottom:
                remaining.append((left, bottom, right, top))
                continue
            if bottom < cover[1]:
                remaining.append((left, bottom, right, cover[1]))
            if top > cover[3]:
                remaining.append((left, cover[3], right, top))
            low, high = max(bottom, cover[1]), min(top, cover[3])
            if left < cover[0]:
                remaining.append((left, low, cover[0], high))
            if right > cover[2]:
                remaining.append((cover[2], low, right, high))
        pieces = remaining
        if not pieces:
            break
    return pieces


def tile_tracks(offsets, half_width, box, flipped, owner):
    centres = sorted(box.yMax() - offset if flipped else box.yMin() + offset for offset in offsets)
    return (owner, box.xMin(), box.xMax(), centres, half_width)


def mate_of(name):
    match = re.match(r"east_([a-z]+)_(in|out)(.*)$", name)
    if not match:
        return None
    side = {"in": "out", "out": "in"}[match.group(2)]
    return f"west_{match.group(1)}_{side}{match.group(3)}"


def pin_shape(iterm):
    boxes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]
    if len(boxes) != 1:
        return None
    return boxes[0].getTechLayer(), iterm.getBBox()


def report(title, problems):
    print(f"{'FAIL' if problems else 'PASS'} {title}")
    for problem in problems[:SHOWN]:
        print(f"     {problem}")
    if len(problems) > SHOWN:
        print(f"     ... and {len(problems) - SHOWN} more")
    return len(problems)


def check_tile(path, lef):
    db, block = load(path)
    units = block.getDbUnitsPerMicron()
    m6 = db.getTech().findLayer("M6")
    offsets = reserved_offsets(block, m6)
    die = block.getDieArea()
    tracks = tile_tracks(offsets, m6.getWidth() // 2, die, False, block.getName())
    shapes = layer_shapes(block, m6)
    problems = intrusions(shapes, [tracks], units)
    title = f"{block.getName()}: no wire on its {len(offsets)} reserved M6 tracks ({len(shapes)} M6 shapes, {path})"
    failures = report(title, problems)
    failures += check_abstract(db, block, lef, offsets, shapes)
    return failures, offsets


def check_abstract(db, block, path, offsets, shapes):
    # The tile's LEF as the SoC reads it: each reserved track open over the
    # whole tile, and each of the tile's own M6 shapes under an obstruction or pin
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL net_geometry: {path} is missing")
    library = odb.read_lef(db, path)
    master = library.findMaster(block.getName()) if library is not None else None
    if master is None:
        raise SystemExit(f"FAIL net_geometry: {path} holds no macro {block.getName()}")
    die = block.getDieArea()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        raise SystemExit(f"FAIL net_geometry: {path} gives {block.getName()} another size than its database")
    units = block.getDbUnitsPerMicron()
    m6 = db.getTech().findLayer("M6")
    half_width = m6.getWidth() // 2
    obstructions = [rect_of(box) for box in master.getObstructions() if box.getTechLayer() == m6]
    pins = [rect_of(box) for mterm in master.getMTerms() for mpin in mterm.getMPins()
            for box in mpin.getGeometry() if box.getTechLayer() == m6]
    failures = 0

    # RESERVED TRACKS IN THE ABSTRACT
    # The abstract's origin is the die's lower left corner
    problems = []
    for offset in offsets:
        for kind, rects in (("obstruction", obstructions), ("pin", pins)):
            blocking = [rect for rect in rects if rect[0] < die.dx() and rect[2] > 0
                        and rect[1] < offset + half_width and rect[3] > offset - half_width]
            if blocking:
                left, bottom, right, top = blocking[0]
                problems.append(f"track at y {offset / units:.3f} um under the {kind} ({left / units:.3f}, "
                                f"{bottom / units:.3f}) to ({right / units:.3f}, {top / units:.3f}) um")
                break
    failures += report(f"{block.getName()} abstract: {len(offsets) - len(problems)} of its {len(offsets)} reserved M6 tracks "
                       f"open ({len(obstructions)} M6 obstructions, {path})", problems)

    # TILE SHAPES UNDER THE ABSTRACT
    covers = sorted(obstructions + pins, key=lambda rect: rect[1])
    bottoms = [rect[1] for rect in covers]
    tallest = max((rect[3] - rect[1] for rect in covers), default=0)
    problems = []
    for owner, rect in shapes:
        first = bisect.bisect_left(bottoms, rect[1] - tallest)
        last = bisect.bisect_left(bottoms, rect[3])
        if uncovered(rect, [cover for cover in covers[first:last] if cover[3] > rect[1]]):
            problems.append(f"{owner} at ({rect[0] / units:.3f}, {rect[1] / units:.3f}) to ({rect[2] / units:.3f}, "
                            f"{rect[3] / units:.3f}) um is under no M6 obstruction or pin of the abstract")
    failures += report(f"{block.getName()} abstract: each of the tile's {len(shapes)} M6 shapes under an obstruction or pin",
                       problems)
    return failures


def check_top(path, master_name, offsets):
    db, block = load(path)
    units = block.getDbUnitsPerMicron()
    m6 = db.getTech().findLayer("M6")
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: inst.getBBox().xMin())
    if len(tiles) < 2:
        raise SystemExit(f"FAIL net_geometry: {path} has {len(tiles)} instances of {master_name}")
    failures = 0

    # RESERVED TRACKS OVER THE TILES
    tracks = [tile_tracks(offsets, m6.getWidth() // 2, inst.getBBox(), inst.getOrient() in ("MX", "R180"), inst.getName())
              for inst in tiles]
    shapes = layer_shapes(block, m6)
    problems = intrusions(shapes, tracks, units)
    failures += report(f"{block.getName()}: no wire on the {len(offsets)} reserved M6 tracks over each of {len(tiles)} tiles "
                       f"({len(shapes)} M6 shapes)", problems)

    # NETS BETWEEN NEIGHBOURING TILES
    problems = []
    nets = 0
    longest = None
    for left, right in zip(tiles, tiles[1:]):
        left_box, right_box = left.getBBox(), right.getBBox()
        if right_box.yMin() >= left_box.yMax() or right_box.yMax() <= left_box.yMin():
            problems.append(f"{left.getName()} and {right.getName()} are neighbours in x but do not overlap in y")
            continue
        channel = right_box.xMin() - left_box.xMax()
        limit = channel + ROUTE_ALLOWANCE_UM * units
        pair = f"{left.getName()} and {right.getName()}"
        for iterm in left.getITerms():
            name = iterm.getMTerm().getName()
            mate = mate_of(name)
            if mate is None:
                continue
            facing = right.findITerm(mate)
            if facing is None:
                problems.append(f"{right.getName()} has no pin {mate} for {left.getName()}/{name}")
                continue
            nets += 1
            own, other = pin_shape(iterm), pin_shape(facing)
            if own is None or other is None:
                problems.append(f"{pair}: {name} or {mate} has no single pin shape")
                continue
            if own[0] != other[0]:
                problems.append(f"{pair}: {name} on {own[0].getName()}, {mate} on {other[0].getName()}")
            own_y, other_y = own[1].yCenter(), other[1].yCenter()
            if own_y != other_y:
                problems.append(f"{pair}: {name} at y {own_y / units:.3f} um, {mate} at {other_y / units:.3f} um")
            grid = block.findTrackGrid(own[0])
            if grid is not None and own_y not in grid.getGridY():
                problems.append(f"{pair}: {name} at y {own_y / units:.3f} um is off the top's {own[0].getName()} tracks")
            net = iterm.getNet()
            if net is None or net != facing.getNet():
                problems.append(f"{pair}: {name} and {mate} are not on one net")
                continue
            others = [term.getInst().getName() + "/" + term.getMTerm().getName() for term in net.getITerms()
                      if term not in (iterm, facing)]
            others += [term.getName() for term in net.getBTerms()]
            if others:
                problems.append(f"{net.getName()} joins {pair} and also {', '.join(others[:3])}")
            wire = net.getWire()
            if wire is None:
                problems.append(f"{net.getName()} between {pair} is not routed")
                continue
            length = wire.getLength()
            if longest is None or length - limit > longest[0] - longest[1]:
                longest = (length, limit, net.getName())
            if length > limit:
                problems.append(f"{net.getName()} between {pair} is routed over {length / units:.3f} um, "
                                f"channel {channel / units:.3f} um")
    if nets == 0:
        problems.append("no facing pins between neighbouring tiles")
    if longest is not None:
        print(f"longest tile-to-tile net {longest[2]}: {longest[0] / units:.3f} um against {longest[1] / units:.3f} um")
    failures += report(f"{block.getName()}: {nets} tile-to-tile nets face on one layer and track, each straight across its channel",
                       problems)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True, help="the tile's routed database")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, written from that database")
    parser.add_argument("--top-odb", help="the top's routed database")
    parser.add_argument("--tile-only", action="store_true", help="judge the tile alone, before the top exists")
    parser.add_argument("--tile-master", default="mac_tile")
    args = parser.parse_args()
    if not args.top_odb and not args.tile_only:
        raise SystemExit("FAIL net_geometry: no top database given (--top-odb), and --tile-only not set")

    failures, offsets = check_tile(args.tile_odb, args.tile_lef)
    if args.top_odb:
        failures += check_top(args.top_odb, args.tile_master, offsets)
    else:
        print("note: the top was not judged (--tile-only)")

    print(f"FIGURE net_geometry {failures} problems")
    print("FAIL net_geometry" if failures else "PASS net_geometry")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
