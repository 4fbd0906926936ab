Closing run: one clean build to SIGNOFF PASS at both levels (run ``make-signoff-64a3595``)
========================================================================================

The closing run built both levels in one build folder from a clean clone,
with nothing copied in, and ended in ``make signoff`` with make's exit
status 0:

- ``SIGNOFF PASS mac_tile: 26 passed``;
- ``SIGNOFF PASS mysid: 28 passed``;
- every check of the project's own, and every bad-input test, passing;
- the 23 views written and read back (manifest run ``views-64a3595``).

The build takes about seven and a half hours of machine time. That is more
than a session leaves after the first minutes, so it ran over two sessions,
in the same folder, at the pinned 8 flow threads. Every stage is keyed by
the content of its inputs, so each session went on from the stage where the
last one stopped. Between the sessions the clone was pulled to later commits.
Those commits changed no input of a finished stage, and no finished stage
was rebuilt.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - when
     - commit
     - command
     - stages
   * - 10:35 to 15:51
     - ``e238db1``
     - ``make signoff RELEASE=1``, in a clean clone
     - the tile to its views and abstract (10:35 to 11:14); the top's
       synthesis to its tree (11:14 to 12:00); the top's global and
       detailed route (12:00 to 15:51: 0 violations, detailed route in
       94.6 minutes, 25.6 GB). The run was held twice, for about 35 minutes
       in global route and from 12:57 to 14:16, while the release run's
       sign-off used the machine. It was ended at the session's stop after
       the route stamp.
   * - 16:19 to 16:29
     - ``f10857e``
     - ``make top-final``
     - the stage keys of every earlier stage were written again and found
       equal; the top's final report and GDS
   * - 16:30 to 20:25
     - ``64a3595``
     - ``make signoff``
     - the ECO's three stages (16:30 to 19:35), the tile's sign-off and
       checks beside them, then the top's sign-off, checks and views

``64a3595`` changes only ``flow/mysid/eco.tcl``, an input of the ECO's
first stage (below). ``f10857e`` changed the Makefile's sign-off steps and
records, and nothing that any stage key reads.

Compared with the released folder
---------------------------------

``runs/probes/compare_builds.sh`` compared the clean folder with the folder
of the release (run ``make-signoff-202d134``) up to the top's route. These
are equal byte for byte:

- the tile's database, LEF, Liberty and netlist;
- the tile's GDS, apart from the dates in its headers;
- the top's synthesis, floorplan, placement and tree databases;
- the top's ``5_route.odb``.

``5_1_grt.odb`` is 8 bytes longer in the clean folder. The files part at one
list in the database, which holds 1,614 entries against 1,613. Both then run
on alike for the last 76.5 MB. The detailed route that reads the database is
the same byte for byte, so the extra entry changes no wire. What the list
holds has not been decoded.

The ECO's stream-input hold cells (``64a3595``)
-----------------------------------------------

