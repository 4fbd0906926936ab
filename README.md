# Mysid-SR

Mysid-SR is a 2x learned super-resolution engine for a TV and camera SoC. It
takes 32x32 luma tiles with a four-pixel halo on a 40-bit AXI4-Stream and
returns 64x64 tiles: a four-layer 3x3 INT8 network computes a residual from
the top 8 bits of luma, which is blended by a Sobel-indexed table onto a
4-tap two-phase polyphase baseline. Eight hardened MAC tiles (`mac_tile`) sit
in a row under a top (`mysid`) with ten SRAMs, in ASAP7 at 1.06 GHz (943 ps).

![Routed mac_tile, 99.36 um square](runs/mac_tile_routed.png)

The design is **not signed off**. The tile `mac_tile` is routed to GDS and
its full `signoff run` gives SIGNOFF PASS, again in the latest run. The top
`mysid` is routed to GDS with its timing ECO (`make top-eco`), which now
runs through (run `make-signoff-9776157`,
runs/2026-12-26-eco-write-order.rst). On that database, with three
outlived pending rows removed, the top's full `signoff run` (started at
`5f048be`) reported PASS for 23 groups, timing, clocks, electrical, grid,
lvs, ir, power, gatesim, equiv and mutants among them, and no failure
before this landing
(runs/excerpts/2026-12-26-mysid-5f048be-signoff.txt). Its drc had started
last and had not finished, so that run gave no SIGNOFF line and the top is
not signed off. Of the project's own checks, clock skew across tiles and top (84.2
ps at SS against 100 ps), IR drop, SLVT share and net geometry pass. Flat
timing still misses slow setup by 13.1 ps on a stream input.

Three causes were found and fixed on the way:
- The ECO's first stage wrote its database after extracting it.
  `extract_parasitics` reorders every net's wires without keeping their
  geometry, so every later route on that database failed. On the signed-off
  tile, the router's checker counted 195 markers before such a write and at
  least 74,927 after it (`runs/probes/orderwires.sh`). `make ci` now fails
  any flow script that writes a database after extracting one.
- 2,474 clock-tree buffers made by the project's own scripts had their
  supply pins on no net. `global_connect` passes over cells held
  `dont_touch`.
- Two pins were 2.4 and 4.1 ps over the slew limit.

The ECO's last stage fixes the last two without moving a shape.

![Routed mysid after its ECO (run make-signoff-9776157), outlines only, power hidden: the tile row at the top, the SRAMs in the logic below, 884.5 x 215.7 um](runs/mysid_eco_9776157.png)

## Targets and results

