The closing make signoff (run ``make-signoff-98fa896``)
========================================================

This record follows :doc:`2026-12-25-make-signoff` and
:doc:`2026-12-25-top-tree`. It covers the second full ``make signoff`` from
a clean clone, the first with the tree built from the floorplan, the new
ECO, the derated tile views and the pinned thread count.

The run
-------

- A clean clone of ``a640e17`` in ``/var/cache``, started at 16:06 with
  ``make signoff`` (flow at 8 threads, ``SIGNOFF_JOBS`` 4, sign-off at 8
  threads) and the machine otherwise idle, apart from the side runs named
  below.
- At 18:32 and 18:42, during the top's detailed route, the clone was
  fast-forwarded to ``fd9ec85`` and then ``98fa896``. The commits in between
  change the ECO's script (leaf trim, stream-input hold cells,
  :doc:`2026-12-25-leaf-trim`), the views' scripts and the tile's abstract
  script. The ECO started at 19:38 and the views come last, so both ran from
  ``98fa896``. The tile's views had been written at 16:42 by the abstract
  script of ``a640e17``. We wrote the tile's SS and FF Liberty again from
  this run's tile with the script of ``98fa896``, and both are identical
  to the run's (``cmp``). Every stage's inputs are therefore those of
  ``98fa896``.
