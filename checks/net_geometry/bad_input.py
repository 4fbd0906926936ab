import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check.py")


def run_check(tile, lef, top):
    command = ["openroad", "-python", "-no_splash", "-threads", "2", "-exit", CHECK, "--tile-odb", tile, "--tile-lef", lef]
    command += ["--top-odb", top] if top else ["--tile-only"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    figure = re.search(r"^FIGURE net_geometry (\d+) problems$", output, re.MULTILINE)
    return result.returncode, int(figure.group(1)) if figure else None, output


def add_wire(block, net, layer, points):
    # The new wire goes onto a temporary net and is then appended to the real one
    carrier = odb.dbNet_create(block, "bad_input_carrier")
    wire = odb.dbWire_create(carrier)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()
    if net.getWire() is None:
        odb.dbWire_create(net)
    net.getWire().append(wire)
    odb.dbNet_destroy(carrier)


def reserved_y(block, layer, near):
    first, count, pitch = block.findTrackGrid(layer).getGridPatternY(0)
    index = round((near - first) / pitch / 3) * 3
    return first + index * pitch


def busiest_signal_net(block):
    nets = [net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITerms()]
    return max(nets, key=lambda net: len(net.getITerms()))


# BAD INPUTS
def tile_wire_on_reserved_track(db, block, tile_block):
    m6 = db.getTech().findLayer("M6")
    die = block.getDieArea()
    y = reserved_y(block, m6, (die.yMin() + die.yMax()) // 2)
    centre = (die.xMin() + die.xMax()) // 2
    net = busiest_signal_net(block)
    add_wire(block, net, m6, [(centre - 2000, y), (centre + 2000, y)])
    return f"an M6 wire of {net.getName()} on the tile's reserved track at y {y / 1000:.3f} um"


def tiles_of(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "mac_tile"),
                  key=lambda inst: inst.getBBox().xMin())


def top_wire_over_tile(db, block, tile_block):
    m6 = db.getTech().findLayer("M6")
    tile = tiles_of(block)[3]
    box = tile.getBBox()
    first, _, pitch = tile_block.findTrackGrid(tile_block.getTech().findLayer("M6")).getGridPatternY(0)
    y = box.yMin() + first - tile_block.getDieArea().yMin() + 3 * pitch * 40
    net = busiest_signal_net(block)
    add_wire(block, net, m6, [(box.xMin() + 5000, y), (box.xMin() + 9000, y)])
    return f"an M6 wire of {net.getName()} over {tile.getName()} at y {y / 1000:.3f} um"


def shifted_tile(db, block, tile_block):
    tile = tiles_of(block)[4]
    x, y = tile.getLocation()
    status = tile.getPlacementStatus()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x, y + db.getTech().findLayer("M4").getPitch())
    tile.setPlacementStatus(status)
    return f"{tile.getName()} one M4 track higher, so its west and east pins face no pin"


def detour(db, block, tile_block):
    left, right = tiles_of(block)[1:3]
    for iterm in left.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName().startswith("east_") and net is not None and net.getWire() is not None:
            box = iterm.getBBox()
            x, y = box.xMax(), box.yCenter()
            m4 = db.getTech().findLayer("M4")
            add_wire(block, net, m4, [(x, y), (x + 4000, y)])
            return f"{net.getName()} with 4 um more wire in its channel"
    raise SystemExit("MISS no routed net leaves the east side of the second tile")


def caught(title, failing_title, problems, result):
    code, found, output = result
    failures = [line for line in output.splitlines() if line.startswith("FAIL") and failing_title in line]
    good = code != 0 and found is not None and found > problems and failures
    print(f"{'ok  ' if good else 'MISS'} {title}: check exited {code}, {found} problems")
    for line in [line for line in output.splitlines() if line.startswith(("FAIL", "     "))][:4]:
        print(f"       {line}")
    return bool(good)


def microns(value):
    return f"{value / 1000:.3f}"


def lef_m6_rects(lines):
    # (line index, section, rectangle in database units) of every M6 rectangle
    found = []
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            section = words[0]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "M6" and section is not None:
            found.append((index, section, tuple(round(float(value) * 1000) for value in words[1:5])))
    return found


def lef_obstruction_on_track(lines, tile_block):
    m6 = tile_block.getTech().findLayer("M6")
    die = tile_block.getDieArea()
    y = reserved_y(tile_block, m6, (die.yMin() + die.yMax()) // 2) - die.yMin()
    x = die.dx() // 2
    half = m6.getWidth() // 2
    rect = (x - 1000, y - half, x + 1000, y + half)
    start = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
    lines[start + 1:start + 1] = ["    LAYER M6 ;\n", f"     RECT  {' '.join(microns(value) for value in rect)} ;\n"]
    return f"an M6 obstruction 2 um long over the abstract's reserved track at y {microns(y)} um"


def lef_obstruction_removed(lines, tile_block):
    rects = lef_m6_rects(lines)
    pins = [rect for _, section, rect in rects if section == "PIN"]
    for index, section, rect in rects:
        if section == "OBS" and not any(pin[0] < rect[2] and pin[2] > rect[0] and pin[1] < rect[3] and pin[3] > rect[1]
                                        for pin in pins):
            del lines[index]
            return f"the abstract without its M6 obstruction at ({', '.join(microns(value) for value in rect)}) um"
    raise SystemExit("MISS the abstract has no M6 obstruction apart from its pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top-odb")
    parser.add_argument("--work", help="folder for the altered databases and abstracts")
    args = parser.parse_args()

    cases = [("tile", tile_wire_on_reserved_track, "reserved M6 tracks")]
    if args.top_odb:
        cases += [("top", top_wire_over_tile, "reserved M6 tracks over"),
                  ("top", shifted_tile, "face on one layer and track"),
                  ("top", detour, "face on one layer and track")]
    else:
        print("note: no top database given, so faults go only into the tile's database and abstract")

    lef_cases = [(lef_obstruction_on_track, "reserved M6 tracks open"),
                 (lef_obstruction_removed, "under an obstruction or pin")]

    code, problems, output = run_check(args.tile_odb, args.tile_lef, args.top_odb)
    print(f"unchanged input: check exited {code}, {problems} problems")
    if problems is None:
        print(output)
        sys.exit("MISS the check gave no figure on the unchanged input")

    if args.work:
        os.makedirs(args.work, exist_ok=True)
    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, args.tile_odb)
    tile_block = tile_db.getChip().getBlock()
    missed = 0
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        for level, change, failing_title in cases:
            source = args.tile_odb if level == "tile" else args.top_odb
            db = odb.dbDatabase.create()
            odb.read_db(db, source)
            title = change(db, db.getChip().getBlock(), tile_block)
            path = os.path.join(folder, f"{change.__name__}.odb")
            odb.write_db(db, path)
            tile, top = (path, args.top_odb) if level == "tile" else (args.tile_odb, path)
            missed += not caught(title, failing_title, problems, run_check(tile, args.tile_lef, top))

        lines = open(args.tile_lef).readlines()
        for change, failing_title in lef_cases:
            altered = list(lines)
            title = change(altered, tile_block)
            path = os.path.join(folder, f"{change.__name__}.lef")
            open(path, "w").writelines(altered)
            missed += not caught(title, failing_title, problems, run_check(args.tile_odb, path, args.top_odb))
    sys.exit(1 if missed else 0)


main()
