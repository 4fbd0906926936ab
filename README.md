# Mysid-SR

Mysid-SR is a 2x learned super-resolution engine for a TV and camera SoC. It
takes 32x32 luma tiles with a four-pixel halo on a 40-bit AXI4-Stream and
returns 64x64 tiles: a four-layer 3x3 INT8 network computes a residual from
the top 8 bits of luma, which is blended by a Sobel-indexed table onto a
4-tap two-phase polyphase baseline. Eight hardened MAC tiles (`mac_tile`) sit
in a row under a top (`mysid`) with ten SRAMs, in ASAP7 at 1.06 GHz (943 ps).

![Routed mac_tile, 99.36 um square](runs/mac_tile_routed.png)

The design is **not signed off**. The tile `mac_tile` is routed to GDS and
its full `signoff run` gives SIGNOFF PASS. The top `mysid` is routed to GDS
with 0 routing violations; its first full `signoff run` gives SIGNOFF FAIL
(setup -29.5 ps, hold -3.7 ps, clock and pin slew; see Status,
runs/2026-12-24-top-routed.rst and runs/2026-12-24-top-eco.rst). The
crossing, equivalence and RTL entries missing from that run now pass.

![Routed mysid, 884.5 x 215.7 um](runs/mysid_routed.png)

## Targets and results

