make signoff from a clean clone, end to end (run ``make-signoff-b8c905b``)
==========================================================================

This record follows :doc:`2026-12-25-top-eco3`. It covers the first run of
``make signoff`` that went from a clean checkout through both levels, the
top's ECO, both sign-offs and the project's checks, and what its figures
show.

The run
-------

- Wall time 5 h 33 min (03:28 to 09:02), 752% of a core on average, peak
  resident 29.5 GB (the ECO's router). ``make`` ended with status 2: the
  top's sign-off, flat timing and clock skew failed (below); every other
  step passed.
- A clean clone of ``c0a7a32`` in a folder of its own, started at 03:28 with
  ``make signoff NUM_CORES=12`` on 12 of the machine's 15 cores, nothing
  else heavy beside it. At 03:47, while the tile was in detailed route and
  before the top's first placement step, the clone was fast-forwarded to
  ``b8c905b``; the two commits differ only in ``flow/mysid/eco.tcl``, which
  no step before the ECO reads, so every stage ran from the files of
  ``b8c905b``.
- New in this run against ``top-eco-3``: the floorplan blocks every third M6
  track of the tiles along the whole tile row (``flow/mysid/keepouts.tcl``,
  518 blockages, in place of the 21 read from the abstract), each sign-off
  records its figures (``--record``), and the ECO (``flow/mysid/eco.tcl``)
  gives the nets it makes placement estimates under the extraction, clones
  clock leaves that are still over at the largest buffer, and reads the
  constraints again after its clock edits.

Times (from the stamps and logs of the run):

.. list-table::
   :header-rows: 1

   * - step
     - done at
     - took
   * - tile to its views (LEF, Liberty SS, TT, FF)
     - 04:01
     - 33 min
   * - tile ``signoff run``
     - 04:15
     - 14 min
   * - top synthesis (waits for the views), floorplan
     - 04:06
     - 5 min after the views
   * - top placement, clock tree
     - 04:40
     - 34 min
   * - top global route with repair
     - 05:17
     - 37 min (repair 26 min)
   * - top detailed route
     - 06:41
     - 83 min (4,990 s)
   * - top final report and GDS
     - 06:51
     - 10 min
   * - ECO, its detailed route, final report and GDS
     - 08:11
     - 79 min (detailed route about 60 min)
   * - top ``signoff run``, beside the top's checks
     - 08:53
     - 42 min (drc 2,553 s, the longest)
   * - top's checks and bad-input tests (scan shift through 56,655 flops the last)
     - 09:02
     - 51 min

The tile's LEF, its three Liberty views and its netlist are identical (MD5)
to those of the incremental build; its GDS and SPEF differ in their bytes.

Tile
----

``signoff run signoff/mac_tile.toml --record``: ``SIGNOFF PASS mac_tile: 25
passed``. ``runs/signoff.csv`` is unchanged by its record. The tile's checks
and their bad-input tests passed: hold buffers 5.81% of the cell area, scan
shift through 4 chains of 1,471 flops; each bad input failed as it should.

Top: routing stage
------------------

Global route: no overflow on any layer (11.13% of the resource used),
1,052,189 um. Repair after it: 37 setup endpoints left (RSZ-0062). Detailed
route: 19,543, 2,710, 1,656, 52, 7, 7 and 0 violations in 83 minutes, peak
25.5 GB, 941,533 um of wire. The flow's final report on the routed base:
setup -11.63 ps (TNS -11.63 ps), against -29.5 ps in ``top-route-1``.

ECO
---

Log (``5_4_eco.log``)::

    [INFO FLW-0960] before the ECO: setup -11.6 ps (TNS -11.6), hold -0.2 ps (TNS -0.2)
    [INFO FLW-0974] Reserved M6 tracks (tile): 0 blockages added, 4144 already blocked, over 8 tiles, 0 off the top's track grid.
    [INFO FLW-0963] ECO: 52 clock drivers resized, 26 clock buffers added to split gated leaves, 20 clones added to split leaves at the largest buffer.
    [INFO FLW-0960] after the clock edits and the budgets read again: setup -51.8 ps (TNS -326.7), hold -81.1 ps (TNS -926.9)
    [INFO RSZ-0038] Inserted 72 buffers in 74 nets.
    [INFO RSZ-0046] Found 189 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 67 hold buffers.
    [INFO FLW-0961] ECO: 355 cells new, resized or moved; 59064 nets rerouted along their guides.

The floorplan's blockages already covered every reserved track, so the ECO
added none. No EST-0027 warning appears. Detailed route: 19,718, 2,667,
1,651, 80, 4, 4 and 0 violations, peak 27.8 GB, 938,074 um. The flow's final
report on the ECO: setup -61.73 ps (TNS -137.81 ps) on ``s_axis_tdata[21]``
to ``u_packer/head_data_q[21]``.

Sign-off
--------

``signoff run signoff/mysid.toml -j 12 --record`` on the ECO's database
(the command's lines: ``runs/excerpts/2026-12-25-mysid-make-signoff-signoff.txt``)::

    SIGNOFF FAIL mysid (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` failed only on the pending row ``mysid:record``, under which
nothing failed any more: the run wrote the top's 16 figures to
``runs/signoff.csv`` (committed from the clone), and the row is now
removed. The verdict with the present pending list would be OPEN; that was
not run. ``lock`` was not applicable because the clone's folder has no
locked limits beside it. drc passed on the 392 of 1,958 windows that the
deck drew, in 2,553 s; routing, lvs, ir, gatesim and the rest passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-eco-3``
     - this run
   * - setup, func/SS
     - -9.2 ps, 7 endpoints
     - -57.8 ps, 3 endpoints (TNS -126.0 ps), ``s_axis_tdata[21]`` to ``u_packer/head_data_q[21]``
   * - hold, func/FF
     - +6.0 ps
     - +2.9 ps
   * - hold, shift/SS
     - passed
     - -10.6 ps, 2 endpoints, ``rst_n`` to ``u_core_reset/stage_q[0]/SI``
   * - clock-pin slew, TT (limit 60 ps)
     - 104.8 ps on 27 pins
     - passes
   * - port skew, clk at SS (limit 47.2 ps)
     - passed (29.7 ps)
     - 76.2 ps, 53 of 141 port registers over
   * - pin slew, SS (limit 320 ps)
     - 27 pins, worst 559.8 ps
     - 11 pins, worst 341.6 ps
   * - capacitance
     - 1 pin over
     - passes
   * - power at TT
     -
     - 127.3 mW

Worst paths: ``runs/excerpts/2026-12-25-mysid-make-signoff-worst-setup.txt``
and ``runs/excerpts/2026-12-25-mysid-make-signoff-worst-hold.txt`` (func/FF,
+2.9 ps, ``u_settings/out_taps1[18]`` to ``u_output/u_scaler/taps1_q[18]``).
Picture: ``runs/mysid_make_signoff_routed.png`` (the flow's final picture of
the ECO's database).

To separate the routed base from the ECO, ``signoff run --only
slack,clocks`` ran on the routed base database with a copy of the
configuration that names it (``--out /var/cache/base_probe``, not kept):

.. list-table::
   :header-rows: 1

   * - figure
     - routed base
     - after the ECO
   * - setup, func/SS
     - -11.6 ps, 1 endpoint
     - -57.8 ps, 3 endpoints
   * - hold, FF (func); SS (shift)
     - -0.2 ps; -11.0 ps
     - passes (+2.9 ps at FF)
   * - port skew, clk at SS (limit 47.2 ps)
     - 112.8 ps, 53 of 141 port registers over
     - 76.2 ps, 53 of 141 over
   * - clock-pin slew, TT (limit 60 ps)
     - 236.3 ps on 104 of 9,589 pins
     - passes

Diagnosis:

- Clock-pin slew and pin slew. The ECO's clock edits mend the clock-pin
  slew that the routed base misses on 104 pins, the 20 clones included; pin
  slew at SS falls to 11 pins at worst 341.6 ps (27 pins at worst 559.8 ps
  in ``top-eco-3``), and capacitance passes, now that the nets that the ECO
  makes are estimated. The 11 pins are on ``u_collector`` nets.
- The tree of this run is faster on the whole than that of ``top-route-1``
  (mean register arrival 550 ps at SS against 669 ps), but the packer's port
  registers did not follow: on the routed base, ``u_packer/head_data_q[21]``
  is clocked at 663 ps, 113 ps behind the mean, where ``top-eco-3`` had its
  worst port register 30 ps behind. The packer's leaves are as the
  clock-tree stage built them: the ECO sized ``clkbuf_leaf_170`` (to
  BUFx16f) and cloned three leaves on the same parent net, and left
  ``clkbuf_leaf_192`` and ``clkbuf_leaf_193`` and their parent unchanged.
  Why the tree came out so is not yet found; the floorplan's new M6
  blockages are the only input that changed before it.
- Input hold then binds: each input counts from the register at the mean
  (``-min 0``), and the packer captures up to 113 ps later, so the routing
  stage's hold repair, and the ECO's again, string hold cells on the stream
  inputs. The worst setup path carries 11 of them
  (``runs/excerpts/2026-12-25-mysid-make-signoff-worst-setup.txt``).
- The ECO read hold far worse than sign-off does: -81.1 ps after its clock
  edits, worst on ``u_packer/stage_q[45]/SI``, where sign-off reads
  +135.7 ps at FF on the ECO's result. A likely cause, by reasoning and not
  measured: after the clock edits, a net that lost sinks to a clone keeps
  its extraction, wires to the moved sinks included, and a clone's input is
  no node of its parent's extracted network. Its 67 hold buffers were placed
  against that view.
- Hold in shift mode at SS, -10.6 ps on ``rst_n`` to
  ``u_core_reset/stage_q[0]/SI`` (2 endpoints), is in the routed base too
  (-11.0 ps); its path has not been read yet.

Own checks
----------

Under ``make signoff``, on the ECO's database; every bad-input test of
these checks (the scan check's runs on the tile) failed as it should:

- ``check-slvt_share``: 10.74% of 56,933 cells (tile 18.90%). PASS.
- ``check-net_geometry``: 0 problems; no wire on the 518 reserved M6 tracks
  over any of the 8 tiles (67,099 M6 shapes); 1,491 tile-to-tile nets face
  on one layer and track. PASS.
- ``check-clock_skew``: 130.6 ps at SS, from
  ``u_output/u_scaler/taps1_q[23]`` at 501.3 ps to
  ``u_collector/g_pixel[18].pixel_value[35]`` at 631.9 ps; 111.8 ps at FF;
  against 100 ps. FAIL (99.9 ps in ``top-eco-3``).
- ``check-flat_timing-slow``: setup -96.0 ps on ``s_axis_tdata[21]`` to
  ``u_packer/head_data_q[21]``; every tile pair and tile-to-top group
  passes. FAIL.
- ``check-flat_timing-fast``: hold -7.1 ps between ``u_feeder/u_slice3`` and
  ``u_tile3`` (``bus_out_data[43]`` to ``east_halo_out[43]``) and -0.9 ps
  between ``u_feeder/u_slice2`` and ``u_tile2``. FAIL.
- ``check-ir_drop``: 1.670% with both levels together. PASS.
- ``check-scan-top``: 9 chains, 56,655 flops with the tiles', shifted
  without a mismatch in 1,876 s. PASS.

Next
----

- Find why the tree leaves the packer's port registers 113 ps behind the
  mean, and balance them in the tree stage (the port-skew limit is
  47.2 ps); then input hold no longer calls for hold cells on the stream
  inputs.
- In the ECO, judge hold only on parasitics that hold after the clock
  edits: estimates for every clock net that it changes, not a mix with the
  extraction; or repair hold once more after its detailed route, on
  extracted parasitics.
- Keep the clone rule, which mended the clock-pin slew here; judge the
  skew it costs once the packer's leaves are balanced.