Figures from commit `cd77d1f` (RTL, unchanged since), `dee68a9` (tile GDS and
sign-off), `e1d048c` (top placement) and `b8c905b` (`make signoff` from a
clean clone, run `make-signoff-b8c905b`: the top's clock tree, route, ECO
and GDS, both sign-offs and the own checks). The bench, coverage and mutant
figures come from commit `f64194f`; the new clock tree's from commit
`394e6f2` (run `top-tree-spine10`) and `62d3da7` (run `top-route-spine4`),
both on the placed top of `make-signoff-b8c905b`. Figures marked
98fa896 come from run `make-signoff-98fa896` (commit `98fa896`), which
signed off the tile again and stopped in the top's ECO; figures marked
04fb387 come from run `make-signoff-04fb387` (commits `04fb387` to
`3263ba8`, the same build folder), the ECO's first stage. Records are in
[runs/](runs/README.rst); the earlier ECO run `top-eco-3` (commit `3331993`)
is in runs/2026-12-25-top-eco3.rst. Figures marked 9776157 come from run
`make-signoff-9776157` (commits `126c8b2` to `9776157` in the same build
folder: both ECO stages routed again, its last stage, the top's own checks
and a top sign-off stopped part-way), runs/2026-12-26-eco-write-order.rst.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS, 5% OCV | tile routed: +1.7 ps setup, +3.8 ps hold (sign-off, again in 9776157); top after the ECO of 9776157: sign-off's slack passes in every mode and corner (flow's final report: +15.2 ps setup, +5.9 ps hold); earlier, top after the ECO of b8c905b: -57.8 ps setup, -10.6 ps shift-mode hold | `signoff run` on each level; runs `make-signoff-9776157`, `make-signoff-b8c905b` |
| tile period at 16 MACs | at most 16,384 cycles | 16,384 with both streams at the tile rate | bench `workload` |
| MACs per tile | 16 to 24 | 16 (`MAC_LANES` = 2) | bench `workload` |
| tile cells | 21,000 planned, locked 42,000 | 42,745 after synthesis (47,212 at three lanes), 46,548 placed | runs `tile-synth-1`, `tile-route-1` |
| top cells | 16,000 planned, locked 32,000 | 44,633 after synthesis, 45,145 placed | run `top-place-4` |
| tile outline | square, 58% start | 99.36 um, 68.3% routed | run `tile-route-1` |
| top outline | from the tile | 884.5 x 215.7 um | run `top-place-4` |
| SLVT share | at most 35% | tile 18.9% routed; top 10.34% after the ECO of 9776157 | `make check-slvt_share` |
| hold buffers | under 8% of tile area | 5.81% (3,669 cells) | `make check-hold_buffers` |
| tile skew, latency | | 46.8 ps, 333 ps | tile sign-off |
| IR drop | 1% tile, 2% top | tile 0.614% at 25 mW (own check, top's M7 feed); 0.30% in sign-off; top 0.984% VDD, 1.059% VSS, both levels together 1.670% (own check, top after the ECO of 9776157, every cell on its supply nets) | `make check-ir_drop`; sign-off |
| skew across tiles and top | at most 100 ps | 84.2 ps at SS, 61.4 ps at FF, read flat on the top after the ECO of 9776157 (u_collector register at 556.9 ps to a u_tile2 register at 641.1 ps); 130.6 ps at SS after the ECO of b8c905b | `make check-clock_skew` |
| flat timing | no negative slack | slow setup -13.1 ps (`s_axis_tdata[4]` to `u_packer/skid_data_q[4]`), fast hold +7.4 ps, every pair of neighbouring tiles and every tile against the top passing (top after the ECO of 9776157); slow setup -96.0 ps, fast hold -7.1 ps after the ECO of b8c905b | `make check-flat_timing` |
| tile-to-tile nets, reserved M6 | facing pins, within the channel plus 2 um; no wire on every third M6 track over the tiles | 1,491 nets pass; no wire on a reserved track (top after the ECO) | `make check-net_geometry` |
| power, tile | | 11.32 mW at TT on the workload | tile sign-off |
| power, top | | 127.3 mW at TT, the eight tiles' 11.32 mW each included | top sign-off, run `make-signoff-b8c905b` |
| bench | every run passes | 12 of 12 on RTL; gate-level 24 of 24 on the top's netlists and 8 of 8 with the routed tile netlist, from random starts | `signoff run --only bench,gatesim`; `tests/gate_reset/run.sh` |
| coverage | 90% lines and branches | 99.74% lines, 99.35% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff run --only mutants` |
| scan shift | every chain | tile: 4 chains of 1,471 flops pass; top: 9 chains, 56,655 flops with the tiles', pass (placed top) | `make check-scan-tile`, `make check-scan-top` |
| four-state reset check | no unknown control output | passed; bad input caught | `tests/xcheck/` |
| weight latency | at most 12 cycles | 12 | `tb/unit/run_network_unit.sh` |

## Status

Closed: the specification, interface, integration notes and design-review
table (doc/), the reference model and vectors (model/, tests/cases/), the
full RTL of both levels (rtl/), the self-checking bench (tb/) with resets at
every cycle of each transfer between clocks and from random starts, both
levels placed at 943 ps from committed files, the tile routed to GDS with
its views and a passing full sign-off, the project's own checks (checks/),
the CI below, `make signoff`, which rebuilds both levels from a clean
checkout and runs every sign-off and check (see Full build), and
`make views`, which writes the hand-off views of both levels with a
manifest and reads each one back.

RTL freeze: the RTL is frozen at commit `cd77d1f`. Later RTL changes need a
reason from a report, a review or a failing test.

Changed since `make-signoff-b8c905b`, and built in run
`make-signoff-98fa896` as far as the top's ECO:
- The top's clock tree is built from the floorplan: a spine along the
  feeder band with taps for each column's flops and clock gates, local trees
  from the builder, the builder's nets cut at the SRAMs, and taps and
  leaves brought into step by delay buffers (runs/2026-12-25-top-tree.rst).
  `make top-tree` judges it flat before routing, and routing waits on it.
  In the closing run it passed on its own placement (port registers 13.6
  and 10.8 ps from the mean at SS and FF, spread 56.6 and 39.7 ps).
- The ECO takes the tree stage's trim buffers out of leaves that the route
  made late, and takes the routing stage's hold cells off the stream inputs
  (runs/2026-12-25-leaf-trim.rst). On the closing run's global route this
  brought the port registers from 30.5 to 16.2 ps of the mean and the
  spread from 97.4 to 61.0 ps at SS. On its routed base it took 397 trim
  buffers out of 281 leaves.
- The ECO estimates the nets it touches after each SPEF read, and reroutes
  only the nets it touches (runs/2026-12-25-eco-views.rst). It runs in two
  stages that keep their databases: `flow/mysid/eco.tcl` (clock edits, leaf
  trim, setup and slew repair, a route; `eco_route.odb`) and
  `flow/mysid/eco_repair.tcl` (early-leaf trim, setup and hold repair on
  the extraction, a second route). Before each route it frees the wires of
  the cells beside every changed cell, so the router works out their access
  points afresh; the first stage then routed once, with no DRT-1231
  (runs/2026-12-25-make-signoff-04fb387.rst).
- `rst_n` is asynchronous in shift as in func; sign-off's slack on the
  ECO's database of `make-signoff-b8c905b` then passes shift-mode hold.
- The tile's abstract LEF shows all 518 reserved M6 tracks open, and the
  Liberty views of both levels carry derated setup and hold checks.
- The flow's thread count is pinned at 8; placement and the tree repeat
  exactly (runs/2026-12-25-repeat.rst).

Changed in run `make-signoff-9776157` (runs/2026-12-26-eco-write-order.rst):
- The ECO's first stage writes `eco_route.odb` before its extraction. Its
  repair stage then repaired slew, setup and hold with no RSZ-0074. Its
  second route went to 0 violations in 67.8 minutes.
- The ECO ends in a stage of its own. `flow/mysid/eco_extract.tcl`
  extracts in a session that writes no database. `flow/mysid/eco_finish.tcl`
  gives the drivers of pins over the slew limit their SLVT twins and joins
  every supply pin to VDD or VSS, lifting `dont_touch` for the join.
- `make ci` checks that no flow script writes a database after extracting
  one (`tests/write_order/`, with its bad input).

Open (each with its row in signoff/pending where sign-off or an own check
still misses):
- The top's sign-off. On the database of `make-signoff-9776157`, with
  the pending rows `mysid:slack`, `mysid:clocks` and `mysid:electrical`
  removed (sign-off asked for that), the full `signoff run` reported PASS
  for 23 groups and no failure. Its drc, and any group after it, had not
  reported when this landed, and the run ended with the session. A
  `make signoff` from a clean checkout of the present commit has not run.
- Flat timing: slow setup -13.1 ps from `s_axis_tdata[4]` to
  `u_packer/skid_data_q[4]`. On the same path, the top's own timing passes
  (+15.2 ps in the flow's final report). The SDC picks its port-budget
  reference pin at the registers' mean arrival. Read flat, that mean takes
  in the tiles' registers as well, which arrive later. A trial took the
  mean over the top's own registers only, as sign-off's session of the top
  does (`runs/probes/flat_reference.sh`). With that, the same check read
  +11.6 ps of slow setup. The check itself is not yet changed.
- The clock tree's own buffers get their supply pins only in the ECO's
  last stage. Every stage from the tree to the ECO carries them on no net.
  No check between those stages reads supply pins.
- Five mutants survive that no port can see; each is argued in tb/README.rst,
  and the accumulator enable stuck at 1 is proved equivalent (tb/proof/).
  The all-module score sits exactly at its bar.

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`) for pictures, and Python 3 with
NumPy and pytest.

