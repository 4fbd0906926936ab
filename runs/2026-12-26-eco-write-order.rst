The ECO's second route: its input database was changed by the extraction (run ``make-signoff-126c8b2``)
======================================================================================================

This record follows :doc:`2026-12-25-make-signoff-04fb387`. There, the ECO's
repair stage failed in its second detailed route, with 2,399,788 violations
after the first pass, 240 zero-length segments and 7,741 nets with a pin that
was never reached. It did so on every database that the ECO's first route had
written.

Cause: the first stage wrote its database after extracting it
----------------------------------------------------------------

At ``04fb387`` the first stage (``flow/mysid/eco.tcl``) ended with:

.. code-block:: tcl

   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(RCX_RULES)
   write_spef $::env(RESULTS_DIR)/eco_route.spef
   orfs_write_db $::env(RESULTS_DIR)/eco_route.odb

``extract_parasitics`` orders every net's wires again in memory (odb
``orderWires``), and that rewrite does not keep their geometry. OpenROAD issue
#11471 ("extract_parasitics corrupts the routing it measures") reports the same
thing on another kit. The flow's own final report writes ``6_final.odb``
before it extracts.

Probe on the tile (``runs/probes/orderwires.sh``, 3 threads each). Input: the
tile's signed-off ``6_final.odb`` from the kept build folder. The detailed
router's own checker (``drt::check_drc``) ran on that database as it stands.
It ran again on the same database after one session of
``extract_parasitics`` and ``write_db``. 46,403 nets had wires in both.

=========================  ==============  =========================
marker type                as routed       extracted, then written
=========================  ==============  =========================
Lef58EolKeepOut            117             10,000 (the report's cap)
Corner Spacing             31              10,000 (cap)
Metal Spacing              27              10,000 (cap)
Lef58SpacingEndOfLine      18              10,000 (cap)
Min Width                  2               0
Short                      0               10,000 (cap)
Rect Only                  0               10,000 (cap)
Min Area                   0               10,000 (cap)
Lef58Enclosure             0               4,926
NS Metal                   0               1
all                        195             74,927 (at least)
=========================  ==============  =========================

The 195 markers on the routed tile come from the router's checker alone. The
tile's sign-off ``drc`` (the kit's deck) passes on the same layout. So this
probe shows the change in the wires; it does not rate the 195.

The same cause also fits the RSZ-0074 stops. Every start of the repair work
that met RSZ-0074 ran on wires reordered by an extraction: at ``607d907`` in the
same session, and at ``04fb387`` in the session that wrote ``eco_route.odb``.
This is inferred from the order of the commands. No separate probe was run.

Fix
---

- ``126c8b2``: the first stage writes ``eco_route.odb`` and its SDC first, and
  extracts after that.
- ``597e9dc``: ``tests/write_order/check.py`` reads every Tcl script under
  ``flow/`` and fails if a database is written after ``extract_parasitics``
  in the same script. ``make ci`` runs it. It passes on ``flow/`` (33 scripts,
  2 of which extract). It fails on the first stage's script of ``04fb387``
  (``eco.tcl:373``). Its bad-input test (``tests/write_order/bad_input.py``)
  checks three cases: write after extraction must fail, write before must
  pass, and an empty folder must fail as unreadable.
- ``70aed59``: the repair stage again repairs slew and capacitance on the
  route, ahead of setup and hold, with the same RSZ-0074 handling. If that
  repair still stops, the stage goes on without it and logs FLW-0977.

Because the first stage's script changed, its key changed too, and the kept
``eco_route.odb`` no longer counts. ``make top-eco`` was started again in the
kept build folder at ``126c8b2``. The clone moved to ``70aed59`` while the first
stage was still routing. The repair stage's key is computed only when that
stage starts, so it covers the new ``eco_repair.tcl``.

The ECO again, at ``126c8b2`` and ``70aed59``
----------------------------------------------

The flow ran at 8 threads. Beside it ran only the probe, a local CI run and
the tile's sign-off, for 5 to 14 threads in all.

First stage (``5_4_eco.log``). It made the same edits as in
``make-signoff-04fb387``: 397 trim buffers taken out of 281 leaves, 65 stream
hold cells out, 12 clock drivers resized, 38 slew buffers, 4 Vt swaps for
setup. Its route touched the same nets as before: 3,243 cells beside the
changed ones, 7,152 nets touched and 6,690 to route. The route's passes left
14,770, 1,352, 832, 35, 14, 14 and 0 violations, in 104.4 minutes at a peak
of 27.6 GB.

Repair stage (``5_5_eco_repair.log``), on the database written before the
extraction:

.. code-block:: text

   [INFO FLW-0960] after the route, extracted: setup 4.2 ps (TNS 0.0), hold -25.2 ps (TNS -415.4)
   [INFO FLW-0970] before the early-leaf trim: 8669 top registers at 579.0 to 642.0 ps (mean 611.7, late arrivals)
   [INFO FLW-0970] after the early-leaf trim (157 trim buffers at 19.5 ps in front of 154 leaves, 311 nets estimated): 8669 top registers at 599.6 to 642.0 ps (mean 616.0, late arrivals)
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 14 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 113 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0960] after setup and hold repair (0 nets held dont_touch): setup 12.5 ps (TNS 0.0), hold 10.2 ps (TNS 0.0)
   [INFO FLW-0961] ECO repair route: 3961 nets touched, 3961 to route, 3451 of them with their old wires removed.
   [INFO FLW-0965] ECO repair route: detailed route in 67.8 min, 3451 nets with wires removed in all.

No RSZ-0074 occurred, and no net had to be held ``dont_touch``. The second
route's passes left 5,470, 480, 351, 7 and 0 violations, against 2,399,788
after the first pass at ``04fb387``. It printed no zero-length segment, no
unreached pin and no connectivity break.

The flow's final report (``6_finish.rpt``) on that database showed:

- setup +15.18 ps, TNS 0;
- hold +5.85 ps (``s_axis_tvalid`` to ``s_axis_tready``);
- 2 pins over the slew limit, the worst 4.1 ps over;
- capacitance passing.

Sign-off and checks on that database (killed part-way)
------------------------------------------------------

``make -k -j 4 signoff-top signoff-views`` and the top's checks were started
on that database. The tile's sign-off and checks had already run beside the
first stage, with ``SIGNOFF PASS mac_tile: 26 passed``. Results reported before the
run was stopped:

- ``signoff run``:
  - slack: every timing item passes (36 of 37). The one miss is the pending
    row ``mysid:slack``, under which nothing fails any more.
  - electrical: 2 pins over 320 ps at SS, ``place20233/Y`` at 324.1 ps and
    ``place20268/Y`` at 322.4 ps. Capacitance passes.
  - grid: 4,948 supply pins on no net.
  - size, placement, crossings, structure, design, equiv, bench, corners and
    parasitics pass.
- Own checks:
  - ``make check-clock_skew``: 84.2 ps at SS and 61.4 ps at FF against 100
    ps, which passes. The span runs from
    ``u_collector/g_pixel[35].pixel_value[29]`` at 556.9 ps to a ``u_tile2``
    register at 641.1 ps.
  - ``make check-flat_timing``: slow setup -13.1 ps (``s_axis_tdata[4]`` to
    ``u_packer/skid_data_q[4]``), which fails. Fast hold passes at +7.4 ps.
    Every pair of neighbouring tiles passes, and so does every tile against
    the top.
  - ``make check-ir_drop``: 1.670% with the tiles, which is within its limit.
    The check still fails, because 2,474 cells drawing 2.154 mW are on
    neither VDD nor VSS (such as ``mysid_flops_clk_1``).
  - slvt_share (top 10.34%) and net_geometry (1,491 tile-to-tile nets, no
    wire on a reserved track) pass, and so do their bad-input tests.

The run was stopped once the grid and electrical misses were known. Both are
fixed without a new route, and a new database was to follow. Its drc, lvs,
ir, power, routing, clocks and gatesim results were not reported before the
stop, so this record gives none.

The cells on no supply net are the clock tree's own buffers, made with odb
in ``flow/mysid/clock_trunk.tcl``:

============================================  =====
cells                                         count
============================================  =====
``mysid_trim_clk_*`` (BUFx4f)                 2,201
``eco_trim_clk_*`` (BUFx4f, repair stage)     157
``mysid_pad_clk_*``                           70
spine, tile, flops, leaf, gates, delay, root  46
============================================  =====

These cells are held ``dont_touch``, and ``global_connect`` passes over such
cells. So neither the repair stage's ``global_connect`` nor the final
report's joined them.

Last stage of the ECO (``617c8c6``, ``9776157``)
-------------------------------------------------

``make top-eco`` now ends in a stage of its own, with its own key:

- ``flow/mysid/eco_extract.tcl`` extracts ``eco_repair.odb`` in a session
  that writes no database.
- ``flow/mysid/eco_finish.tcl`` reads that extraction. It swaps the driver of
  each pin over the slew limit to its SLVT twin, which has the same outline.
  It then lifts ``dont_touch`` for ``global_connect``, joins every supply
  pin, puts ``dont_touch`` back, and fails (FLW-0979) if any supply pin is
  still on no net. It writes ``6_1_fill.odb`` for the final report and GDS.

Neither step moves a shape. A trial of ``eco_finish.tcl`` on ``eco_route.odb``
(in a scratch variant, since removed):

.. code-block:: text

   [INFO FLW-0981] 2 pins over their slew limit before the Vt swaps, place20233/Y 324.1 ps, place20268/Y 322.4 ps.
   [INFO FLW-0984] place20233: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL.
   [INFO FLW-0984] place20268: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL.
   [INFO FLW-0981] 0 pins over their slew limit after 2 Vt swaps.
   [INFO FLW-0978] Supply pins on no net before: 4714 (such as mysid_flops_clk_1/VDD).
   [INFO FLW-0978] 2317 cells held dont_touch, released for global_connect and held again.
   [INFO FLW-0978] Supply pins on no net after global_connect: 0 (of 4714 before).

