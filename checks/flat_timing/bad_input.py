import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LOAD_FACTOR = 20


def run_check(environment):
    result = subprocess.run(["sta", "-no_splash", "-threads", "2", "-exit", os.path.join(HERE, "check.tcl")],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    output = result.stdout + result.stderr
    figure = re.search(r"^FIGURE flat_timing (\S+) ps$", output, re.MULTILINE)
    return result.returncode, float(figure.group(1)) if figure else None, output


def heavy_east_outputs(source, target):
    # Every capacitance on the nets of the tile's east output ports, many times over
    text = open(source).read()
    if "*NAME_MAP" in text:
        names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*NAME_MAP")[1].split("*PORTS")[0], re.MULTILINE))
    else:
        names = {words[1]: words[1] for words in (line.split() for line in text.splitlines()) if words[:1] == ["*D_NET"]}
    heavy = {key for key, name in names.items() if re.match(r"east_\w+_out", name.replace("\\", ""))}
    if not heavy:
        raise SystemExit("MISS no east output net in the tile's SPEF")
    output = []
    net = None
    section = None
    changed = 0
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "*D_NET":
            net = words[1]
            if net in heavy:
                line = f"*D_NET {net} {float(words[2]) * LOAD_FACTOR:g}"
        elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif net in heavy and section == "*CAP" and len(words) == 3:
            line = f"{words[0]} {words[1]} {float(words[2]) * LOAD_FACTOR:g}"
            changed += 1
        output.append(line)
    open(target, "w").write("\n".join(output) + "\n")
    return len(heavy), changed


def inlined_sdc(target):
    # The functional SDC as one file, with the port budgets' helper pasted in
    # where it was sourced: no source command runs, so the check cannot wrap
    # the helper's register list
    constraints = os.path.join(ROOT, "constraints")
    helper_line = "source /opt/signoff/sdc.tcl"
    top = open(os.path.join(constraints, "mysid.sdc")).read()
    if helper_line not in top:
        raise SystemExit("MISS the SDC does not source the port budgets' helper")
    top = top.replace(helper_line, open("/opt/signoff/sdc.tcl").read())
    functional = open(os.path.join(constraints, "mysid_func.sdc")).read()
    include = re.search(r"^source .*mysid\.sdc\]\s*$", functional, re.MULTILINE)
    if not include:
        raise SystemExit("MISS the functional SDC does not source mysid.sdc")
    open(target, "w").write(functional[:include.start()] + top + functional[include.end():])


def empty_tile(source, target):
    # The tile's netlist with its ports and none of its cells: no register
    # stands under a tile instance
    text = open(source).read()
    header = re.search(r"^module mac_tile\b.*?\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise SystemExit("MISS no module mac_tile in the tile's netlist")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = [line for line in body.splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    if not ports:
        raise SystemExit("MISS no port declarations in the tile's netlist")
    open(target, "w").write(header.group(0) + "\n" + "\n".join(ports) + "\nendmodule\n")


def guard_case(label, environment, message):
    code, figure, output = run_check(environment)
    fired = f"FAIL flat_timing: {message}" in output
    print(f"{label}: check exited {code}, figure {figure}")
    if code != 0 and fired:
        print(f"ok   the check fails with: {message}")
        return True
    print(output[-1500:])
    print(f"MISS the check did not fail with: {message}")
    return False


def main():
    if "FLAT_TIMING_TILE_SPEF" not in os.environ:
        sys.exit("MISS set the check's FLAT_TIMING_* variables")
    work = sys.argv[sys.argv.index("--work") + 1] if "--work" in sys.argv else None

    code, before, output = run_check(dict(os.environ))
    print(f"unchanged input: check exited {code}, figure {before}")
    if before is None:
        print(output[-2000:])
        sys.exit("MISS the check gave no figure on the unchanged input")

    if work:
        os.makedirs(work, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=work) as folder:
        spef = os.path.join(folder, "heavy_east.spef")
        nets, caps = heavy_east_outputs(os.environ["FLAT_TIMING_TILE_SPEF"], spef)
        code, after, output = run_check(dict(os.environ, FLAT_TIMING_TILE_SPEF=spef))
    print(f"{caps} capacitances on {nets} east output nets of the tile, {LOAD_FACTOR} times larger: "
          f"check exited {code}, figure {after}")
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    for line in failures[:8]:
        print(f"    {line}")
    neighbours = any(re.match(r"FAIL (setup|hold)\s+u_tile\d and u_tile\d", line) for line in failures)
    heavy = code != 0 and after is not None and after < before and neighbours
    print("ok   the check fails on the heavy tile outputs" if heavy
          else "MISS the check did not fail on the heavy tile outputs")

    # The guards on the port budgets' reference register
    with tempfile.TemporaryDirectory(dir=work) as folder:
        sdc = os.path.join(folder, "mysid_func_inlined.sdc")
        inlined_sdc(sdc)
        unwrapped = guard_case("SDC with the helper pasted in", dict(os.environ, FLAT_TIMING_SDC=sdc),
                               "the SDC did not source the port budgets' helper")
        netlist = os.path.join(folder, "mac_tile_empty.v")
        empty_tile(os.environ["FLAT_TIMING_TILE_NETLIST"], netlist)
        no_tile_registers = guard_case("tile netlist without cells",
                                       dict(os.environ, FLAT_TIMING_TILE_NETLIST=netlist),
                                       "no register under")
    if heavy and unwrapped and no_tile_registers:
        sys.exit(0)
    sys.exit("MISS the check passed at least one bad input")


main()
