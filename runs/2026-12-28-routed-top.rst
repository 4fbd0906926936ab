The top routed on the tree of ce7f90d (run ``top-route-ce7f90d-2``)
==================================================================

The routing stage ran from the tree database of run ``top-cts-ce7f90d``
(runs/2026-12-28-pair-channels.rst), at commit ``5ea1d12``, whose commits
after ``ce7f90d`` change only documents and records. It was started with
``make top-route`` (14 threads) on the build folder of that tree; every
earlier stage's key was written again and found equal. ``make top-final``
followed at ``f6f7f47``, which changes only records.

Routing stage
-------------

From the stage's log (``5_1_grt.log``, ``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route
     - converged with no overflow, 203 s (pin access 103 s before it)
   * - slew repair (``repair_design``, 15% margin)
     - 298 violations, 466 buffers in 279 nets, 46 resized; 378 s
   * - setup repair on the global route's parasitics
     - 67 endpoints from -152.8 ps to +2.3 ps, 44 resized cells (12 up, 32 Vt)
   * - hold repair, 20 ps margin
     - 1,618 endpoints from -65.3 ps; stopped with ``RSZ-0064`` (unable to
       repair all hold checks within margin) at -37.7 ps (TNS -1,232.9 ps,
       worst ``u_feeder/read_index[1]`` SI) after 2,120 iterations; the tool
       reports 96 hold buffers (``RSZ-0032``); 3,682 s
   * - detailed route
     - 0 violations, 951,345 um of wire, 27.6 min elapsed, 14.8 GB peak
   * - antenna
     - 0 net and 0 pin violations

The hold repair's table counts buffers a pass, and its passes add up to
more than the 96 of ``RSZ-0032``; how the two relate has not been read
out of the tool. Hold on the routed database is read below.

Routed top, before the ECO
--------------------------

The flow's final report (``6_finish.rpt``; excerpt in
runs/excerpts/2026-12-28-mysid-ce7f90d-routed-final.txt), with both corners
loaded in one session as the flow does:

- setup -30.6 ps (TNS -64.7 ps), on ``u_collector/pointer_select[11]`` to
  the enable of ``u_collector/u_hold_gate/u_icg``;
- hold -26.0 ps, on ``scan_in[1]`` into ``u_tile1``;
- design area 88,956 um2 (macros included), 54% utilization.

.. image:: mysid_routed_ce7f90d.png

The routed top, drawn by ``flow/common/layout_png.py`` from
``base/6_final.def`` with the kit's LEFs and the tile's, power hidden.

Clock skew on the routed top
----------------------------

``make check-clock_skew`` with ``TOP_FINAL`` set to the routed database
(``base``, before the ECO), with the tile of run ``signoff-tile-5ea1d12``,
counting the ten SRAM clock pins (excerpt in
runs/excerpts/2026-12-28-mysid-ce7f90d-routed-skew.txt):

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ps)
     - SRAM clock pins (ps)
     - tile registers (ps)
     - skew (ps)
   * - SS
     - 552.1 to 708.2
     - 570.9 to 652.7
     - 592.3 to 677.5
     - 156.0, ``u_settings/pending_blend[110]`` to
       ``u_collector/g_pixel[24].pixel_value[9]``
   * - FF
     - 360.2 to 439.6
     - 353.7 to 425.8
     - 383.7 to 444.0
     - 90.3, ``u_sram_x0`` to a register of ``u_tile1``

The check fails at SS (156.0 ps against 100 ps) and passes at FF. The SRAM
clock pins now lie inside the registers' range at SS. The late end is the
collector's pixel slot 24, the slot that the clock probe on the global route
found latest (+134.3 ps over the tree stage's estimate,
runs/2026-12-28-pair-channels.rst); the tree report had read 59.8 ps at SS
on placement estimates. The early end is ``u_settings``.

ECO
---

``make top-eco`` was started on this database at ``f6f7f47``. Its first
stage's log (``5_4_eco.log``) reads, before its detailed route:

.. code-block:: text

   [INFO FLW-0960] before the ECO: setup -30.6 ps (TNS -64.7), hold -26.0 ps (TNS -140.8)
   [INFO FLW-0966] Leaf trim: registers' mean 651.5 ps, latest leaf 105.6 ps behind it; 334 trim buffers taken out of 255 leaves.
   [INFO FLW-0963] ECO: 0 clock drivers resized, 0 clock buffers added to split gated leaves, 0 clones added to split leaves at the largest buffer.
   [INFO FLW-0960] after the clock edits and the budgets read again (78 nets estimated): setup -50.4 ps (TNS -332.4), hold -9.5 ps (TNS -52.2)
   [INFO FLW-0960] functional setup before repair: setup -32.2 ps (TNS -281.9), hold -9.5 ps (TNS -52.9)
   [INFO FLW-0961] ECO route: 6740 nets touched, 6406 to route, 6108 of them with their old wires removed.

The first stage's detailed route took 29.8 min (``FLW-0965``) and ended
with 0 violations. The second stage (``5_5_eco_repair.log``) read on the
extraction of that route:

.. code-block:: text

   [INFO FLW-0960] after the route, extracted: setup 5.3 ps (TNS 0.0), hold -10.1 ps (TNS -51.3)
   [INFO FLW-0970] before the early-leaf trim: 8679 top registers at 591.7 to 752.9 ps (mean 646.3, late arrivals)
   [INFO FLW-0970] after the early-leaf trim (286 trim buffers at 21.1 ps in front of 235 leaves, 512 nets estimated): 8679 top registers at 626.8 to 752.9 ps (mean 655.2, late arrivals)
   [INFO FLW-0960] after the early-leaf trim: setup -19.8 ps (TNS -38.9), hold -10.1 ps (TNS -41.9)
   [INFO FLW-0960] after setup and hold repair (0 nets held dont_touch): setup 5.3 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
   [INFO FLW-0961] ECO repair route: 6524 nets touched, 6524 to route, 5729 of them with their old wires removed.

So the two trims moved the early end of the top's registers (591.7 to
626.8 ps in the stage's late-arrival view) and left the late end where it
was, at 752.9 ps: the leaf trim of the first stage can only take out trim
buffers, and the latest leaves have none left to take. The late end is
what keeps the skew over 100 ps at SS; which leaves hold it after the ECO
has not been read yet. The second stage's detailed route was running when
this record was written; the final stage, the skew check on its database
and both sign-offs on this layout are not yet measured.
