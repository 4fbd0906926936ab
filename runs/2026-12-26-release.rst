Release 1.0: both levels under the release bars (run ``make-signoff-202d134``)
=============================================================================

This record covers the sign-off runs on the databases that run
``make-signoff-9776157`` built (:doc:`2026-12-26-eco-write-order`), in the
same build folder. The folder's stage keys were written again from commit
``1cac3ca`` and compared with each stage's stamp. All 19 (8 tile stages, 11
top stages) were equal, so none of the runs below rebuilt a stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - ``signoff-a6b2d86``
     - ``a6b2d86``
     - ``signoff run signoff/mysid.toml -j 12 --record``
     - SIGNOFF PASS, 28 passed, in about 40 minutes (drc done at 2,366 s)
   * - ``make-signoff-1cac3ca``
     - ``1cac3ca``
     - ``make signoff RELEASE=1``
     - every own check, every bad-input test and ``make views`` passed; both
       sign-offs stopped at once with SIGNOFF ERROR (below)
   * - ``make-signoff-9747b87``
     - ``9747b87``
     - ``make signoff RELEASE=1``
     - tile SIGNOFF PASS (27 passed); top SIGNOFF FAIL, levels and record
       (below)
   * - ``make-signoff-202d134``
     - ``202d134``
     - ``make signoff RELEASE=1``, 12:58 to 14:06
     - SIGNOFF PASS at both levels under the release bars, every own check,
       bad-input test and view passing; make's exit status 0

The first ``make signoff RELEASE=1`` passed ``--record`` and ``--release``
together, and the command refused both sign-offs:

