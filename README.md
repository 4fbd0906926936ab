# Mysid-SR

Mysid-SR is a 2x learned super-resolution engine for a TV and camera SoC. It
takes 32x32 luma tiles with a four-pixel halo on a 40-bit AXI4-Stream and
returns 64x64 tiles: a four-layer 3x3 INT8 network computes a residual from
the top 8 bits of luma, which is blended by a Sobel-indexed table onto a
4-tap two-phase polyphase baseline. Eight hardened MAC tiles (`mac_tile`) sit
in a row under a top (`mysid`) with ten SRAMs, in ASAP7 at 1.06 GHz (943 ps).

![Routed mac_tile, 99.36 um square](runs/mac_tile_routed.png)

**Signed off** by the closing run `make-signoff-64a3595`: one `make
signoff` build from a clean clone gave `SIGNOFF PASS mac_tile: 26 passed`
and `SIGNOFF PASS mysid: 28 passed`, with make's exit status 0. Every check
of the project's own passes on the same databases: clock skew across tiles
and top, flat timing at both corners, net geometry and the reserved M6
tracks, hold-buffer and SLVT shares, IR drop of both levels, and scan shift
of tile and top. Every bad-input test in that run failed its bad input;
the top's scan shift has no bad input of its own.
The four-state reset check passes in CI. The pending list is empty.
The build takes about seven and a half hours of machine time, so it ran over
two sessions in one folder. Every stage is keyed by its inputs' content,
and the second session went on from the first one's last stage. The clone was
pulled from commit `e238db1` to `64a3595` in between, which changed only
the ECO's first stage (runs/2026-12-26-closing-run.rst).

