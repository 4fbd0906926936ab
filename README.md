# Mysid-SR

Mysid-SR is a 2x learned super-resolution engine for a TV and camera SoC. It
takes 32x32 luma tiles with a four-pixel halo on a 40-bit AXI4-Stream and
returns 64x64 tiles: a four-layer 3x3 INT8 network computes a residual from
the top 8 bits of luma, which is blended by a Sobel-indexed table onto a
4-tap two-phase polyphase baseline. Eight hardened MAC tiles (`mac_tile`) sit
in a row under a top (`mysid`) with ten SRAMs, in ASAP7 at 1.06 GHz (943 ps).

**Release 1.1 is the signed-off design**, at commit `87e05e2`. `make
signoff` at that commit rebuilds it from a clean clone: the closing run
`make-signoff-64a3595` gave `SIGNOFF PASS mac_tile: 26 passed` and `SIGNOFF
PASS mysid: 28 passed` with every check of the project's own passing, and
`make signoff RELEASE=1` on its databases (run `make-signoff-87e05e2`) gave
`SIGNOFF PASS mac_tile: 27 passed` and `SIGNOFF PASS mysid: 29 passed`
under the release bars (runs/2026-12-26-closing-run.rst). That build took
about seven and a half hours of machine time and ran over two sessions in
one folder, pulled once between them. Release 1.0 (commit `202d134`) stood
on the databases of an earlier build.

![Routed mysid from the closing run of release 1.1 (make-signoff-64a3595), outlines only, power hidden: the tile row at the top, the SRAMs in the logic below, 884.5 x 215.7 um](runs/mysid_closing_64a3595.png)

**Release 2.0 is in progress and not signed off.** It shares the tile's
accumulate-stage adders (doc/spec.rst, Accumulator adders) and takes new
outlines at both levels. What stands on main now:
- the RTL: one adder a lane and channel, 34,403 tile cells and 4,591 um2 at
  synthesis against 42,745 and 5,480 (run `tile-synth-a593047`); every bench
  run, coverage and the mutants pass (27 of 30, 20 of 20 in control logic);
- a formal comparison of the new stage with release 1.1's in `make ci`
  (`tests/accumulate_compare/`), which also fails two planted differences;
- the tile on its new outline (89.10 um core, 91.26 um die), routed with
  its slew repair at 75% of the limit: sign-off passes every group but the
  record, which compares with release 1.1's figures until `make signoff`
  renews it; setup +12.1 ps at SS, hold +3.3 ps at FF (run
  `tile-route-5d8ec00`, runs/2026-12-27-release-2.0-trial.rst);
- the top's floorplan and placement on the new tile (818.5 x 207.6 um);
- supply pins joined and checked at every stage from placement on, the
  top's own scan-shift bad input, and the stream inputs' hold cells kept;
- the top's floorplan with the SRAM pairs' channels kept free of cells and
  each tile's slice fenced in an 8 um strip under it, so that no pixel slot
  of the collector straddles an SRAM; fenced cells move into their fences
  ahead of placement's repair (+30.3 ps setup and -12.4 ps hold at
  placement, run `top-place-94bdc16`, runs/2026-12-28-pair-channels.rst);
- the top's clock tree with register columns bounded at the SRAM pairs'
  centres and each SRAM's clock gate an ICGx4 over its clock pin, trimmed
  to the registers' mean: `make top-tree` passes with the ten SRAM clock
  pins counted beside the registers (port registers -11.6 to +8.0 ps from
  the mean, spread 59.8 ps at SS and 43.1 ps at FF, run `top-cts-ce7f90d`);
- the top routed on that tree (run `top-route-ce7f90d-2`, commit
  `5ea1d12`): global route with no overflow, detailed route with 0
  violations in 27.6 minutes at 14 threads; before the ECO the flow reads
  -30.6 ps setup and -26.0 ps hold, and the skew with the SRAM clock pins
  156.0 ps at SS and 90.3 ps at FF (runs/2026-12-28-routed-top.rst);