## Test command

    make ci

It runs the model's tests, the check that no flow script writes a database
after extracting parasitics (with its bad input), `signoff run --only lock,design,bench,coverage`
and `--only mutants` on `mysid`, `--only lock,design,bench` on `mac_tile`
(tested where it stands, by the top's bench), the proof behind one surviving
mutant, the tile through placement with its floorplan check and that check's
bad-input test, `signoff run --early` on the placed tile and on the top's
synthesized netlist, and the four-state reset check with its bad input. It
takes about 20 minutes on 8 cores. `.ci/run` installs pytest if it is
missing and calls it.

## Full build

    make signoff

rebuilds both levels from a clean checkout to GDS, with the top's timing
ECO, runs `signoff run` on each level and then the project's checks with
their bad-input tests; it fails if any step fails. Its steps run side by
side (`SIGNOFF_JOBS`, 4 by default): the tile's sign-off and the tile's
checks while the top is built, the top's checks beside the top's sign-off.
It needs the machine to itself: the top's detailed router holds 24 GB in
the routing stage and 29 GB in the ECO, on a machine of 47 GB.

The second run from a clean clone (run `make-signoff-98fa896`, started at
`a640e17` and moved to `98fa896` before the ECO, with the stages' inputs
shown equal, runs/2026-12-25-make-signoff-98fa896.rst) took the tile to its
views in 36 minutes and to SIGNOFF PASS 16 minutes later, and the top
through placement (28 minutes), the tree and its report (10 minutes),
global route (28 minutes) and detailed route (93 minutes, 25.6 GB) to its
routed base in 3 h 32 min. Its ECO's first detailed route met DRT-1231 and
started again, and the session ended before the ECO finished. Taken up again
in the same build folder (the stages' keys unchanged, the tile's views
written again byte-identical), the ECO's first stage routed in 100.3 minutes
(runs/2026-12-25-make-signoff-04fb387.rst). With its database written
before the extraction (run `make-signoff-9776157`), the ECO ran through in
the same folder. The first stage's route took 104.4 minutes, the repair
stage's 67.8 minutes (69.9 minutes on a repeat after a stamp mix-up), and
the last stage, final report and GDS about 20 minutes. The two routes peaked at
27.6 and 27.9 GB.

It ran end to end for the first time from a clean clone of `c0a7a32`,
fast-forwarded to `b8c905b` before the top's placement (the two differ only
in the ECO's script), with `make signoff NUM_CORES=12` on 12 of 15 cores
and nothing else heavy beside it (run `make-signoff-b8c905b`,
runs/2026-12-25-make-signoff.rst). It took 5 h 33 min, with a peak of
29.5 GB:
- the tile to its views in 33 minutes, identical (MD5) in LEF, Liberty and
  netlist to the incremental build's; its `signoff run`: SIGNOFF PASS after
  14 minutes; its checks and their bad-input tests passed;
- the top through placement and its clock tree by 04:40, global route by
  05:17, detailed route (83 minutes) by 06:41, final report and GDS by 06:51;
- the ECO, its detailed route (about 60 minutes), final report and GDS by
  08:11;
- the top's `signoff run` (42 minutes, drc 2,553 s) beside the top's checks,
  the last of which (scan shift through 56,655 flops, 31 minutes) ended at
  09:02.

It ended with status 2: the top's sign-off read SIGNOFF FAIL (open: slack,
clocks, electrical; failed: record, whose pending row had outlived its miss
and is now removed), and clock skew and flat timing failed. Every other
step, every bad-input test among them, passed. Each sign-off writes its
figures to runs/signoff.csv (`--record`); the top's 16 rows come from this
run.

## Layout

| folder | content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| model/ | reference model and the vector generator |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench; tb/unit/ holds each unit's own bench |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts settings and hooks by level |
| signoff/ | sign-off configurations, locked limits, pending list |
| tests/ | generated cases, model tests, floorplan, four-state and script-order checks |
| runs/ | run table, records and pictures |

Results go to `build/`, which is never committed.