**Release 1.1**, commit `87e05e2` (run `make-signoff-87e05e2`): `make
signoff RELEASE=1` on the closing run's databases gave `SIGNOFF PASS
mac_tile: 27 passed` and `SIGNOFF PASS mysid: 29 passed` under the release
bars, with record and levels passing. Every own check and every bad-input
test passed again, the flat-timing guards' new cases among them, and make's
exit status was 0. Release 1.0 (commit `202d134`) stood on the databases of
an earlier build, whose ECO left 26 more hold cells on the stream inputs.

![Routed mysid from the closing run (make-signoff-64a3595), outlines only, power hidden: the tile row at the top, the SRAMs in the logic below, 884.5 x 215.7 um](runs/mysid_closing_64a3595.png)

## Targets and results

The figures come from the closing run `make-signoff-64a3595`, a clean
build from commit `e238db1` through the top's route and from `64a3595` on
(runs/2026-12-26-closing-run.rst). Its sign-offs ran with `--record` and
wrote the top's figures to runs/signoff.csv (commit `87e05e2`); the tile's
were unchanged. The bench, coverage and mutant figures are those of the
sign-off runs. Records are in [runs/](runs/README.rst).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS, 5% OCV | tile: +1.7 ps setup at SS, +3.8 ps hold; top: +18.9 ps setup at SS (`m_axis_tready` to `u_output/m_axis_tdata[18]`), +7.1 ps hold at FF (`s_axis_tdata[26]`), every mode and corner passing | `signoff run` on each level |
| tile period at 16 MACs | at most 16,384 cycles | 16,384 with both streams at the tile rate | bench `workload` |
| MACs per tile | 16 to 24 | 16 (`MAC_LANES` = 2) | bench `workload` |
| tile cells | 21,000 planned, locked 42,000 | 42,745 after synthesis (47,212 at three lanes), 46,548 placed and routed | tile sign-off; run `tile-synth-1` |
| top cells | 16,000 planned, locked 32,000 | 44,615 after synthesis, 59,455 after the ECO (clock tree, buffers, taps) | top sign-off |
| tile outline | square, 58% start | 99.36 um, 68.3% | tile sign-off |
| top outline | from the tile | 884.5 x 215.7 um, 54.5% | top sign-off |
| SLVT share | at most 35% | tile 18.90%, top 10.34% | `make check-slvt_share` |
| hold buffers | under 8% of tile area | 5.81% (3,669 cells) | `make check-hold_buffers` |
| tile skew, latency | | 46.8 ps, 333 ps | tile sign-off |
| port skew | 5% of the period (47.2 ps) | tile 23.7 ps; top 22.6 ps at FF, 15.3 ps at SS, 0 of 141 port registers over | sign-off `clocks` |
| skew across tiles and top | at most 100 ps | 81.8 ps at SS, 61.0 ps at FF, read flat (a `u_settings` register at 559.1 ps to a `u_tile2` register at 640.9 ps) | `make check-clock_skew` |
| flat timing | no negative slack | SS: +20.0 ps setup, +10.1 ps hold; FF: +7.4 ps hold, +203.9 ps setup; every pair of neighbouring tiles (worst +368.0 ps setup at SS, +46.1 ps hold at FF) and every tile against the top (worst +78.6 ps setup at SS, +8.8 ps hold at FF) passing | `make check-flat_timing` |
| tile-to-tile nets, reserved M6 | facing pins, within the channel plus 2 um; no wire on every third M6 track over the tiles | 1,491 nets pass; no shape on the 518 reserved tracks (67,599 M6 shapes over the tiles); the tile's LEF shows all 518 open | `make check-net_geometry` |
| IR drop | 1% tile, 2% top | own check: tile 0.614%, top 1.059% VSS and 0.985% VDD, 1.670% together against 3%; sign-off: tile 0.30%, top 0.66% | `make check-ir_drop`; sign-off `ir` |
| power, tile | | 11.32 mW at TT on the workload | tile sign-off |
| power, top | | 132.6 mW at TT, the eight tiles' 11.32 mW each included (an estimate: the SRAMs' power is their Liberty's and the plan's 1.5 mW) | top sign-off |
| bench | every run passes | 12 of 12 on RTL; gate-level 24 of 24 on the top's synthesized and final netlists, each from three random starts and from all ones | sign-off `bench`, `gatesim` |
| coverage | 90% lines and branches | top 99.74% lines, 99.35% branches; tile 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 26 of 30, 19 of 20; tile 30 of 30, 18 of 20 | sign-off `mutants` |
| scan shift | every chain | tile: 4 chains of 1,471 flops; top: 9 chains, 56,655 flops with the tiles', on the ECO database | `make check-scan-tile`, `make check-scan-top` |
| four-state reset check | no unknown control output | passed; bad input caught | `tests/xcheck/` |
| weight latency | at most 12 cycles | 12 | `tb/unit/run_network_unit.sh` |
| DRC, LVS | no class beyond a stock block's | 0 violations at both levels; LVS traced to the cells' pins (the kit has no LVS deck) | sign-off `drc`, `lvs` |

## Status

Closed:
- the specification, interface, integration notes and design-review table
  (doc/), the reference model and vectors (model/, tests/cases/);
- the full RTL of both levels (rtl/), frozen at commit `cd77d1f`, and the
  self-checking bench (tb/) with resets at every cycle of each transfer
  between clocks and from random starts;
- closure: one `make signoff` from a clean clone gave SIGNOFF PASS at both
  levels with every own check passing (run `make-signoff-64a3595`);
- release 1.1 under the release bars on the closing run's databases
  (`make signoff RELEASE=1`, run `make-signoff-87e05e2`);
- the project's own checks (checks/), each with a bad-input test, all
  passing on the closing run's databases;
- `make views`, which writes the hand-off views of both levels with a
  manifest and reads each one back, and the CI below.

Open:
- Hold cells remain on the stream inputs: 43 on 41 of the 42
  (`runs/probes/stream_hold_cells.py`), all from the ECO's hold repair on
  the extracted route. Each input's minimum delay is 0.0 ps from the port
  budgets' reference register, so the hold time of a register at the mean
  calls for about one such cell an input. The worst hold path of the design
  is one of them (`s_axis_tdata[26]`, +7.1 ps at FF). So the aim of no
  hold cell on a stream input is not met. The tree stage's repair still puts
  98 there, which the ECO takes off before its own repair.
- The clock tree's own buffers get their supply pins only in the ECO's last
  stage (`flow/mysid/eco_finish.tcl`, which fails if any is left
  unconnected). Every stage from the tree to the ECO carries them on no net,
  and no check between those stages reads supply pins.
- The top's scan-shift check has no bad input of its own; the checker's
  bad inputs run on the tile.
- Five mutants survive that no port can see; each is argued in tb/README.rst,
  and the accumulator enable stuck at 1 is proved equivalent (tb/proof/).
  The all-module score sits exactly at its bar (26 of 30).

RTL changes after the freeze need a reason from a report, a review or a
failing test.

Recent changes, with their records in runs/:
- The ECO takes the tree stage's hold cells under `u_packer` off the stream
  inputs too: it matches the last part of a cell's name. Setup at SS rose
  from +16.1 to +18.9 ps, and no stream input is among the 15 worst setup
  paths (runs/2026-12-26-closing-run.rst).
- The flat-timing check's bad-input test also feeds its two guards on the
  port budgets' reference: an SDC with the helper pasted in, and a tile
  netlist without cells. Each fails with its guard's message on the
  release databases.
- The ECO writes its route database before extracting it; extraction
  reorders every net's wires without keeping their geometry, which broke
  every later route (runs/2026-12-26-eco-write-order.rst). `make ci` fails
  any flow script that writes a database after extracting one.
- The ECO ends in a stage that swaps the drivers of pins over the slew
  limit to their SLVT twins and joins every supply pin.
- The flat-timing check measures the port budgets' reference over the
  top's own registers, as the top's sign-off does
  (runs/2026-12-26-flat-reference.rst).
- The top's scan-shift check runs on the final database.
- In `make signoff` the top's sign-off waits for the tile's, whose verdict
  and power it reads, and `RELEASE=1` applies the release bars.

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
ECO, runs `signoff run` on each level (the top's after the tile's, whose
verdict and power it reads) and then the project's checks with their
bad-input tests. It fails if any step fails. Its steps run side by side
(`SIGNOFF_JOBS`, 4 by default), the tile's sign-off and checks while the top
is built, and the top's checks beside the top's sign-off. Each sign-off
writes its figures to runs/signoff.csv (`--record`). `make signoff
RELEASE=1` runs the sign-offs with the release bars instead (`--release`),
which compare the figures with runs/signoff.csv. The flow runs at 8 threads
(`FLOW_THREADS`) whatever the machine. It needs the machine to itself,
because the top's detailed router holds up to 28 GB on a machine of 47 GB.

Every stage has a key of its inputs' content and rebuilds only when that
key changes, so a build folder that outlives a session goes on from the
stage where it stopped. The closing run `make-signoff-64a3595` took:
- the tile to its views and abstract, 39 minutes;
- the top's synthesis to its tree, 46 minutes;
- the top's global and detailed route, about 2 hours (detailed route 94.6
  minutes, 25.6 GB);
- the final report and GDS, 10 minutes;
- the ECO's three stages, 3 hours 5 minutes (its two detailed routes 99.2
  and 65.5 minutes, up to 27.7 GB);
- the top's sign-off, checks and views, 50 minutes; the tile's sign-off
  and checks ran beside the ECO.

That comes to about 7 hours 30 minutes on this machine, without the two
holds and the gap between sessions (runs/2026-12-26-closing-run.rst). Up
to the top's route, its databases equal those of the release folder byte
for byte (`runs/probes/compare_builds.sh`). The global route's database is
the one exception: one list in it holds an entry more (8 bytes), and the
routed database it leads to is the same.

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
