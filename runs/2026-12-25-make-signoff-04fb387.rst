The closing run's ECO, taken up again (runs ``make-signoff-607d907`` and ``make-signoff-04fb387``)
================================================================================================

This record follows :doc:`2026-12-25-make-signoff-98fa896`. That run's build
folder keeps every stage up to the top's routed base, with its stamps. Its
``make signoff`` was started there again twice in a later session, each time
after the clone was fast-forwarded: at ``607d907`` and at ``04fb387``. The
flow ran at 8 threads as before, and the machine had nothing else heavy on it
apart from the side runs named below.

What ran again, and what did not
--------------------------------

- The stage keys hash their inputs' content. The tile's abstract key had
  changed (it now names ``flow/common/derated_checks.tcl``), so the tile's LEF
  and Liberty views were written again. They came out byte-identical to the
  earlier ones: ``mac_tile.lef`` sha256 ``6f87efec…``, ``mac_tile_ss.lib``
  ``dded52da…``, ``mac_tile_ff.lib`` ``a608eb55…``, as the top's synthesis key
  recorded them. No top stage before the ECO ran again.
- The tile's ``signoff run`` ran again, since ``make signoff`` always runs it:
  ``SIGNOFF PASS mac_tile: 26 passed``. Its checks and bad-input tests passed
  again (the scan-shift test caught chain 2 cut at its middle flop).

First start, at ``607d907``: the ECO's route runs once, then RSZ-0074
---------------------------------------------------------------------

``607d907`` frees, before the ECO's route, the wires of every signal net of the
cells within a micron of a changed cell, in its row or the rows it touches.
In ``make-signoff-98fa896``, the router had stopped at DRT-1231 in its third
pass on a register that no edit had touched, and had started again from its
first pass. Log lines of the ECO (``5_4_eco.log``, copied here before the
next start removed the log):

.. code-block:: text

   [INFO FLW-0968] 3243 cells beside the changed ones, 5228 signal nets.
   [INFO FLW-0961] ECO route: 7152 nets touched, 6690 to route, 6258 of them with their old wires removed.
   [INFO FLW-0965] ECO route: detailed route in 97.9 min, 6258 nets with wires removed in all.
   [INFO FLW-0960] after the route, extracted: setup 4.2 ps (TNS 0.0), hold -25.2 ps (TNS -415.4)
   [INFO RSZ-0046] Found 148 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_output/u_scaler/_7747_/Y' and net 'u_output/u_scaler/_3885_' at grid (355965, 61275): found route to 1 pins, expected 2

The route ran once, with no DRT-1231. Its passes left 14,770, 1,352, 832 and
35 violations, then 14 and 0 in its last passes, in 97.9 minutes (the
earlier route with fewer nets freed had left 5,534 after its first pass). Its
extracted result had setup at +4.2 ps and hold at -25.2 ps in the ECO's view.

The hold repair put in 83 hold buffers. The slew repair after it then
stopped with RSZ-0074: the incremental global route of a net split by a hold
buffer reached only one of its two pins. The ECO kept no database after its
route, so all 98 minutes of routing were lost.

The fix (``04fb387``):

- The ECO runs in two stages, each with its own database and stamp:
  ``flow/mysid/eco.tcl`` runs up to the first route and its extraction, and
  writes ``eco_route.odb``; ``flow/mysid/eco_repair.tcl`` then repairs and
  routes again. A stop in the second stage no longer costs the first.
- The repair stage repairs slew before hold, and once more after it. The
  round after hold gives way on RSZ-0074 with a warning (FLW-0969), and the
  round before hold then stands.

Second start, at ``04fb387`` and the commits after it: the first stage
---------------------------------------------------------------------

The first stage (``eco.tcl``) ran from 23:57 to 01:42, with the same edits
and the same counts as the first start, to the line: 397 trim buffers out of
281 leaves, 65 stream-input hold cells out, 12 clock drivers resized, 3,243
cells beside the changed ones, 7,152 nets touched. Its route again ran once,
in 100.3 minutes, to 0 violations, and the stage wrote ``eco_route.odb`` with
its extraction (stamp ``eco_route.done``).

Clock skew on the first stage's route
-------------------------------------

