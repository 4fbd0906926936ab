# Probe: hold cells (HB*) and buffers between each stream input port and its first logic
# cell, on a top database. Run with: openroad -python -no_splash -exit this.py DATABASE
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
ports = held = 0
cells = {}
for bterm in block.getBTerms():
    if not bterm.getName().startswith("s_axis_") or bterm.getIoType() != "INPUT":
        continue
    ports += 1
    names = []
    nets = [bterm.getNet()]
    while nets:
        following = []
        for net in nets:
            for sink in net.getITerms():
                if not sink.isInputSignal():
                    continue
                inst = sink.getInst()
                master = inst.getMaster().getName()
                if not master.startswith(("BUF", "HB")):
                    continue
                if master.startswith("HB"):
                    names.append(inst.getName())
                following.append(inst.findITerm("Y").getNet())
        nets = following
    if names:
        held += 1
    for name in names:
        cells[name] = bterm.getName()
print(f"{ports} stream inputs, {held} with hold cells, {len(cells)} hold cells")
for name, port in sorted(cells.items(), key=lambda item: item[1]):
    print(f"  {port}: {name}")
