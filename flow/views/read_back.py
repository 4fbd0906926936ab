import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = ("mac_tile", "mysid")
TILES = 8
ERROR = re.compile(r"^\s*(\[ERROR|Error|ERROR)|\bError:")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
DONE = "READ-BACK SESSION DONE"

# Drivers that the SPEF leaves out, split by whether anything loads them (clock tree dummy
# loads and unused inputs have nothing to annotate)
UNANNOTATED = """
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set loaded 0
set unloaded 0
foreach line [split $report \\n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  } else {
    incr unloaded
  }
}
puts "UNANNOTATED $loaded loaded, $unloaded without loads"
"""


def expected(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in ("ss", "tt", "ff")]
    names += [f"{level}_{corner}.spef" for corner in ("slow", "typical", "fast")]
    names += [f"{level}_{mode}.sdc" for mode in ("func", "shift")]
    if level == "mysid":
        names.append("mysid_physical.v")
    return names


class ReadBack:
    def __init__(self, args):
        self.args = args
        self.results = []

    def record(self, name, problem, detail=""):
        self.results.append((name, problem))
        if problem:
            print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")

    def platform(self):
        # Files of the kit as the flow gives them, from the top's settings without the tile's views
        names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "WC_NLDM_LIB_FILES"]
        command = ["make", "-s", "--no-print-directory", "-C", self.args.flow,
                   f"DESIGN_CONFIG={ROOT}/flow/mysid/config.mk", "MYSID_TILE_VIEWS=0",
                   f"WORK_HOME={os.path.abspath(self.args.work)}/flow"] + [f"print-{name}" for name in names]
        result = subprocess.run(command, capture_output=True, text=True)
        found = {}
        for line in result.stdout.splitlines():
            name, _, value = line.partition(":")
            if name in names:
                found[name] = value.split()
        missing = [name for name in names if not found.get(name)]
        if result.returncode != 0 or missing:
            self.record("platform", f"the flow gives no {', '.join(missing) or 'files'}: {result.stderr.strip()[:200]}")
            return None
        absent = [path for values in found.values() for path in values if not os.path.isfile(path)]
        if absent:
            self.record("platform", f"{len(absent)} kit files are missing, the first {absent[0]}")
            return None
        return found

    def session(self, name, tool, script, check=None):
        # A session fails on any error line, an early end or a non-zero exit
        path = os.path.join(self.args.work, f"{name}.tcl")
        with open(path, "w") as stream:
            stream.write(script + f'\nputs "{DONE}"\n')
        if tool == "sta":
            command = [self.args.sta, "-no_splash", "-threads", str(self.args.threads), "-exit", path]
        else:
            command = [self.args.openroad, "-no_splash", "-threads", str(self.args.threads), "-exit", path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=self.args.timeout)
            output = result.stdout + result.stderr
            status = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            self.record(name, f"{tool} did not run: {error}")
            return None
        with open(os.path.join(self.args.work, f"{name}.log"), "w") as stream:
            stream.write(output)
        errors = [line.strip() for line in output.splitlines() if ERROR.search(line)]
        if errors:
            count = f"{len(errors)} error line{'s' if len(errors) > 1 else ''}"
            self.record(name, f"{count}, the first: {errors[0][:240]}")
        elif status != 0 or DONE not in output:
            self.record(name, f"{tool} ended early (exit {status}): {output.strip().splitlines()[-1:]}")
        elif check:
            problem, detail = check(output)
            self.record(name, problem, detail)
        else:
            self.record(name, None)
        return output

    def files(self):
        present = {}
        for level in LEVELS:
            for name in expected(level):
                path = os.path.join(self.args.views, level, name)
                if not os.path.isfile(path):
                    self.record(f"file {level}/{name}", "missing")
                elif os.path.getsize(path) == 0:
                    self.record(f"file {level}/{name}", "empty")
                elif not os.access(path, os.R_OK):
                    self.record(f"file {level}/{name}", "unreadable")
                else:
                    present[(level, name)] = os.path.abspath(path)
        count = sum(len(expected(level)) for level in LEVELS)
        if len(present) == count:
            self.record("files", None, f"{count} views present")
        return present

    def lefs(self, kit, present):
        lines = [f"read_lef {kit['TECH_LEF'][0]}", f"read_lef {kit['SC_LEF'][0]}"]
        lines += [f"read_lef {path}" for path in kit["ADDITIONAL_LEFS"]]
        for level in LEVELS:
            if (level, f"{level}.lef") not in present:
                continue
            lines += [f"read_lef {present[(level, f'{level}.lef')]}",
                      f"set master [[ord::get_db] findMaster {level}]",
                      f'if {{$master eq "NULL"}} {{ error "no macro {level} in its LEF" }}',
                      f'puts "LEF {level} [ord::dbu_to_microns [$master getWidth]] x '
                      f'[ord::dbu_to_microns [$master getHeight]] um, [llength [$master getMTerms]] pins, '
                      f'[llength [$master getObstructions]] obstructions"']
        self.session("lef", "openroad", "\n".join(lines), lambda output: (None, "; ".join(
            line[4:] for line in output.splitlines() if line.startswith("LEF "))))

    def libraries(self, present):
        for level in LEVELS:
            for corner in ("ss", "tt", "ff"):
                name = f"{level}_{corner}.lib"
                if (level, name) not in present:
                    continue
                script = "\n".join([
                    f"read_liberty {present[(level, name)]}",
                    f"set cell [get_lib_cells -quiet */{level}]",
                    f'if {{[llength $cell] != 1}} {{ error "no cell {level} in {name}" }}',
                    f'puts "CELL {level} [llength [get_lib_pins */{level}/*]] pins"'])
                for tool in ("openroad", "sta"):
                    self.session(f"liberty_{tool}_{level}_{corner}", tool, script, lambda output: (None, "; ".join(
                        line[5:] for line in output.splitlines() if line.startswith("CELL "))))

    def timing(self, kit, present, level):
        # The level's netlist with its slow extraction and functional constraints, at SS
        needed = [f"{level}.v", f"{level}_slow.spef", f"{level}_func.sdc"]
        libraries = list(kit["WC_NLDM_LIB_FILES"])
        if level == "mysid":
            needed.append("mac_tile_ss.lib")
            libraries += kit["ADDITIONAL_LIBS"]
        paths = {}
        for name in needed:
            owner = "mac_tile" if name.startswith("mac_tile") else level
            if (owner, name) not in present:
                self.record(f"timing_{level}", f"{name} is missing")
                return
            paths[name] = present[(owner, name)]
        if level == "mysid":
            libraries.append(paths["mac_tile_ss.lib"])
        lines = [f"read_liberty {library}" for library in libraries]
        lines += [f"read_verilog {paths[f'{level}.v']}", f"link_design {level}",
                  f"read_spef {paths[f'{level}_slow.spef']}", f"read_sdc {paths[f'{level}_func.sdc']}",
                  UNANNOTATED,
                  'puts "CHECKS max"', "report_checks -path_delay max -digits 1",
                  'puts "CHECKS min"', "report_checks -path_delay min -digits 1"]

        def check(output):
            loaded = re.search(r"^UNANNOTATED (\d+) loaded, (\d+) without loads", output, re.M)
            if not loaded:
                return "no parasitic annotation report", ""
            if int(loaded.group(1)):
                return f"{loaded.group(1)} drivers with loads have no parasitics in {level}_slow.spef", ""
            worst = {}
            for side in ("max", "min"):
                text = output.split(f"CHECKS {side}")[-1].split("CHECKS min")[0]
                slacks = [float(match.group(1)) for match in map(SLACK.match, text.splitlines()) if match]
                if not slacks:
                    return f"report_checks -path_delay {side} printed no slack", ""
                worst[side] = min(slacks)
            return None, (f"worst setup {worst['max']:.1f} ps, worst hold {worst['min']:.1f} ps at SS; "
                          f"{loaded.group(2)} drivers without loads unannotated")
        self.session(f"timing_{level}", "sta", "\n".join(lines), check)

    def physical_netlist(self, kit, present):
        # The LVS netlist links against the LEFs alone and holds taps and fill with their supplies
        if ("mysid", "mysid_physical.v") not in present or ("mac_tile", "mac_tile.lef") not in present:
            self.record("netlist_mysid_physical", "mysid_physical.v or mac_tile.lef is missing")
            return
        lines = [f"read_lef {kit['TECH_LEF'][0]}", f"read_lef {kit['SC_LEF'][0]}"]
        lines += [f"read_lef {path}" for path in kit["ADDITIONAL_LEFS"]]
        lines += [f"read_lef {present[('mac_tile', 'mac_tile.lef')]}",
                  f"read_verilog {present[('mysid', 'mysid_physical.v')]}", "link_design mysid",
                  "set block [ord::get_db_block]",
                  "array set count {}",
                  "foreach inst [$block getInsts] { incr count([[$inst getMaster] getType]) }",
                  'foreach type [lsort [array names count]] { puts "MASTERS $type $count($type)" }',
                  'foreach net {VDD VSS} { puts "SUPPLY $net [llength [[$block findNet $net] getITerms]]" }',
                  'puts "INSTANCES [llength [$block getInsts]]"']

        def check(output):
            counts = dict(re.findall(r"^MASTERS (\S+) (\d+)$", output, re.M))
            supplies = dict(re.findall(r"^SUPPLY (\S+) (\d+)$", output, re.M))
            instances = int(re.search(r"^INSTANCES (\d+)$", output, re.M).group(1))
            taps = int(counts.get("CORE_WELLTAP", 0))
            fill = int(counts.get("CORE_SPACER", 0))
            if not taps or not fill:
                return f"{taps} tap and {fill} fill instances", ""
            short = [net for net in ("VDD", "VSS") if int(supplies.get(net, 0)) < instances]
            if short:
                return f"{', '.join(short)} reach fewer pins than the {instances} instances", ""
            return None, f"{instances} instances, {taps} taps, {fill} fill, VDD on {supplies['VDD']} pins"
        self.session("netlist_mysid_physical", "openroad", "\n".join(lines), check)

    def layouts(self, present):
        try:
            import klayout.db as kdb
        except ImportError as error:
            self.record("gds", f"KLayout's Python module is missing: {error}")
            return
        for level in LEVELS:
            name = f"{level}.gds"
            if (level, name) not in present:
                continue
            layout = kdb.Layout()
            try:
                layout.read(present[(level, name)])
            except RuntimeError as error:
                self.record(f"gds {level}", f"unreadable: {str(error)[:200]}")
                continue
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [level]:
                self.record(f"gds {level}", f"top cells {tops}, not {level}")
                continue
            detail = f"{layout.cells()} cells"
            if level == "mysid":
                tile = layout.cell("mac_tile")
                if tile is None or tile.bbox().empty():
                    self.record("gds mysid", "the tile's layout is not merged")
                    continue
                placed = sum(1 for inst in layout.cell(level).each_inst() if inst.cell.name == "mac_tile")
                if placed != TILES:
                    self.record("gds mysid", f"{placed} tiles placed, not {TILES}")
                    continue
                detail += f", {placed} mac_tile placed, its layout {tile.bbox().width() * layout.dbu:.2f} um wide"
            self.record(f"gds {level}", None, detail)

    def run(self):
        os.makedirs(self.args.work, exist_ok=True)
        present = self.files()
        kit = self.platform()
        if kit:
            self.lefs(kit, present)
            self.libraries(present)
            for level in LEVELS:
                self.timing(kit, present, level)
            self.physical_netlist(kit, present)
        self.layouts(present)
        failed = [name for name, problem in self.results if problem]
        if failed:
            print(f"READ-BACK FAIL: {len(failed)} of {len(self.results)} checks")
            return 1
        print(f"READ-BACK PASS: {len(self.results)} checks")
        return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    sys.exit(ReadBack(parser.parse_args()).run())


if __name__ == "__main__":
    main()
