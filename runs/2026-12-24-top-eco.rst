Top: sign-off entries, flat skew, and the timing ECO on the routed top
======================================================================

This record follows :doc:`2026-12-24-top-routed`. It starts from the routed
base database of run ``top-route-1`` (commit ``810cae5``), which it does not
change, and covers the sign-off entries that were still untested, a new
reading of clock skew, and two runs of the ECO stage (``make top-eco``,
``flow/mysid/eco.tcl``). Every flow step ran with 8 threads.

Sign-off entries
----------------

``signoff run signoff/mysid.toml --only rtl,equiv,crossings -j 2`` on the
routed base database:

- crossings: the entries of ``810cae5`` (the six request and acknowledge
  synchronizers, the core-in-reset level and the two qualified groups) leave
  no unlisted crossing: 7 of 8 items passed, the eighth only asking to remove
  the pending row.
- equiv and rtl: the first run stopped both checks with ``error run:
  [[inserted]] ports: u_tile*/scan_in* matches no port of the final
  netlist``. A tile's scan input is an instance pin, not a port. The
  ``[[inserted]]`` entry now holds ``u_tile*/scan_in*`` at 0 instead, with
  ``scan_en`` and ``test_mode``: in functional mode each tile's scan enable
  is the top's ``scan_en``, 0, and a tile reads no scan input. equiv then
  passed 6 of 7 items in 45 s, the seventh only asking to remove the pending
  row.
- rtl: synthesis packs each two-entry register array of the output scaler
  into one register named after entry 0 (``product_high_q[0]`` of 36 bits,
  ``high_lower_q[0]``, ``high_upper_q[0]`` and ``low_lower_q[0]`` of 26 bits
  in ``1_2_yosys.v``). The check paired most of them, but found no partner
  for 17 bits of ``product_high_q`` and of ``high_lower_q``, and so could not
  prove the next state of the 12 ``pair_high_q`` bits that they feed. A
  ``[[retimed]]`` entry names the two RTL arrays; what they feed rests on the
  gate-level random runs (gatesim passed 20 of 20 on this database). rtl then
  passed 6 of 7 items in 390 s (2,024 s before), the seventh only asking to
  remove the pending row.

The three pending rows are removed. No RTL change was needed.

Clock skew, read flat
---------------------

The ``clock_skew`` check put each tile's registers at its clock pin's
arrival plus an insertion delay from a separate tile session. That session
read ``constraints/mac_tile_func.sdc``, which drives ``clk`` with a BUFx2,
and so put the tiles' registers at 699 to 760 ps at SS. Read flat (both
netlists, each tile's parasitics by instance, as ``flat_timing`` reads
them), the same registers sit at 637 to 698 ps. The check now reads the
design flat (``e97e084``). On the routed base database::

    slow: u_tile3: 5884 registers at 636.7 to 683.5 ps
    slow: top: 8669 registers at 620.8 to 722.7 ps
    slow: skew 101.9 ps, from u_collector/g_pixel[4].pixel_value[36]$_DFF_P_/CLK at 620.8 ps to u_feeder/feed_addr[2]$_SDFFE_PN0P_/CLK at 722.7 ps
    fast: skew 85.2 ps, from u_collector/g_pixel[9].pixel_value[10]$_DFF_P_/CLK at 364.4 ps to u_tile6/u_window/g_slot[0].g_column[4].stored[24]$_DFF_P_/CLK at 449.6 ps
    FAIL clock_skew: 101.9 ps against 100 ps

The miss is now the top's own tree: its gated collector groups arrive
earliest (620.8 ps) and ungated leaves in the feeder and packer latest. The
bad-input test (three delay cells ahead of ``u_tile3/clk``) fails the check
at 236.5 ps, as it should (``make test-check-clock_skew``).

First ECO run (``top-eco-1``, commit ``30111e9``)
--------------------------------------------------

The stage now sizes clock drivers one step a round while a register or SRAM
clock pin is over 55 ps at SS, splits a leaf still over between two new
buffers, repairs data slew (``repair_design``), then setup (functional case
analysis) and hold, and pads new and resized cells by a site::

    [INFO FLW-0963] ECO: 81 clock drivers resized, 62 clock buffers added to split leaves.
    [INFO RSZ-0038] Inserted 54 buffers in 62 nets.
    [INFO FLW-0960] functional setup before the ECO: setup -46.8 ps (TNS -419.3), hold -74.8 ps (TNS -4090.5)
    [INFO RSZ-0032] Inserted 123 hold buffers.
    [INFO FLW-0961] ECO: 310 cells new, resized or moved, 3505 with their neighbours; 6269 nets to reroute.
    [ERROR DRT-1231] Pin u_engine/stage_b_data\[51\]$_SDFF_PN0_/SE does not have access point

