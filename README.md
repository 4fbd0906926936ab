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
`mysid` is routed to GDS with its timing ECO (`make top-eco`) on top, but
its sign-off has not passed. The last complete `make signoff` (run
`make-signoff-b8c905b`, runs/2026-12-25-make-signoff.rst) failed at the top
on setup (-57.8 ps on a stream input), port skew, pin slew, the clock skew
across tiles and top, and flat timing.

Since then the top has a clock tree built from the floorplan, a trim of
its leaves on the route in the ECO, derated tile views and a pinned thread
count. A second `make signoff` from a clean clone (run
`make-signoff-98fa896`, runs/2026-12-25-make-signoff-98fa896.rst) gave
SIGNOFF PASS for the tile again and took the top through the tree report
(port registers within 13.6 ps of the mean, spread 56.6 ps at SS),
global and detailed route with no violation, to its routed base, where
clock skew read 146.4 ps. Its ECO, taken up again in that build folder
(runs `make-signoff-607d907` and `make-signoff-04fb387`,
runs/2026-12-25-make-signoff-04fb387.rst), now runs in two stages. The
first (clock edits, leaf trim, setup and slew repair, one route) routes to
0 violations in about 100 minutes, and on its route the clock skew across
tiles and top is 101.0 ps at SS against 100 ps. The second stage (setup and
hold repair, a second route) has not yet run through: its second detailed
route failed with millions of violations on the database that the first
route wrote. So the ECO has no final database, and the top's sign-off and
own checks have not run on one.

![Routed mysid of run make-signoff-98fa896 before its ECO, power hidden: the tile row at the top, the SRAMs in the logic below, the feeder band between, 884.5 x 215.7 um](runs/mysid_routed_98fa896.png)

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
is in runs/2026-12-25-top-eco3.rst.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS, 5% OCV | tile routed: +1.7 ps setup, +3.8 ps hold (sign-off, again in 98fa896); top routed base of 98fa896 before its ECO: -22.8 ps setup, -15.5 ps hold (flow's final report); the ECO's first-stage route of 04fb387: +4.2 ps setup, -25.2 ps hold (ECO's view, before its hold repair); top after the ECO: -57.8 ps setup (3 endpoints, TNS -126.0 ps), +2.9 ps hold at FF, -10.6 ps hold in shift mode at SS (sign-off; -11.6 ps and -0.2 ps on the routed base before the ECO) | `signoff run` on each level; run `make-signoff-b8c905b` |
| tile period at 16 MACs | at most 16,384 cycles | 16,384 with both streams at the tile rate | bench `workload` |
| MACs per tile | 16 to 24 | 16 (`MAC_LANES` = 2) | bench `workload` |
| tile cells | 21,000 planned, locked 42,000 | 42,745 after synthesis (47,212 at three lanes), 46,548 placed | runs `tile-synth-1`, `tile-route-1` |
| top cells | 16,000 planned, locked 32,000 | 44,633 after synthesis, 45,145 placed | run `top-place-4` |
| tile outline | square, 58% start | 99.36 um, 68.3% routed | run `tile-route-1` |
| top outline | from the tile | 884.5 x 215.7 um | run `top-place-4` |
| SLVT share | at most 35% | tile 18.9% routed; top 10.74% after the ECO | `make check-slvt_share` |
| hold buffers | under 8% of tile area | 5.81% (3,669 cells) | `make check-hold_buffers` |
| tile skew, latency | | 46.8 ps, 333 ps | tile sign-off |
| IR drop | 1% tile, 2% top | tile 0.614% at 25 mW (own check, top's M7 feed); 0.30% in sign-off; both levels together 1.670% (own check, top after the ECO); top's sign-off ir passes | `make check-ir_drop`; sign-off |
| skew across tiles and top | at most 100 ps | 130.6 ps at SS, 111.8 ps at FF, read flat (top after the ECO; 99.9 ps in `top-eco-3`); 146.4 ps at SS, 105.2 ps at FF on the routed base of 98fa896 before its ECO; 101.0 ps at SS, 69.8 ps at FF on the ECO's first-stage route of 04fb387 | `make check-clock_skew` |
| flat timing | no negative slack | slow setup -96.0 ps, fast hold -7.1 ps (top after the ECO); slow setup -38.0 ps, fast hold -14.3 ps on the routed base of 98fa896 before its ECO, every pair of neighbouring tiles passing at SS and FF (the misses are between feeder slices and tiles 1, 2 and 6) | `make check-flat_timing` |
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

Open (each with its row in signoff/pending):
- The top's sign-off. Its last figures come from `make-signoff-b8c905b`:
  setup -57.8 ps at func/SS on `s_axis_tdata[21]` to
  `u_packer/head_data_q[21]`, port skew of `clk` 76.2 ps against 47.2 ps,
  11 pins over the slew limit at SS (worst 341.6 ps). The ECO of the
  closing run has no final database yet (below).
- The ECO's second stage. Its slew repair stopped with RSZ-0074 on
  `u_output/u_scaler` nets whose global routes reach only their driver, so
  that stage no longer repairs slew; its second detailed route then counted
  2.4 million violations after its first pass and stopped in its
  connectivity check. The cause is not found; the record lists what comes
  next.
- Own checks on the top: clock skew and flat timing. Clock skew is 101.0
  ps at SS on the ECO's first-stage route (146.4 ps on the routed base);
  the second stage's early-leaf trim raised the earliest top registers by
  20.6 ps in a trial without routing. Flat timing on the routed base of
  `make-signoff-98fa896` misses slow setup by 38.0 ps (`m_axis_tready` to
  `u_output/m_axis_tdata[18]`) and fast hold by 14.3 ps (`u_feeder/u_slice1`
  into `u_tile1`); the second stage's hold repair addresses the hold.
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
(runs/2026-12-25-make-signoff-04fb387.rst); its second stage has not run
through.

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