Figures from commit `cd77d1f` (RTL, unchanged since), `dee68a9` (tile GDS and
sign-off), `e1d048c` (top placement), `4e53992` (top clock tree, route, GDS
and first sign-off, run `top-route-1`) and `e97e084` (flat skew check on that
database). Records are in
[runs/](runs/README.rst).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS, 5% OCV | tile routed: +1.7 ps setup, +3.8 ps hold (sign-off); top routed: -29.5 ps setup (45 endpoints), -3.7 ps hold (1 endpoint) (sign-off) | `signoff run` on each level; run `top-route-1` |
| tile period at 16 MACs | at most 16,384 cycles | 16,384 with both streams at the tile rate | bench `workload` |
| MACs per tile | 16 to 24 | 16 (`MAC_LANES` = 2) | bench `workload` |
| tile cells | 21,000 planned, locked 42,000 | 42,745 after synthesis (47,212 at three lanes), 46,548 placed | runs `tile-synth-1`, `tile-route-1` |
| top cells | 32,000 planned | 44,633 after synthesis, 45,145 placed | run `top-place-4` |
| tile outline | square, 58% start | 99.36 um, 68.3% routed | run `tile-route-1` |
| top outline | from the tile | 884.5 x 215.7 um | run `top-place-4` |
| SLVT share | at most 35% | tile 18.9% routed; top 10.6% routed | `make check-slvt_share` |
| hold buffers | under 8% of tile area | 5.81% (3,669 cells) | `make check-hold_buffers` |
| tile skew, latency | | 46.8 ps, 333 ps | tile sign-off |
| IR drop | 1% tile, 2% top | tile 0.614% at 25 mW (own check, top's M7 feed); 0.30% in sign-off; both levels together 1.670% (own check, routed top); top's sign-off ir passes | `make check-ir_drop`; sign-off |
| skew across tiles and top | at most 100 ps | 101.9 ps at SS, 85.2 ps at FF, read flat (routed base top, check of `e97e084`) | `make check-clock_skew` |
| flat timing | no negative slack | slow setup -36.4 ps, fast hold -3.7 ps (routed top) | `make check-flat_timing` |
| power, tile | | 11.32 mW at TT on the workload | tile sign-off |
| bench | every run passes | 10 of 10, on RTL and on the tile's netlists | `signoff run --only bench,gatesim` |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff run --only mutants` |
| scan shift | every chain | tile: 4 chains of 1,471 flops pass; top: 9 chains, 56,655 flops with the tiles', pass (placed top) | `make check-scan-tile`, `make check-scan-top` |
| four-state reset check | no unknown control output | passed; bad input caught | `tests/xcheck/` |
| weight latency | at most 12 cycles | 12 | `tb/unit/run_network_unit.sh` |

## Status

Closed: the specification, interface and design-review table (doc/), the
reference model and vectors (model/, tests/cases/), the full RTL of both
levels (rtl/), the self-checking bench (tb/), both levels placed at 943 ps
from committed files, the tile routed to GDS with its views (LEF, and
Liberty for SS, TT and FF, each from a session of its own) and a passing full
sign-off, the project's own checks (checks/), and the CI below.

RTL freeze: the RTL is frozen at commit `cd77d1f`. Later RTL changes need a
reason from a report, a review or a failing test.

Open (each with its row in signoff/pending):
- The top's sign-off (run `top-route-1`, on the routed base database):
  setup -29.5 ps at func/SS on collector write data, hold -3.7 ps at FF,
  clock-pin slew of 152 ps at TT behind the collector's pixel clock gates,
  and 157 pins over the slew limit at SS. The crossing, scan-input and
  register-packing entries added since make crossings, equiv and rtl pass
  on that database (runs/2026-12-24-top-eco.rst).
- The timing ECO on the routed top (`make top-eco`, flow/mysid/eco.tcl).
  Its first run here (`top-eco-1`) routed to 0 violations but lost setup
  (-106.1 ps in sign-off) to a fresh global route and an over-sized SRAM
  clock gate, and was not adopted; clock-pin slew fell there from 152.2 ps
  on 86 pins to 90.4 ps on 20. The second run (`top-eco-2`, which routes
  along the routing stage's guides) did not finish its detailed route in
  the session; its outcome is not known. Sign-off and the
  checks judge the routed base database.
- Own checks on the routed base top that miss: skew 101.9 ps against 100 ps
  (the top's own tree), flat timing (slow setup -36.4 ps, fast hold
  -3.7 ps), and top M6 shapes on the reserved tracks over the tiles. SLVT
  share, IR drop and the top's scan chains pass. The bad-input tests of
  clock_skew, net_geometry, flat_timing and ir_drop fail their checks on the
  routed top, as they should.
- `make signoff` has not run end to end (see Full build).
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

It runs the model's tests, `signoff run --only lock,design,bench,coverage`
and `--only mutants` on `mysid`, `--only lock,design,bench` on `mac_tile`
(tested where it stands, by the top's bench), the proof behind one surviving
mutant, the tile through placement with its floorplan check and that check's
bad-input test, `signoff run --early` on the placed tile and on the top's
synthesized netlist, and the four-state reset check with its bad input. It
takes about 20 minutes on 8 cores. `.ci/run` installs pytest if it is
missing and calls it.

## Full build

    make signoff

rebuilds both levels from a clean checkout to GDS, runs `signoff run` on
each level and then the project's checks with their bad-input tests. It has
not yet run end to end. From a clean clone of `810cae5` on 8 threads
(started 15:13, ended by hand at 20:30 once both GDS were written) it
rebuilt the tile to its views in 51 minutes, the top to its clock tree in 61
more, and the top through routing, final report and GDS in 3 h 26 min more,
of which detailed route took about 2 h 20 min: it shared the machine with
the ECO runs `top-eco-1` and `top-eco-2`, and its router was held for 16
minutes so that two routers never ran at once. Against the incremental
build, the top's `4_cts.odb`, `5_route.odb`, `6_final.odb` and `6_final.v`
and the tile's LEF, netlist and three Liberty views are identical (MD5);
the SPEFs differ only in their `*DATE` line; the GDS files have the same
size and differ in 1,362 bytes (a geometric comparison was not run); the
top's `5_1_grt.odb` differs in size, which was not looked into, while the
routed database after it is identical. The sign-off steps were not reached:
they need about 2.5 hours more (the tile's `signoff run` takes 20 minutes,
the top's 80 with 6 jobs, of which drc 4,825 s, and the checks about an hour
with the top's scan shift at 33 minutes). Without other load, the
incremental build's top took 44 minutes for global route, about 50 for
detailed route and 12 for the final report and GDS.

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
| tests/ | generated cases, model tests, floorplan and four-state checks |
| runs/ | run table, records and pictures |

Results go to `build/`, which is never committed.