The ECO's first stage takes the hold cells off the stream inputs, so that the
hold repair on the extracted route puts back only what the inputs still
need. It matched the cells by ``hold*`` on the whole instance name. The tree
stage's repair, however, names a cell after its load's module
(``u_packer/hold24782``). So 26 HB cells under ``u_packer`` stayed on the
inputs, two of them on the release's worst setup path. The match is now on the
last part of the name (``(^|/)hold[0-9]+$``). On ``base/6_final.odb`` of the
release, the stage's removal code, run alone, took off 98 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release (``make-signoff-9776157`` / ``202d134``)
     - closing run (``make-signoff-64a3595``)
   * - hold cells taken off the stream inputs (``FLW-0967``)
     - 65
     - 98
   * - after the clock edits: setup, hold (ps)
     - -9.6, -31.4
     - -9.6, -40.8
   * - ECO route: nets touched, routed, wires removed
     - 7,152, 6,690, 6,258
     - 7,474, 6,979, 6,515
   * - ECO route: detailed route
     - 104.4 min
     - 99.2 min, 27.1 GB peak
   * - after setup and hold repair: setup, hold (ps)
     - +12.5, +10.2
     - +20.1, +10.0
   * - repair route: nets touched, wires removed; detailed route
     - 3,961, 3,451; 69.9 min
     - 4,042, 3,484; 65.5 min, 27.7 GB peak
   * - last stage's view after the Vt swaps: setup, hold (ps)
     - +15.2, +5.9
     - +19.8, +3.8
   * - HB cells on the stream inputs (``runs/probes/stream_hold_cells.py``)
     - 48 on 40 of 42 inputs (26 from the tree stage)
     - 43 on 41 of 42 inputs (all from the ECO's repair)
   * - sign-off setup at SS
     - +16.1 ps, ``s_axis_tdata[4]``
     - +18.9 ps, ``m_axis_tready`` to ``u_output/m_axis_tdata[18]``
   * - sign-off hold at FF
     - +8.8 ps, ``u_feeder/u_slice1`` into ``u_tile1``
     - +7.1 ps, ``s_axis_tdata[26]`` to ``u_packer/skid_data_q[26]``

No stream input is among the 15 worst setup paths at SS any more. The worst
hold path of the design is now a stream input, through the ECO's one hold
cell on it. The input's minimum delay is 0.0 ps from the budget's reference
register, so the hold time of the register at the mean calls for about one
hold cell on each input. The aim that no hold cell sit on a stream input is
therefore not met, and it is listed in the README.

Sign-off
--------

Tile (``signoff run signoff/mac_tile.toml -j 8 --record``): ``SIGNOFF PASS
mac_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
levels, faults, record``. drc took 723 s. The tile's figures equal those in
runs/signoff.csv.

Top (``signoff run signoff/mysid.toml -j 8 --record``): ``SIGNOFF PASS
mysid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
record``. drc took 2,959 s. The top's new figures are in runs/signoff.csv
(commit ``87e05e2``):

- setup +18.9 ps at SS; hold +10.1 ps at SS and +7.1 ps at FF;
- port skew of ``clk`` 15.3 ps at SS and 22.6 ps at FF, against 47.2 ps,
  with 0 of 141 port registers over;
- clock slew 44.0 ps at TT against 60 ps;
- 59,455 cells placed, 8,668.8 um2 of cell area, 934,148 um of wire;
- power 132.6 mW at TT, IR drop 0.664%, 0 DRC and router violations.

Both levels' sign-off lines are in
``runs/excerpts/2026-12-26-closing-64a3595-signoff.txt``, and the own checks'
lines in ``runs/excerpts/2026-12-26-closing-64a3595-checks.txt``. The worst paths are in ``runs/excerpts/2026-12-26-mysid-64a3595-worst-setup.txt``
and ``runs/excerpts/2026-12-26-mysid-64a3595-worst-hold.txt``.

The lock group is not applicable in the build folder, because no locked
files stand beside it. ``signoff run --only lock`` passes at both levels in
the repository.

The project's own checks
------------------------

All ran under ``make signoff`` on the closing run's databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - its bad-input test
   * - ``check-clock_skew``
     - 81.8 ps at SS (a ``u_settings`` register at 559.1 ps to a
       ``u_tile2`` register at 640.9 ps), 61.0 ps at FF, against 100 ps
     - fails the late tile clock
   * - ``check-flat_timing``
     - SS: setup +20.0 ps, hold +10.1 ps; FF: setup +203.9 ps, hold
       +7.4 ps; every pair of neighbouring tiles and every tile against the
       top passing
     - fails the heavy tile outputs (run at ``64a3595``, before the guard
       cases were added)
   * - ``check-net_geometry``
     - no wire on the 518 reserved M6 tracks of the tile or over the 8
       tiles (67,599 M6 shapes); the tile's LEF shows 518 of 518 open;
       1,491 tile-to-tile nets facing
     - six bad inputs, each failing
   * - ``check-hold_buffers``
     - 5.81% of the tile's cell area, against under 8%
     - two bad inputs, each failing
   * - ``check-slvt_share``
     - tile 18.90% (8,799 of 46,548 cells), top 10.34% (6,150 of 59,455)
     - fails the SLVT swaps
   * - ``check-ir_drop``
     - tile 0.614% VDD and 0.612% VSS; top 0.985% VDD and 1.059% VSS;
       1.670% together against 3.0%
     - fails the thinned grid
   * - ``check-scan-tile``
     - 4 chains, 5,884 flops
     - three broken chains, each caught
   * - ``check-scan-top``
     - 9 chains, 56,655 flops with the tiles', on the ECO's database
     - none at the top; the checker's bad inputs run on the tile only
       (``test-check-scan``)

The four-state reset check runs in CI (``make ci``), not under ``make
signoff``.

Release 1.1
-----------

In the same folder, ``make signoff RELEASE=1`` at commit ``87e05e2`` (run
``make-signoff-87e05e2``, 20:29 to 21:38) rebuilt no stage and ran
``signoff run --release`` on both levels, against the figures that the
closing run had recorded:

- ``SIGNOFF PASS mac_tile: 27 passed``;
- ``SIGNOFF PASS mysid: 29 passed``, with record (18 of 18) and levels
  passing.

Every own check and bad-input test passed again. Among them were the
flat-timing check's two new guard cases (an SDC with the helper pasted in,
and a tile netlist without cells), each failing with its guard's message.
make's exit status was 0. The lines are in
``runs/excerpts/2026-12-26-release-87e05e2.txt``.

Picture: ``runs/mysid_closing_64a3595.png``, drawn by
``flow/common/layout_png.py`` from the ECO's ``6_final.def`` with the kit's
LEFs and the tile's abstract. Power is hidden, and it shows outlines only.
