import argparse
import concurrent.futures
import importlib.util
import os
import re
import statistics
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
spec = importlib.util.spec_from_file_location("clock_skew", os.path.join(ROOT, "checks", "clock_skew", "check.py"))
clock_skew = importlib.util.module_from_spec(spec)
spec.loader.exec_module(clock_skew)

# Ports whose paths are not port budgets of clk in function
OFF_PORTS = "clk ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_* scan_en test_mode scan_in* scan_out*"


def unit(name):
    parts = name.split("/")[:-1]
    if re.fullmatch(r"u_tile\d+", parts[0]) and len(parts) > 1:
        return parts[0]
    if parts[0] in ("u_feeder", "u_collector") and len(parts) > 2 and parts[1].startswith("u_slice"):
        return parts[0] + "/slices"
    if parts[0] == "u_output" and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def corner_view(corner, args):
    libraries, folder = clock_skew.flow_libraries(corner)
    libraries += [os.path.join(folder, f"{name}.lib") for name in args.sram]
    view = argparse.Namespace(tile_netlist=args.tile_netlist, tile_spef=args.tile_spef, top_netlist=args.top_netlist,
                              top_spef=getattr(args, f"spef_{corner}"), top_sdc=args.top_sdc, tiles=8)
    extra = {"CLOCK_SKEW_PORTS": " ".join(OFF_PORTS.split())}
    registers, pins, problems, port_registers = clock_skew.arrivals(
        f"{corner} tree", libraries, view, [f"{name}:clk" for name in args.sram], extra)
    return registers, pins, problems, port_registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--top-sdc", default="constraints/mysid_func.sdc")
    parser.add_argument("--sram", nargs="*", default=["fakeram_256x128", "fakeram_256x64"])
    parser.add_argument("--port-limit", type=float, default=30.0)
    parser.add_argument("--spread-limit", type=float, default=80.0)
    parser.add_argument("--dump", help="write every register's arrival at each corner to this file")
    args = parser.parse_args()
    for name in ("tile_netlist", "tile_spef", "top_netlist", "spef_slow", "spef_fast", "top_sdc"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    failures = []
    rows = {}
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        views = dict(zip(("slow", "fast"), pool.map(lambda corner: corner_view(corner, args), ("slow", "fast"))))
    if args.dump:
        with open(args.dump, "w") as dump:
            for corner in ("slow", "fast"):
                for name, time in sorted(views[corner][0].items()):
                    dump.write(f"{corner} {name} {time:.1f}\n")
                for name, (master, time) in sorted(views[corner][1].items()):
                    dump.write(f"{corner} {name} {time:.1f} ({master})\n")
    for corner in ("slow", "fast"):
        registers, pins, problems, port_registers = views[corner]
        failures += problems
        top = [time for name, time in registers.items() if not unit(name).startswith("u_tile")]
        mean = statistics.fmean(top)
        groups = {}
        for name, time in registers.items():
            groups.setdefault(unit(name), []).append(time)
        for key, times in groups.items():
            rows.setdefault(key, {})[corner] = (len(times), min(times), statistics.fmean(times), max(times))
        srams = [time for master, time in pins.values()]
        if srams:
            rows.setdefault("SRAM clock pins", {})[corner] = (len(srams), min(srams), statistics.fmean(srams), max(srams))
        offsets = []
        for cell in port_registers:
            found = [time for name, time in registers.items() if name.rsplit("/", 1)[0] == cell]
            offsets += [(time - mean, cell) for time in found]
        if not offsets:
            failures.append(f"{corner}: no port register found")
            continue
        worst = max(offsets, key=lambda item: abs(item[0]))
        over = sum(1 for offset, cell in offsets if abs(offset) > args.port_limit)
        print(f"{corner}: top registers' mean {mean:.1f} ps; {len(offsets)} port registers from "
              f"{min(offsets)[0]:+.1f} to {max(offsets)[0]:+.1f} ps of it, {over} over {args.port_limit:.0f} ps, "
              f"worst {worst[1]}")
        print(f"FIGURE tree_port_offset_{corner}_ps {abs(worst[0]):.1f}")
        if over:
            failures.append(f"{corner}: {over} port registers over {args.port_limit:.0f} ps from the mean, "
                            f"worst {worst[0]:+.1f} ps at {worst[1]}")
        sinks = list(registers.values()) + srams
        spread = max(sinks) - min(sinks)
        print(f"FIGURE tree_spread_{corner}_ps {spread:.1f}")
        if spread > args.spread_limit:
            failures.append(f"{corner}: registers and SRAM clock pins of tiles and top spread over {spread:.1f} ps, "
                            f"against {args.spread_limit:.0f} ps")

    print(f"\n{'unit':28s} {'registers':>9s}  {'SS min / mean / max (ps)':>26s}  {'FF min / mean / max (ps)':>26s}")
    for key in sorted(rows):
        cells = []
        for corner in ("slow", "fast"):
            if corner in rows[key]:
                count, low, average, high = rows[key][corner]
                cells.append(f"{low:7.1f} {average:7.1f} {high:7.1f}")
            else:
                cells.append(f"{'-':>23s}")
        count = rows[key].get("slow", rows[key].get("fast"))[0]
        print(f"{key:28s} {count:9d}  {cells[0]:>26s}  {cells[1]:>26s}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} tree")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