Setup repair reached +5.4 to +5.8 ps by its estimate. The incremental route
stopped again at DRT-1231, halfway through its first pass, on a scan-enable
pin beside a changed cell, as both runs of the earlier record did. The
stage's fallback then destroyed every signal wire and ran a fresh global
route (2.5 minutes, 1,050,649 um) and detailed route: 19,385 violations,
then 2,817, 1,805, 52, 5, 5 and 0, in 1 h 57 min with a peak of 26.1 GB
(the clean rebuild's routing ran beside it).

``signoff run --only slack,clocks,electrical`` on its database
(``runs/excerpts/2026-12-24-mysid-eco1-timing.txt``):

- clock-pin slew at TT: 90.4 ps on 20 of 9,589 pins (152.2 ps on 86 before).
- setup -106.1 ps at func/SS, ``u_collector/write_data[62]`` to
  ``u_sram_x0/u_macro/wd_in[62]``, 63 endpoints; hold -27.2 ps at FF.
- port skew of ``clk`` 67.3 ps at SS against 47.2 ps: the packer's port
  registers on ``clkbuf_leaf_205``, which was split.
- 308 pins over the slew limit at SS (157 before), 5 over capacitance.

Diagnosis, from the flow's final report and a report of the same path on
the base database: the SRAM's clock gate went from ICGx1 to ICGx5 (the
55 ps aim applied to the SRAM pin too), which took 111 ps off the SRAM's
capture clock (gate delay 169.4 to 58.1 ps); and the fresh global route
gave the write-data net ``col_wdata[62]`` 50.7 fF where the routing stage
had given it 28.2 fF, after the repairs had judged the old wiring. The
database was not adopted.

Second ECO run (``top-eco-2``)
------------------------------

Changes: the SRAM clock pins get an aim of their own, 200 ps at SS
(``ECO_MACRO_CLOCK_SLEW``; the flow's extraction read 377 ps where sign-off
read 496 ps), so their gates grow only as far as the slew limit asks; only
leaves below a clock gate are split, ungated ones are only sized; and the
route keeps the routing stage's guides: the incremental global route gives
new guides to the touched nets, every signal wire that has guides is
destroyed, and the detailed router rebuilds all of them along the guides.
There is no incremental attempt any more::

    [INFO FLW-0963] ECO: 52 clock drivers resized, 22 clock buffers added to split leaves.
    [INFO FLW-0960] functional setup before the ECO: setup -29.5 ps (TNS -227.9), hold -56.5 ps (TNS -2825.2)
    [INFO RSZ-0032] Inserted 84 hold buffers.
    [INFO FLW-0961] ECO: 223 cells new, resized or moved; 60384 nets rerouted along their guides.

Setup repair ended at +5.4 ps by its estimate (14 cells resized, one pin
swap), data-slew repair added 54 buffers.

Its detailed route had 19,901 violations after the first pass (19,385 in
``top-eco-1``, 19,867 in the routing stage) and was at 15,241 a third of the
way through its second pass when these files were committed. It did not
finish in this session: it has no database, no final report and no sign-off,
and its outcome is not known. Its route waited 80 minutes for the clean
rebuild's router, so that two routers never held memory at once.

Bad-input tests of the checks on the routed top
-----------------------------------------------

Each test plants a fault in a copy of the routed base top and passes only
when its check fails on it:

- ``make test-check-clock_skew`` (flat reading): three delay cells ahead of
  ``u_tile3/clk`` raise the skew from 101.9 to 236.5 ps: ok.
- ``make test-check-net_geometry``: from 15 problems on the unchanged input,
  an M6 wire on a tile's reserved track, an M6 wire of a top net over
  ``u_tile3``, ``u_tile4`` one M4 track higher (2,135 problems) and 4 um
  more wire on ``westward_data[128]`` each add problems: ok.
- ``make test-check-flat_timing``: heavy loads on the tile outputs give
  -414.4 ps of setup between ``u_tile1`` and ``u_tile2`` (from -36.4 ps):
  ok.
- ``make test-check-ir_drop``: with 13 VDD straps on M5 removed over the
  middle third of the tile, the drop rises from 1.67% (a pass) to 9.130% in
  the tile and 10.114% together: ok.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` from a clean clone of ``810cae5`` started at
15:13 and wrote the top's GDS at 20:30; it was then ended by hand before its
sign-off steps. Tile to views: 51 minutes; top to its clock tree: 61
minutes; top routing, final report and GDS: 3 h 26 min, of which the
detailed route took about 2 h 20 min beside the two ECO runs (held for 16
minutes while the first ECO routed). Its detailed route went through
19,867, 2,648, 1,759, 60, 24, 11, 11 and 0 violations, as the incremental
build's did. Against the incremental build: the top's ``4_cts.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.v`` and the tile's LEF,
netlist and Liberty views are identical (MD5); both SPEFs differ only in
their ``*DATE`` line; the GDS files have the same size and differ in 1,362
bytes (not compared geometrically); the top's ``5_1_grt.odb`` differs in
size (not looked into), while the routed database after it is identical.

Next
----

- Finish ``top-eco-2``, sign it off in full (drc included) and, if it
  beats the base database, point ``TOP_FINAL`` and ``[files]`` at it.
- Move the clock fixes into the tree stage: the collector's pixel-clock
  leaves and some ungated leaves span long wires (158.6 ps at SS on
  ``g_pixel[24]``'s leaf), and the gated collector groups arrive earliest,
  which sets the 101.9 ps of skew.
- Keep the top's M6 off the tiles' reserved tracks (a routing obstruction
  on M6 over each tile in the routing stage).
- Mend the input path ``s_axis_tlast`` to ``u_packer/after_last_q`` that
  flat timing misses by 36.4 ps.
- Run ``make signoff`` end to end on an otherwise idle machine: about 3
  hours to both GDS and 2.5 more for sign-off and the checks.