- the top's ECO on that route with every clock sink brought to the top
  registers' mean (run `top-eco-d5c45ab`): the collector's late pixel-slot
  clock gates grown, the SRAM clock gates trimmed both ways, the tiles'
  root delay buffer taken out and the tile pins put in step. The flow reads
  +4.9 ps setup and +5.5 ps hold, and the skew across tiles and top with
  the SRAM clock pins is 89.9 ps at SS and 68.7 ps at FF, which passes
  (runs/2026-12-28-top-eco-skew.rst). The flat timing check fails on this
  layout at SS (-46.5 ps, see Open);
- the top's sign-off on that layout with `--record` (run
  `signoff-top-6d47a24`): `SIGNOFF FAIL mysid (not signed off): 28 passed;
  failed: drc`, one marker of rule M7.AUX.3 ("M7 may not bend") at
  (325.18, 204.00) in the 345 windows drawn; setup +4.9 ps at SS, hold
  +5.5 ps at FF, LVS, IR (0.56%), power (133.1 mW) and every other group
  passing. runs/signoff.csv now holds the top's figures of this run;
- the tile's sign-off of release 2.0 with `--record`: `SIGNOFF PASS
  mac_tile: 27 passed`, +12.4 ps setup at SS, +3.3 ps hold at FF (run
  `signoff-tile-5ea1d12`);
- malformed tiles counted at the port, so a short tile behind a stalled
  output is reported within the snapshot lag (`test=malformed`), the
  crossing's argument stated as the RTL has it, and the interface and
  integration notes brought up to date (runs/2026-12-27-short-tile-skew.rst).

![Routed mac_tile of release 2.0 (run tile-route-5d8ec00), 91.26 um square, power shown](runs/mac_tile_5d8ec00_routed.png)

Open for 2.0: the M7 bend that the top's sign-off found, the flat timing
miss into `u_tile0`'s west inputs, the closing build and the release (see
Status). The figures below are release
1.1's unless a cell names a 2.0 run.

## Targets and results

Release 1.1's figures come from the closing run `make-signoff-64a3595`, a
clean build from commit `e238db1` through the top's route and from `64a3595`
on (runs/2026-12-26-closing-run.rst). Its sign-offs ran with `--record` and
wrote the top's figures to runs/signoff.csv (commit `87e05e2`); the tile's
were unchanged. The bench, coverage and mutant figures are those of the
sign-off runs. Release 2.0's figures so far come from the runs each cell
names, at commits `a593047` to the present one
(runs/2026-12-27-release-2.0-trial.rst); runs/signoff.csv holds the tile's
release 2.0 figures (run `signoff-tile-5ea1d12`, commit `f6f7f47`) and the
top's of the sign-off on the ECO's layout (run `signoff-top-6d47a24`, which
failed on one DRC marker), written at commit `181c40a`. Records
are in [runs/](runs/README.rst).

| target | specification | release 1.1 | release 2.0 so far | where |
| --- | --- | --- | --- | --- |
| core clock | 943 ps at SS, 5% OCV | tile: +1.7 ps setup at SS, +3.8 ps hold; top: +18.9 ps setup at SS (`m_axis_tready` to `u_output/m_axis_tdata[18]`), +7.1 ps hold at FF (`s_axis_tdata[26]`), every mode and corner passing | tile (`tile-route-5d8ec00`): +12.1 ps setup at SS, +3.3 ps hold at FF, every mode and corner passing; top (`signoff-top-6d47a24`): +4.9 ps setup at SS (`u_collector/u_slice0/pixel_data[22]` to `u_collector/g_pixel[4].pixel_value[22]`), +5.5 ps hold at FF, every mode and corner passing | `signoff run` on each level |
| tile period at 16 MACs | at most 16,384 cycles | 16,384 with both streams at the tile rate | 16,384 (sign-off `bench` on the new RTL) | bench `workload` |
| MACs per tile | 16 to 24 | 16 (`MAC_LANES` = 2) | 16 | bench `workload` |
| tile cells | 21,000 planned, locked 42,000 | 42,745 after synthesis (47,212 at three lanes), 46,548 placed and routed | 34,403 after synthesis (44,725 at three lanes; runs `tile-synth-a593047`, `tile-lanes3-a593047`) | tile sign-off; run `tile-synth-1` |
| top cells | 16,000 planned, locked 32,000 | 44,615 after synthesis, 59,455 after the ECO (clock tree, buffers, taps) | 44,420 after synthesis; 39,421 cells in sign-off's count, buffers and ties aside (`signoff-top-6d47a24`) | top sign-off |
| tile outline | square, 58% start | 99.36 um, 68.3% | 91.26 um die, 89.10 um core, 63% after placement | tile sign-off |
| top outline | from the tile | 884.5 x 215.7 um, 54.5% | 818.5 x 207.6 um, 54% after the ECO (`top-eco-d5c45ab`) | top sign-off |
| SLVT share | at most 35% | tile 18.90%, top 10.34% | tile 16.81%, top 9.56% (`top-eco-d5c45ab`) | `make check-slvt_share` |
| hold buffers | under 8% of tile area | 5.81% (3,669 cells) | 6.56% (3,613 cells, `tile-route-5d8ec00`) | `make check-hold_buffers` |
| tile skew, latency |  | 46.8 ps, 333 ps | 55.0 ps, 315.6 ps (sign-off); the probe reads 340.5 ps on average at SS over the registers (`tile-route-5d8ec00`) | tile sign-off |
| port skew | 5% of the period (47.2 ps) | tile 23.7 ps; top 22.6 ps at FF, 15.3 ps at SS, 0 of 141 port registers over | top 34.4 ps at FF and 26.1 ps at SS, 0 of 153 port registers over (`signoff-top-6d47a24`); the tile's not read out here | sign-off `clocks` |
| skew across tiles and top | at most 100 ps | 81.8 ps at SS, 61.0 ps at FF, read flat over the registers alone (a `u_settings` register at 559.1 ps to a `u_tile2` register at 640.9 ps); the check left the SRAM clock pins out, and with them release 1.1's tree read 111.6 ps at SS and 101.8 ps at FF | the check counts the SRAM clock pins: after the ECO 89.9 ps at SS (a `u_collector` pixel-slot register at 569.7 ps to a `u_tile3` register at 659.7 ps) and 68.7 ps at FF, passing (`top-eco-d5c45ab`); the routed top before its ECO read 156.0 ps at SS (`top-route-ce7f90d-2`) | `make check-clock_skew` |
| flat timing | no negative slack | SS: +20.0 ps setup, +10.1 ps hold; FF: +7.4 ps hold, +203.9 ps setup; every pair of neighbouring tiles (worst +368.0 ps setup at SS, +46.1 ps hold at FF) and every tile against the top (worst +78.6 ps setup at SS, +8.8 ps hold at FF) passing | SS fails: -46.5 ps setup into five of `u_tile0`'s west input registers, driven by the top with edges up to 300 ps that the tile's view does not see; every tile pair (+365.6 ps) and every other tile against the top (+102.3 ps) pass, hold +19.9 ps; FF passes: +211.5 ps setup, +5.5 ps hold (`top-eco-d5c45ab`) | `make check-flat_timing` |
| tile-to-tile nets, reserved M6 | facing pins, within the channel plus 2 um; no wire on every third M6 track over the tiles | 1,491 nets pass; no shape on the 518 reserved tracks (67,599 M6 shapes over the tiles); the tile's LEF shows all 518 open | 1,491 nets pass; no shape on the 476 reserved tracks over each tile (72,544 M6 shapes); the tile's LEF shows all 476 open (`top-eco-d5c45ab`) | `make check-net_geometry` |
| IR drop | 1% tile, 2% top | own check: tile 0.614%, top 1.059% VSS and 0.985% VDD, 1.670% together against 3%; sign-off: tile 0.30%, top 0.66% | own check: tile 0.621% VDD and 0.518% VSS, top 1.075% VDD and 0.900% VSS, 1.696% together against 3% (`top-eco-d5c45ab`); sign-off: tile 0.20% (`tile-route-5d8ec00`), top 0.56% (`signoff-top-6d47a24`) | `make check-ir_drop`; sign-off `ir` |
| power, tile |  | 11.32 mW at TT on the workload | 11.77 mW at TT on the workload (`tile-route-5d8ec00`) | tile sign-off |
| power, top |  | 132.6 mW at TT, the eight tiles' 11.32 mW each included (an estimate: the SRAMs' power is their Liberty's and the plan's 1.5 mW) | 133.1 mW at TT, the eight tiles' 11.77 mW each included, an estimate as in 1.1 (`signoff-top-6d47a24`) | top sign-off |
| bench | every run passes | 12 of 12 on RTL; gate-level 24 of 24 on the top's synthesized and final netlists, each from three random starts and from all ones | 12 of 12 on RTL; tile gate-level passes in its sign-off | sign-off `bench`, `gatesim` |
| coverage | 90% lines and branches | top 99.74% lines, 99.35% branches; tile 100% | top passes (`--only coverage` at `a593047`); tile passes in its sign-off | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 26 of 30, 19 of 20; tile 30 of 30, 18 of 20 | top 27 of 30, 20 of 20 (`--only mutants`, run at `a593047`) | sign-off `mutants` |
| scan shift | every chain | tile: 4 chains of 1,471 flops; top: 9 chains, 56,655 flops with the tiles', on the ECO database | tile: 4 chains, 5,884 flops; top: 9 chains, 56,665 flops with the tiles', on the ECO's database (`top-eco-d5c45ab`) | `make check-scan-tile`, `make check-scan-top` |
| four-state reset check | no unknown control output | passed; bad input caught | not measured yet | `tests/xcheck/` |
| weight latency | at most 12 cycles | 12 | not measured yet | `tb/unit/run_network_unit.sh` |
| DRC, LVS | no class beyond a stock block's | 0 violations at both levels; LVS traced to the cells' pins (the kit has no LVS deck) | tile passes (`tile-route-5d8ec00`); top (`signoff-top-6d47a24`): LVS passes, DRC fails on one M7 bend (rule M7.AUX.3) in 345 of 1,722 windows | sign-off `drc`, `lvs` |

## Status

Closed:
- the specification, interface, integration notes and design-review table
  (doc/), the reference model and vectors (model/, tests/cases/);
- the self-checking bench (tb/), locked since release 1.1, with resets at
  every cycle of each transfer between clocks and from random starts;
- release 1.1: one `make signoff` from a clean clone gave SIGNOFF PASS at
  both levels with every own check passing (run `make-signoff-64a3595`),
  and `make signoff RELEASE=1` on its databases passed the release bars
  (run `make-signoff-87e05e2`);
- release 2.0's RTL (commit `a593047`, the accumulate stage alone), its
  formal comparison with release 1.1's stage in CI, and the sizes of both
  releases by unit (doc/spec.rst);
- supply pins: every stage from detailed placement on, at both levels,
  joins the cells' supply pins with dont_touch lifted and stops on any pin
  left on no net; the check's bad input fails in CI (`make
  test-supply-pins`);
- malformed tiles counted from the beats taken at the port, with the
  stalled-output case in `test=malformed` (fails on the old packer); the
  crossing's argument stated once in the specification; the interface and
  integration notes corrected in eleven places;
- the top's scan-shift check has a bad input of its own, a top chain cut at
  a middle flop (`make test-check-scan-top`), caught on the top's placed
  database (runs/2026-12-27-release-2.0-trial.rst);
- `make views`, which writes the hand-off views of both levels with a
  manifest and reads each one back, and the CI below.

Open for release 2.0:
- Flat timing into `u_tile0`'s west inputs (listed miss, `flat_timing` in
  signoff/pending). On the ECO's layout (run `top-eco-d5c45ab`) the flat
  check reads -46.5 ps of setup at SS into five west input registers of
  `u_tile0`, the only tile whose west inputs the top drives; the top's own
  timing through the tile's view reads the same pins at +6.4 ps or more.
  The tile's view is written for a sharp edge at its pins, and the top
  drives these pins with edges up to 300 ps (a BUFx2 on 44.7 fF), after
  which the tile's input hold cells are slower than the view says. Growing
  the drivers (run `top-eco-81fabb0`) left 754 wire-bound nets over 60 ps,
  the flat check at -29.8 ps and the flow's setup at -10.0 ps, and was
  taken out again. Not tried: a tile view whose constraints follow the
  input edge, or a buffer at each of these pins
  (runs/2026-12-28-top-eco-skew.rst).
- The top's DRC (listed, `mysid:drc:rule/M7.AUX.3` in signoff/pending):
  sign-off run `signoff-top-6d47a24` found one M7 bend at (325.17, 204.00),
  1 um inside `u_tile3`'s west edge near its top, in the 345 of 1,722
  windows it drew. It sits at the top end (y 204.0) of the top's VDD M7
  stripe at x 325.0: a VDD via6_7 of the power grid only 0.096 um wide (at
  x 325.224, y 203.984) sits at the stripe's east edge and its M7 pad
  reaches 11 nm past the stripe's end, which makes a step. It is the only
  via of that width at that height in the top's DEF. Nothing has been
  changed for it yet; the fix belongs in the power grid (flow/mysid/pdn.tcl)
  or in a scripted edit of the routed database. Every other sign-off
  group passes on the ECO's layout
  (runs/excerpts/2026-12-28-mysid-6d47a24-signoff.txt).
- The closing build, the release and its table.
- The packer's short-tile fix, the crossing's text and the skew check with
  the SRAM clock pins are in the RTL, constraints and checks on main; the
  skew passes on the ECO's layout (89.9 ps at SS, 68.7 ps at FF), and both
  levels wait for one layout to sign off without the flat miss and the
  DRC marker; the tile's sign-off (run `signoff-tile-5ea1d12`) passes. The
  layout still needs the top's ECO, so its scripts (flow/mysid/eco*.tcl,
  leaf_trim.tcl) stay in the build (`make top-eco`).
- The build time: the top's detailed routes now run at 14 threads, which
  has not been measured in a full build. Why the route leaves -22.8 ps of
  setup and -15.5 ps of hold to the ECO (release 1.1) is read only as far
  as the leaf trim: the trim on the global route did not serve.
- Stream inputs keep about one hold cell each, which their 0.0 ps minimum
  input delay calls for (release 1.1: 43 on 41 of 42 inputs, the worst hold
  path of the design through one at +7.1 ps).
- Three mutants survive that no port can see (27 of 30); each is argued in
  tb/README.rst.

RTL changes after the freeze need a reason from a report, a review or a
failing test.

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
(tested where it stands, by the top's bench), the formal comparison of the
accumulate stage with release 1.1's and its two planted differences, the
tile through placement with its floorplan check and that check's bad-input
test, the supply-pin check's bad input on the placed tile, `signoff run
--early` on the placed tile and on the top's synthesized netlist, and the
four-state reset check with its bad input. It takes about 30 minutes on 8
cores. `.ci/run` installs pytest if it is missing and calls it.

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
(`FLOW_THREADS`) whatever the machine, and the top's route, final report and
ECO at 14 (`ROUTE_THREADS`), since they run once the tile's sign-off is
done. It needs the machine to itself,
because the top's detailed router holds up to 28 GB on a machine of 47 GB.

Every stage has a key of its inputs' content and rebuilds only when that
key changes, so a build folder that outlives a session goes on from the
stage where it stopped. Release 1.1's closing run `make-signoff-64a3595`
took, at 8 threads throughout:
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