- Side runs on the same machine while the run went on: a trial of the old
  ECO on an earlier database at 4 threads (16:10 to 17:34, stopped by us
  when it was clear that it would meet the top's detailed route), the
  judges of the global route (3 threads), and the checks of the routed base
  named below (2 threads each).

Times, from the stamps and logs:

.. list-table::
   :header-rows: 1

   * - step
     - done at
     - took
   * - tile to its views (LEF, Liberty SS, TT, FF)
     - 16:42
     - 36 min
   * - tile ``signoff run``
     - 16:58
     - 16 min, beside the top's synthesis and placement
   * - top synthesis, floorplan
     - 16:46
     - 4 min after the views
   * - top placement
     - 17:14
     - 28 min (global placement 21 min)
   * - top clock tree and the tree report
     - 17:24
     - 10 min
   * - top global route with repair
     - 17:53
     - 28 min
   * - top detailed route
     - 19:27
     - 93 min, peak 25.6 GB
   * - top final report and GDS
     - 19:38
     - 11 min

Tile
----

``signoff run signoff/mac_tile.toml --record``::

    SIGNOFF PASS mac_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is unchanged by its record. The tile's checks and
their bad-input tests passed: hold buffers 5.81% of the cell area, scan
shift through 4 chains of 1,471 flops, and each planted fault caught
(3 of 3 for scan shift, 2 of 2 for hold buffers).

Top: tree stage
---------------

The tree stage's report (``make top-tree``) passed on this run's own
placement, and routing went ahead:

.. code-block:: text

   slow: top registers' mean 607.9 ps; 134 port registers from -6.0 to +13.6 ps of it, 0 over 30 ps, worst u_packer/skid_data_q[10]$_DFFE_PP_
   fast: top registers' mean 389.7 ps; 134 port registers from -1.3 to +10.8 ps of it, 0 over 30 ps, worst u_packer/skid_data_q[10]$_DFFE_PP_
   FIGURE tree_spread_slow_ps 56.6
   FIGURE tree_spread_fast_ps 39.7
   PASS tree

The tile pins sat at 355.7 to 357.7 ps, with 3 delay buffers on the tile
branch. After the stage's repair, setup was +5.8 ps and hold +19.1 ps in
the flow's view.

Top: routing stage
------------------

Global route: no overflow (10.53% of the resource used), 1,051,754 um.
Repair after it started at -166.9 ps of setup (the enable of
``u_sram_x0``'s clock gate) and left -2.6 ps on ``m_axis_tvalid``
(RSZ-0062). Hold repair put in 353 hold buffers for 650 endpoints, the
worst on scan inputs of ``u_collector`` (-36.2 ps). Detailed route: 20,836,
2,775, 1,729, 29, 4, 4 and 0 violations in 93 minutes, peak 25.6 GB,
936,641 um of wire. Standard-cell area 101,409 um2 (54%).

The flow's final report on the routed base: setup -22.77 ps (TNS
-581.63 ps), hold -15.47 ps.

Own checks on the routed base, run beside the ECO (not part of
``make signoff``, which runs them on the ECO's database):

.. list-table::
   :header-rows: 1

   * - check
     - result on the routed base
   * - clock skew
     - 146.4 ps at SS (``u_output/fifo_data_q[0][20]`` at 539.8 ps to
       ``u_output/u_scaler/vertical_high_q[11]`` at 686.1 ps), 105.2 ps at
       FF
   * - flat timing, slow
     - setup -38.0 ps (``m_axis_tready`` to
       ``u_output/m_axis_tdata[18]``), every tile pair passes; hold +11.8 ps
   * - flat timing, fast
     - hold -14.3 ps (``u_feeder/u_slice1/feed_last`` to
       ``u_tile1/east_halo_out_valid``), -10.0 ps into ``u_tile6``; setup
       +165.7 ps

The global route's judge had put the spread at 97.4 ps. The routed
extraction was further off the tree stage's estimate than the global
route's parasitics were: the latest leaf came out 113.1 ps behind the
registers' mean (72.2 ps at global routing), and the tiles and some
``u_output`` leaves came out earlier.

ECO
---

Log (``5_4_eco.log``)::

    [INFO FLW-0960] before the ECO: setup -22.8 ps (TNS -581.6), hold -15.5 ps (TNS -154.3)
    [INFO FLW-0966] Leaf trim: registers' mean 619.0 ps, latest leaf 113.1 ps behind it; 397 trim buffers taken out of 281 leaves.
    [INFO FLW-0967] 65 hold cells taken off the stream inputs.
    [INFO FLW-0963] ECO: 12 clock drivers resized, 2 clock buffers added to split gated leaves, 0 clones added to split leaves at the largest buffer.
    [INFO FLW-0960] after the clock edits and the budgets read again (307 nets estimated): setup -9.6 ps (TNS -130.0), hold -31.4 ps (TNS -1563.0)
    [INFO FLW-0961] ECO route: 2373 nets touched, 1911 to route, 1479 of them with their old wires removed.
    [WARNING FLW-0964] ECO route: no access point on u_collector/g_pixel\[0\].pixel_value\[41\]$_DFF_P_/SE; 52 more nets around it rerouted.

The leaf trim took 397 trim buffers out, against 253 on the global route.
The ECO's first detailed route reached 5,534 and then 590 violations in
its first two passes (28 minutes for the first), and stopped in the third
with DRT-1231 on a scan enable pin of a register that the ECO had not
changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_collector/g_pixel\[0\].pixel_value\[41\]$_DFF_P_/SE does not have access point

Its retry removed the wires of the 52 nets around that register and
started the detailed route again from its first pass, at about 20:50. That
pass left 6,388 violations, and the second was at 80% (2,322 violations)
when we stopped the run at 21:43 to land the session.

Trials of the leaf trim on the routed base
------------------------------------------

We ran the ECO's script on the routed base up to the end of its leaf trim,
with the extraction read and the touched nets estimated (a scratch copy of
the script, 3 threads), once as committed and once with early leaves
trimmed too. Arrivals here are midway between the fast corner's early and
the slow corner's late values, as a two-corner session gives them, so only
the differences count:

.. list-table::
   :header-rows: 1

   * - trial
     - top registers, earliest to latest (ps)
     - spread (ps)
   * - routed base
     - 452.8 to 579.4
     - 126.6
   * - late leaves trimmed (as committed, 397 buffers out)
     - 452.8 to 543.8
     - 91.0
   * - late leaves trimmed and early ones delayed (272 buffers added to
       222 leaves, at the median trim delay of 19.5 ps)
     - 459.0 to 543.8
     - 84.8

Delaying the early leaves gained 6 ps, since the earliest registers moved
by only 6 ps. It is not in the committed ECO.

Not finished
------------

The run was stopped in the ECO's detailed route, since a retried route,
the hold repair, a second route and the sign-off would have taken until
about 23:00. Not run in this run: the ECO's hold
repair and second route, the ECO's final report and GDS, the top's
``signoff run``, the top's own checks on the ECO's database, and the views.
Every figure of the top's sign-off therefore still comes from run
``make-signoff-b8c905b``. The stages up to the routed base are kept in the
run's build folder with their stamps, so a ``make signoff`` there starts
again at the ECO.

Next
----

- Find the pins that lose their access point before the ECO's route (the
  router's pin access on the legalised cells), and free their neighbours'
  wires then, so that the route runs once.
- Judge the top's sign-off and own checks on the ECO's database.