``checks/clock_skew/check.py`` on ``eco_route.odb`` (netlist written from it,
its own extraction, the tile's routed netlist and extraction), the same check
that ``make check-clock_skew`` runs on the final database:

.. code-block:: text

   slow: top: 8669 registers at 540.1 to 599.5 ps
   slow: skew 101.0 ps, from u_output/fifo_data_q[0][20]$_DFFE_PP_/CLK at 540.1 ps to u_tile2/u_window/g_slot[0].g_column[4].stored[7]$_DFF_P_/CLK at 641.1 ps
   fast: skew 69.8 ps, from u_collector/g_pixel[35].pixel_value[29]$_DFF_P_/CLK at 349.6 ps to u_tile2/u_window/g_slot[0].g_column[4].stored[24]$_DFF_P_/CLK at 419.4 ps
   FAIL clock_skew: 101.0 ps against 100 ps

.. list-table:: clock skew across tiles and top (midway arrivals, ps)
   :header-rows: 1

   * - database
     - top registers at SS
     - tile registers at SS
     - skew at SS
     - skew at FF
   * - routed base (run ``make-signoff-98fa896``)
     - 539.8 to 686.1
     - 571.7 to 641.0
     - 146.4
     - 105.2
   * - first stage of the ECO, routed and extracted
     - 540.1 to 599.5
     - 571.9 to 641.1
     - 101.0
     - 69.8

The leaf trim took the latest top registers from 686.1 to 599.5 ps, so the
latest register is now a tile's. The earliest is still ``u_output``'s FIFO,
on the leaves of tap ``mysid_flops_clk_7`` that sit nearest the spine
(``clkbuf_leaf_25`` to ``_35``, whose inputs arrive 20 to 40 ps before the
mean behind three trim buffers). The miss is 1.0 ps.

The fix (``1d15b4e``), judged on ``eco_route.odb`` without routing: the
repair stage gives each leaf whose registers arrive earlier than the top
registers' mean by more than half a trim buffer up to four trim buffers at
its driver's input. An earlier trial of the same idea on the routed base had
passed over the leaves held ``dont_touch`` and moved the earliest registers by
only 6 ps. In the trial (3 threads, slow-corner late arrivals as the ECO's
session gives them):

.. code-block:: text

   [INFO FLW-0970] before the early-leaf trim: 8669 top registers at 579.0 to 642.0 ps (mean 611.7, late arrivals)
   [INFO FLW-0970] after the early-leaf trim (157 trim buffers at 19.5 ps in front of 154 leaves, 311 nets estimated): 8669 top registers at 599.6 to 642.0 ps (mean 616.0, late arrivals)
   [INFO FLW-0960] after the early-leaf trim: setup 19.6 ps (TNS 0.0), hold -25.2 ps (TNS -289.7)
   [INFO FLW-0960] after hold repair: setup 12.5 ps (TNS 0.0), hold 10.2 ps (TNS 0.0)

The earliest top register moves 20.6 ps later, which on the check's midway
scale would put it near 560 ps and the skew near 81 ps. That figure is an
estimate from this trial and has not been measured on a routed database.

The repair stage: five starts, none routed
------------------------------------------

Each start ran ``make signoff`` in the clone after one commit, from the kept
``eco_route.odb``:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - result
   * - ``04fb387``
     - the stage split off; slew repaired before hold and after it
     - setup +22.9 ps, hold -35.1 ps after the reads (the first start, in one
       session, read +4.2 and -25.2 ps); the slew repair before hold stopped
       with RSZ-0074 on ``u_output/u_scaler/_3885_``
   * - ``6eef8ef``
     - the SDC read between two reads of the extraction; a net named by
       RSZ-0074 routed again (its driver taken off and on) and the repair run
       again
     - the same net, five times in turn, then the stop
   * - ``14a044e``
     - the incremental global route started before the reads, as in the first
       stage
     - setup +4.2 ps, hold -25.2 ps after the reads, equal to the first
       start's figures; RSZ-0074 again on ``_3885_``
   * - ``2ef2c77``
     - a net named by RSZ-0074 held ``dont_touch`` and the repair run again
     - 20 ``u_output/u_scaler`` nets in turn, each with a global route that
       reaches only its driver, then the stop
   * - ``3263ba8``
     - no slew repair in this stage
     - setup repair resized 2 cells, hold repair put in 83 hold buffers:
       setup +9.9 ps, hold +10.2 ps in the ECO's view; 718 cells beside the
       changed ones, 1,760 nets touched, 1,489 with their wires removed; then
       the detailed route failed (below)

The second detailed route, on the database that the first one wrote, went
wrong from its first pass. The first stage's route on the routing stage's
database had left 14,770 violations after its first pass; this one counted
941,093 at 30% and 2,399,788 at 100% (29 min 57 s, 28.2 GB). The router then
printed 240 zero-length segments and 7,741 nets with a pin not reached, and
stopped in its connectivity check:

.. code-block:: text

   Error2: bp.y() >= ep.y()( 110637 47403 ) ( 110637 47403 )
   Error: clkbuf_split_3_net 6 pin not visited #guides = 72
   Error: checkConnectivity break, net ring_in_data[3]

A trial then ran the repair stage as committed at ``1d15b4e`` (with the
early-leaf trim) on the same ``eco_route.odb``, at 8 threads outside
``make``, with a full ``global_route`` in place of the incremental one. That
call printed no message and took no measurable time, so as far as the log
shows it did not route anew. Without the incremental global route, the hold
repair estimated from placement and put in 11 hold buffers (83 with the
global routes as its source), ending at setup +12.5 ps and hold +10.2 ps;
3,957 nets were touched. The detailed route counted 183,622 violations at
10% of its first pass, and we stopped the trial there:

.. code-block:: text

   [INFO FLW-0961] ECO repair route: 3957 nets touched, 3957 to route, 3702 of them with their old wires removed.
       Completing 10% with 183622 violations.

So the second route goes wrong whether or not the incremental global route
ran before it. Both the RSZ-0074 stops and this failure point at the global routes and
guides or wires that the first stage left, not at the repairs: the first start hit
RSZ-0074 on the same net in one session, without reading the database
again, and 83 hold buffers and two resized cells cannot account for millions
of violations. The cause is not found. The first stage's route and its
extraction are sound as far as measured: 0 violations, and the clock skew
check above read it. Next, in this order:

- Write the guides of ``eco_route.odb`` for a few named nets
  (``u_output/u_scaler/_3885_``, ``clkbuf_split_3_net``, ``ring_in_data[3]``)
  and compare them with their wires and pins.
- Compare what the routing stage's database and ``eco_route.odb`` hold
  besides wires (guides, access points, obstructions) and write the second
  route's first-pass DRC report to see the kinds of violation.
- Failing that, move the early-leaf trim and the hold repair into the first
  stage, before its only route, with the clock nets that the edits touch
  estimated from placement, and judge the hold on its extraction.

Not run
-------

The ECO has no final database, so the top's ``signoff run``, its own checks on
the ECO's database and the views did not run. The top's sign-off figures in
``signoff/pending`` are still those of run ``make-signoff-b8c905b``.
``eco_route.odb`` and its stamp stay in the run's build folder, so the next
``make signoff`` there starts at the repair stage.