.. code-block:: text

   signoff run signoff/mac_tile.toml -j 8 --record --release --out build/signoff/mac_tile
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares each figure with runs/signoff.csv, so the record must be
written first, by a run of its own. ``9747b87`` commits the top's figures
from run ``signoff-a6b2d86`` (the tile's were unchanged) and makes
``RELEASE=1`` pass ``--release`` alone.

In run ``make-signoff-9747b87`` the top's sign-off then failed two groups:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mac_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 41.993, recorded as 132.58 (within 2.65)

The two sign-offs had run side by side, since every database was built. The
tile's run empties ``build/signoff/mac_tile`` when it starts, so the top's
run found no verdict of the tile there. It failed levels and counted its
power without the eight tiles' 11.32 mW each (132.58 - 8 x 11.32 = 42.0 mW).
In ``202d134`` the top's sign-off waits for the tile's, as the command's
guide for hardened blocks asks. In a build from a clean checkout the tile
finishes hours before the top, which is why this had not shown before.

Sign-off
--------

From run ``make-signoff-202d134``
(``runs/excerpts/2026-12-26-release-202d134-mac_tile.txt`` and
``-mysid.txt``):

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3003 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mysid: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of the top equals that of run ``signoff-a6b2d86`` but the
bench's simulation time. The record group compared each recorded figure
with runs/signoff.csv and found all within their bounds.

Worst paths of the top, from the release run's reports
(``build/signoff/mysid/timing/func/SS/setup.rpt`` and
``.../FF/hold.rpt``), are in
``runs/excerpts/2026-12-26-mysid-202d134-worst-setup.txt`` and
``-worst-hold.txt``.

- Setup at SS, +16.1 ps: ``s_axis_tdata[4]`` to ``u_packer/skid_data_q[4]``.
  The input delay of 425 ps counts from
  ``u_feeder/u_slice3/bus_out_column[2]/CLK`` at 613.7 ps, the register
  nearest the mean arrival. Two hold cells lie on the path
  (``hold34222``, 106.6 ps, and ``u_packer/hold25116``, 161.0 ps). The
  first was put in by the ECO's hold repair. The second is already in the
  routed base (``base/6_final.v``). The ECO takes hold cells off the
  stream inputs by name (``hold*``, ``flow/mysid/eco.tcl``), so it took
  this one, named under ``u_packer``, for a plain buffer and kept it.
- Hold at FF, +8.8 ps: ``u_feeder/u_slice1/bus_out_data[3]`` to the pin
  ``feed_data[3]`` of ``u_tile1``, whose Liberty hold check at FF is
  126.1 ps.

Own checks
----------

From run ``make-signoff-202d134``, each with its bad-input test, which
failed its bad input as it should (the same results as in
``make-signoff-1cac3ca``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock_skew``
     - PASS, 84.2 ps at SS and 61.4 ps at FF against 100 ps
   * - ``check-flat_timing``
     - PASS, SS +11.6 ps setup and +10.0 ps hold, FF +203.9 ps setup and
       +7.4 ps hold (:doc:`2026-12-26-flat-reference`)
   * - ``check-ir_drop``
     - PASS, 1.670% for both levels together against 3.0%
   * - ``check-slvt_share``
     - PASS, tile 18.90%, top 10.34% against 35%
   * - ``check-hold_buffers``
     - PASS, 5.81% of the tile's cell area against 8%
   * - ``check-net_geometry``
     - PASS, no shape on the 518 reserved M6 tracks in the tile or over
       the tiles in the top, 518 of 518 open in the tile's LEF, 1,491
       tile-to-tile nets facing
   * - ``check-scan-tile``
     - PASS, 4 chains, 5,884 flops
   * - ``check-scan-top``
     - PASS, 9 chains, 56,655 flops, on the ECO database (the target's
       database since ``a2a6adf``; on the placed top in
       ``make-signoff-1cac3ca``); 14,000 shift cycles, 0 mismatches

``make views`` (manifest of run ``views-202d134``) wrote the 23 views and read each one back: the LEFs and
Liberty files in OpenROAD and OpenSTA, and the netlists timed with their
SPEF at SS (tile +1.7 ps setup, top +16.1 ps setup and +10.0 ps hold).

Before and after
----------------

The last full ``make signoff`` before this work, run
``make-signoff-b8c905b``, against this release:

=============================  =====================  =====================
figure                         make-signoff-b8c905b   release (202d134)
=============================  =====================  =====================
top verdict                    SIGNOFF FAIL           SIGNOFF PASS
top setup, func SS             -57.8 ps               +16.1 ps
top hold (worst corner)        -10.6 ps (shift, SS)   +8.8 ps (func, FF)
port skew of ``clk``           76.2 ps                22.7 ps (FF)
pins over the slew limit       11                     0
clock skew, tiles and top      130.6 ps               84.2 ps
flat timing, SS setup          -96.0 ps               +11.6 ps
flat timing, FF hold           -7.1 ps                +7.4 ps
tile LEF, reserved tracks      8 of 518 open          518 of 518 open
top power, TT                  127.3 mW               132.6 mW
=============================  =====================  =====================

Not run or not shown
--------------------

- The build folder was built in several runs across sessions. A single
  ``make signoff`` from a clean checkout (run ``make-signoff-e238db1``)
  started at ``e238db1`` at 10:35 and had routed the top at this landing
  (0 violations, 94.6 minutes, 25.6 GB; route stamp at 15:51) (it was held twice, about 35 minutes inside its global
  route and from 12:57 to 14:16 after it, to keep its detailed router from
  running beside the sign-offs of the release runs). As far as it came, its
  results equal the released folder's byte for byte: the tile's database,
  LEF, Liberty and netlist, the tile's GDS apart from the dates in its
  headers, and the top's synthesis, floorplan, placement and tree databases,
  and its routed ``5_route.odb`` (``runs/probes/compare_builds.sh``). Its
  ``5_1_grt.odb`` differs, 8 bytes longer; the cause has not been looked
  into.
- Hold cells remain on the stream inputs (``runs/probes/stream_hold_cells.py``,
  which counts the HB cells between each ``s_axis_*`` input and its first
  logic cell):

  ==========================  ===========================  ==========
  database                    inputs with hold cells       hold cells
  ==========================  ===========================  ==========
  ``base/3_place.odb``        0 of 42                      0
  ``base/4_cts.odb``          42 of 42                     68
  ``base/6_final.odb``        42 of 42                     68
  ``eco/6_final.odb``         40 of 42                     48
  ==========================  ===========================  ==========

  Of the 48, 26 are the clock-tree stage's, under ``u_packer``, which the
  ECO's name match passed over, and 22 are the ECO's own. The smallest hold
  that each input path needs has not been read, so it is not known how many
  of them the FF hold of the input budget calls for.
- The lock group is N/A in these runs, because the build folder has no
  locked files beside it. ``signoff run --only lock`` passes at both levels
  in the repository.