Before the ``dont_touch`` release was added (``617c8c6``), the same trial
joined 80 of 4,714 pins and stopped at FLW-0979. That stop is the stage's own
check, seen to fail on a bad input.

While the build folder's stamps were being split for the new stage, the
repair stage's key was written after its stamp. That left the stamp older
than the key, so ``make`` ran the repair stage again and removed its
database. The run repeated the same edits: the same 3,961 nets touched, and
the same 851 violations at 10% of the first pass.

The ECO's last stage and the top's checks (run ``make-signoff-9776157``)
------------------------------------------------------------------------

At ``9776157``, ``make top-eco`` ran these stages:

- the repair stage again, with the same log lines as above and a second
  route of 69.9 minutes;
- the extraction, the last stage, the final report and the GDS.

The log lines of the last stage, and the flow's final report, are in
``runs/excerpts/2026-12-26-mysid-9776157-eco-finish.txt``:

- setup +15.2 ps and hold +5.9 ps in the stage's own view;
- 2 Vt swaps, after which no pin is over its slew limit;
- 4,948 supply pins on no net before, and 0 after;
- final report: TNS 0, worst setup slack +15.18 ps, 0 slew violations (the
  worst slew slack is +1.4 ps), capacitance slack +7.0 fF.

Picture: ``runs/mysid_eco_9776157.png``. It was drawn by
``flow/common/layout_png.py`` from ``6_final.def`` with the kit's LEFs and
the tile's abstract, with power hidden, and shows outlines only.

The project's own checks on that database:

- ``make check-clock_skew``: 84.2 ps at SS (``u_collector`` register at
  556.9 ps to a ``u_tile2`` register at 641.1 ps) and 61.4 ps at FF, against
  100 ps: PASS.
- ``make check-flat_timing``: slow setup -13.1 ps (``s_axis_tdata[4]`` to
  ``u_packer/skid_data_q[4]``): FAIL. Fast hold +7.4 ps: PASS.
- ``make check-ir_drop``: top 0.984% on VDD and 1.059% on VSS; both levels
  together 1.670% against 3.0%; no cell off its supply nets: PASS.
- ``make check-slvt_share``: top 10.34% (6,150 of 59,465 cells): PASS.
- ``make check-net_geometry``: PASS.

The top's ``signoff run`` (``-j 10``) on that database was stopped once
timing had reported (``runs/excerpts/2026-12-26-mysid-9776157-signoff.txt``):

- These groups passed: size, structure, design, placement, crossings, equiv,
  parasitics, grid, corners, bench, coverage, sdc, exceptions and
  constrained.
- slack, clocks and electrical each failed on one item only: a pending row
  under which nothing fails any more, which sign-off asked to have removed.

``5f048be`` removes those three rows and the clock-skew row. It also updates
the flat-timing row. A full ``signoff run`` (``-j 12``) with that pending
list was then started on the same database.

Flat timing's slow-setup miss is on a path where the top's own timing
passes: the flow's final report gives +15.18 ps on the same path. The SDC's
port budgets count from a register clock pin at the mean clock arrival
(``at_mean_arrival``). Read flat, that mean takes in the tiles' 47,072
registers, which arrive at 572 to 641 ps against 557 to 600 ps for the top's
own. The reference pin therefore moves later, and the input delay with it.
A trial tested this (``runs/probes/flat_reference.sh``). It ran the flat
check at the slow corner with a trial copy of the SDC, in which the budget
helper's register list leaves out every clock pin under ``u_tile*``. That is
how sign-off's session of the top measures the mean, since it leaves
hardened blocks out. Results:

.. code-block:: text

   PASS setup whole design             11.6 ps  s_axis_tdata[4] -> u_packer/skid_data_q[4]$_DFFE_PP_/D
   PASS hold  whole design             10.0 ps  u_sram_wgt/u_macro/rd_out[56] -> u_engine/stage_b_data[56]$_SDFF_PN0_/D

So the miss comes from where the port budget's reference pin is chosen,
not from the layout. The project's check still measures the mean over every
register that it reads, and so it still fails. Making it measure the way the
sign-off session does needs a change to the check and a fresh run of its
bad-input test. Neither has been done.

The top's full sign-off with the pending list of ``5f048be``
-------------------------------------------------------------

``signoff run signoff/mysid.toml -j 12 --record --out build/signoff/mysid``
ran on the same database, from the build folder's checkout of ``5f048be``.
By the time the repository landed, it had printed PASS for 23 groups and no
failure (``runs/excerpts/2026-12-26-mysid-5f048be-signoff.txt``):

- size, design, structure, placement, crossings, equiv;
- bench, coverage, mutants, gatesim;
- parasitics, electrical, slack, corners, grid;
- constrained, exceptions, clocks, sdc, macros;
- power, lvs, ir.

Its drc had started last, after about 19 minutes; in ``make-signoff-b8c905b``
it took 42 minutes. drc had not reported, and neither had the groups left
after it. The session's end stopped the run. So that run produced no SIGNOFF
line, and the top is not signed off.
