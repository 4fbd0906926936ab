Runs
====

One line a run that decided something. Setup slack is at SS with 5% OCV and
28.3 ps of uncertainty, hold at FF, both with ideal clocks before the clock
tree. Area is standard-cell area. A run whose inputs are not all committed
says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-synth-1
     - ``mac_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 5,480 (42,745 cells)
     - :doc:`2026-12-23-tile-first-pass`
   * - tile-lanes3
     - ``mac_tile``
     - synthesis, ``MAC_LANES`` = 3
     -
     -
     -
     -
     -
     - 6,090 (47,212 cells)
     - :doc:`2026-12-23-tile-first-pass`
   * - tile-place-1
     - ``mac_tile``
     - placement
     - +44.0
     - 0
     - -17.1
     - 0.19 (global placement density)
     - not routed
     - 5,848 (41,810 cells)
     - :doc:`2026-12-23-tile-first-pass`
   * - tile-route-trial
     - ``mac_tile``
     - detailed route, stopped
     -
     -
     -
     -
     - 38 after 8 iterations
     -
     - :doc:`2026-12-23-tile-first-pass`
   * - top-place-trial
     - ``mysid``
     - placement, trial tile views
     - -138.3
     - -8,700.6
     - -193.3
     -
     - not routed
     - 5,791 (42,257 cells)
     - :doc:`2026-12-23-top-trial-placement`
   * - top-place-trial-2
     - ``mysid``
     - placement, trial tile views
     - -35.9
     - -1,963
     -
     -
     - not routed
     -
     - :doc:`2026-12-23-top-trial-placement`
   * - tile-route-1
     - ``mac_tile``
     - GDS, views
     - +1.7 (sign-off, SS)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0
     - 6,417 (46,548 cells)
     - :doc:`2026-12-24-tile-routed`
   * - top-place-2
     - ``mysid``
     - placement, RTL ``d78275f``
     - -141.9
     - -12,937
     - -11.9
     -
     - not routed
     - 6,714 (44,352 cells)
     - :doc:`2026-12-24-top-first-pass`
   * - top-place-3
     - ``mysid``
     - placement, RTL ``cd77d1f``
     - +14.1
     - 0
     - -6.1
     -
     - not routed
     - 6,896 (45,094 cells)
     - :doc:`2026-12-24-top-first-pass`
   * - top-grt-1
     - ``mysid``
     - global route, stopped
     - +4.8 (after the tree)
     - 0
     - +19.0
     - 235 cells and rising
     - not routed
     -
     - :doc:`2026-12-24-top-first-pass`
   * - top-place-4
     - ``mysid``
     - placement, 28 um band
     - +52.2
     - 0
     - -10.3
     -
     - not routed
     - 6,920 (45,145 cells)
     - :doc:`2026-12-24-top-first-pass`
   * - top-cts-4
     - ``mysid``
     - clock tree
     - -53.3 (flow), -28.7 (func)
     -
     - +19.4 (flow), -76.6 (func)
     -
     - not routed
     -
     - :doc:`2026-12-24-top-first-pass`
   * - top-grt-4
     - ``mysid``
     - global route
     -
     -
     -
     - 0
     - not routed
     -
     - :doc:`2026-12-24-top-first-pass`
   * - top-cts-5
     - ``mysid``
     - clock tree, tile trunk
     - -60.8 (flow), -23.1 (func)
     -
     - +14.7 (flow), +1.9 (func)
     -
     - not routed
     -
     - :doc:`2026-12-24-top-routed`
   * - top-route-1
     - ``mysid``
     - GDS, first sign-off
     - -29.5 (sign-off, SS)
     - -440.8
     - -3.7 (sign-off, FF)
     - 0
     - 0 (routing), drc passes
     - 57,846 cells
     - :doc:`2026-12-24-top-routed`
   * - top-eco-1
     - ``mysid``
     - ECO, fresh global route
     - -106.1 (sign-off, SS)
     - -2,343
     - -27.2 (sign-off, FF)
     - 0
     - 0 (routing), drc not run
     -
     - :doc:`2026-12-24-top-eco`
   * - top-eco-2
     - ``mysid``
     - ECO along the routing guides, detailed route not finished
     - +5.4 (ECO estimate)
     -
     -
     -
     - 19,901 after the first pass
     -
     - :doc:`2026-12-24-top-eco`
   * - top-eco-3
     - ``mysid``
     - ECO along the routing guides, reserved M6 tracks blocked; final database
     - -9.2 (sign-off, SS)
     - -33.5
     - +6.0 (sign-off, FF)
     - 0
     - 0 (routing), drc passes
     - 101,086 (design area with the tiles and SRAMs; 101,065 before)
     - :doc:`2026-12-25-top-eco3`
   * - make-signoff-e76536c
     - both
     - ``make signoff`` from a clean clone, ended at the top's detailed route
     -
     -
     -
     -
     - tile: SIGNOFF PASS
     -
     - :doc:`2026-12-25-top-eco3`
   * - make-signoff-b8c905b
     - both
     - ``make signoff`` from a clean clone, end to end in 5 h 33 min; the top's routing stage, ECO (clones, estimates, constraints read again) and sign-off
     - -57.8 (sign-off, SS)
     - -126.0
     - +2.9 (sign-off, FF); -10.6 (shift, SS)
     - 0
     - 0 (routing), drc passes
     - 101,004 (design area with the tiles and SRAMs)
     - :doc:`2026-12-25-make-signoff`
   * - tile-place-rep1, tile-place-rep2
     - ``mac_tile``
     - placement twice at 8 threads from one floorplan; identical databases, equal to the 12-thread one
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-25-repeat`
   * - top-cts-stock8
     - ``mysid``
     - the stock tree again at 8 threads from the placed top of ``make-signoff-b8c905b``; identical database; tree report: port registers 41.1 ps, spread 166.9 ps (SS)
     - +9.0 (flow, SS)
     -
     - +16.2 (flow)
     -
     -
     -
     - :doc:`2026-12-25-top-tree`
   * - top-tree-spine6
     - ``mysid``
     - the tree from the floorplan on the same placement; tree report passes: port registers 15.0/10.3 ps, spread 58.9/34.2 ps (SS/FF); at global routing the port registers hold (18.3/12.1 ps) and the spread does not (155.3/133.7 ps)
     - +0.7 (flow, SS)
     -
     - +16.6 (flow)
     - 0 (global route)
     -
     -
     - :doc:`2026-12-25-top-tree`
   * - eco-views
     - ``mysid``
     - flow, ECO and sign-off views of the databases of ``make-signoff-b8c905b``; SPEF read once a corner; the new ECO's full run stopped by the memory limit
     - -11.63 (base, all three views, SS)
     -
     - -0.24 (base, all three views, FF)
     -
     -
     -
     - :doc:`2026-12-25-eco-views`
   * - top-tree-spine10
     - ``mysid``
     - ``spine6`` with the builder's nets cut at the SRAMs; tree report passes: port registers 12.3/11.3 ps, spread 49.4/40.1 ps (SS/FF); at global routing port registers 44.5/41.5 ps, spread 85.5/74.0 ps
     - -17.6 (flow, SS)
     -
     - +19.7 (flow)
     - 0 (global route)
     -
     -
     - :doc:`2026-12-25-top-tree`
   * - top-route-spine4
     - ``mysid``
     - tree ``spine4`` through global routing with repairs (53 min) and detailed routing at 8 threads (1 h 49 min, 25.2 GB), extracted; tree report: port registers 24.8/15.6 ps, spread 153.2/128.6 ps (SS/FF)
     - -16.2 (flow, after global routing)
     -
     - +20.0 (flow, after global routing)
     - 0
     - 0 (routing)
     -
     - :doc:`2026-12-25-top-tree`
   * - make-signoff-98fa896 (tile)
     - ``mac_tile``
     - ``make signoff`` from a clean clone, tile to its views and sign-off at 8 threads: SIGNOFF PASS, 26 passed
     - +1.7 (sign-off, SS)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0
     - 6,417
     - :doc:`2026-12-25-make-signoff-98fa896`
   * - make-signoff-98fa896 (top)
     - ``mysid``
     - the same run, top to its routed base; tree report passes (port registers 13.6/10.8 ps, spread 56.6/39.7 ps, SS/FF); stopped in the ECO's detailed route by the end of the session
     - -22.77 (flow, routed base)
     - -581.63
     - -15.47 (flow, routed base)
     - 0 (global route)
     - 0 (routing)
     - 101,409
     - :doc:`2026-12-25-make-signoff-98fa896`
   * - close-grt-judge, close-grt-trim
     - ``mysid``
     - the tree report on the global route of ``make-signoff-98fa896``: port registers 30.5/31.7 ps, spread 97.4/84.5 ps; with the ECO's leaf trim 16.2/22.2 ps and 61.0/64.9 ps (SS/FF)
     - -2.6 (flow, after global routing)
     -
     -
     - 0
     -
     -
     - :doc:`2026-12-25-leaf-trim`
   * - make-signoff-607d907
     - ``mysid``
     - the ECO of ``make-signoff-98fa896`` started again: its route ran once (neighbours' wires freed first), 0 violations in 97.9 min; stopped after it in slew repair (RSZ-0074)
     - +4.2 (ECO's view, routed and extracted)
     - 0
     - -25.2 (ECO's view)
     -
     - 0 (ECO route)
     -
     - :doc:`2026-12-25-make-signoff-04fb387`
   * - make-signoff-04fb387
     - ``mysid``
     - the ECO in two stages: first stage routed, 0 violations in 100.3 min, clock skew 101.0/69.8 ps (SS/FF) on it; the repair stage stopped five times, the last in its second route (2.4 million violations after its first pass, connectivity check failed)
     - +9.9 (ECO's view, before the second route)
     -
     - +10.2 (ECO's view)
     -
     - failed (second route)
     -
     - :doc:`2026-12-25-make-signoff-04fb387`
   * - early-trim-trial
     - ``mysid``
     - early-leaf trim on the first stage's route, no routing: 157 trim buffers in front of 154 leaves, earliest top register 579.0 -> 599.6 ps (slow late arrivals)
     - +12.5 (ECO's view, after hold repair)
     - 0
     - +10.2 (ECO's view)
     -
     -
     -
     - :doc:`2026-12-25-make-signoff-04fb387`
   * - orderwires-probe
     - ``mac_tile``
     - the router's checker on the signed-off tile database, as routed and after one session of extract_parasitics and write_db: 195 markers against at least 74,927 (shorts, spacing, min area); the cause of the ECO's failed second route
     -
     -
     -
     -
     - 195 -> 74,927+ (drt::check_drc)
     -
     - :doc:`2026-12-26-eco-write-order`
   * - make-signoff-126c8b2
     - ``mysid``
     - the ECO with its database written before the extraction: first route 0 violations in 104.4 min, repair stage (157 early-leaf trims, 11 hold buffers, no RSZ-0074) and its second route 0 violations in 67.8 min; sign-off on it (stopped part-way): timing passes, 2 slew pins over, 4,948 supply pins on no net; clock skew 84.2/61.4 ps, flat slow setup -13.1 ps
     - +15.18 (flow's final report)
     - 0
     - +5.85 (flow's final report)
     -
     - 0 (both ECO routes)
     -
     - :doc:`2026-12-26-eco-write-order`
   * - make-signoff-9776157
     - ``mysid``
     - the ECO's last stage (2 Vt swaps for slew, 4,948 supply pins joined); top sign-off stopped after timing: slack, clocks, electrical and grid pass but for three outlived pending rows; own checks: clock skew 84.2/61.4 ps, IR drop 1.670%, SLVT 10.34% and net geometry pass, flat slow setup -13.1 ps
     - +15.18 (flow's final report)
     - 0
     - +5.85 (flow's final report)
     -
     - 0 (both ECO routes)
     -
     - :doc:`2026-12-26-eco-write-order`
   * - signoff-5f048be
     - ``mysid``
     - the top's full signoff run on the database of make-signoff-9776157 with three outlived pending rows removed: 23 groups PASS (timing, clocks, electrical, grid, lvs, ir, power, gatesim, mutants among them), none failed; drc not finished at landing, no SIGNOFF line
     - passes (sign-off)
     - 0
     - passes (sign-off)
     -
     - not finished
     -
     - :doc:`2026-12-26-eco-write-order`
   * - flat-reference-e238db1
     - both
     - the flat-timing check with its port-budget reference over the top's own registers, on the ECO's database of make-signoff-9776157: PASS at SS and FF (was -13.1 ps at SS)
     - +11.6 (flat)
     - 0
     - +7.4 (flat, FF)
     -
     -
     -
     - :doc:`2026-12-26-flat-reference`
   * - signoff-a6b2d86
     - ``mysid``
     - the top's full signoff run with ``--record`` on the ECO's database of make-signoff-9776157: SIGNOFF PASS, 28 passed
     - +16.1
     - 0
     - +8.8
     -
     - 0
     - 8,670 (59,465 cells)
     - :doc:`2026-12-26-release`
   * - make-signoff-1cac3ca
     - both
     - ``make signoff RELEASE=1`` in the same folder, no stage rebuilt: every own check, bad-input test and view passed; both sign-offs SIGNOFF ERROR (``--record`` beside ``--release``)
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-26-release`
   * - make-signoff-9747b87
     - both
     - ``make signoff RELEASE=1``: tile SIGNOFF PASS (27); top SIGNOFF FAIL, levels and record, because its sign-off ran beside the tile's and found no tile verdict
     - +16.1
     - 0
     - +8.8
     -
     - 0
     -
     - :doc:`2026-12-26-release`
   * - make-signoff-202d134
     - both
     - release run, ``make signoff RELEASE=1``: SIGNOFF PASS at both levels under the release bars (tile 27, top 29 passed), every own check, bad-input test and view passing
     - tile +1.7, top +16.1
     - 0
     - tile +3.8, top +8.8
     -
     - 0
     - tile 6,417 (46,548 cells), top 8,670 (59,465 cells)
     - :doc:`2026-12-26-release`
   * - make-signoff-e238db1
     - both
     - ``make signoff`` from a clean clone of e238db1, started 10:35; the top routed at 15:51 (0 violations); equal byte for byte to the released folder through the routed top, but for the global route's database (8 bytes)
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-26-release`
   * - make-signoff-64a3595
     - both
     - closing run: the clean build of make-signoff-e238db1 carried on in the same folder at 64a3595 (``make top-final``, then ``make signoff``); SIGNOFF PASS at both levels (tile 26, top 28 passed), every own check, bad-input test and view passing; make's exit status 0
     - tile +1.7, top +18.9
     - 0
     - tile +3.8, top +7.1
     -
     - 0
     - tile 6,417 (46,548 cells), top 8,669 (59,455 cells)
     - :doc:`2026-12-26-closing-run`
   * - make-signoff-87e05e2
     - both
     - release 1.1, ``make signoff RELEASE=1`` on the closing run's databases, no stage rebuilt: SIGNOFF PASS at both levels under the release bars (tile 27, top 29 passed), every own check and bad-input test passing; make's exit status 0
     - tile +1.7, top +18.9
     - 0
     - tile +3.8, top +7.1
     -
     - 0
     - tile 6,417 (46,548 cells), top 8,669 (59,455 cells)
     - :doc:`2026-12-26-closing-run`
   * - tile-synth-9839908
     - ``mac_tile``
     - synthesis of release 1.1's RTL on this machine, totals as recorded
     -
     -
     -
     -
     -
     - 5,480 (42,745 cells)
     - :doc:`2026-12-27-release-2.0-trial`
   * - tile-synth-a593047
     - ``mac_tile``
     - synthesis, shared accumulate adders
     -
     -
     -
     -
     -
     - 4,591 (34,403 cells)
     - :doc:`2026-12-27-release-2.0-trial`
   * - tile-lanes3-a593047
     - ``mac_tile``
     - synthesis, shared adders, ``MAC_LANES`` = 3 (figure only)
     -
     -
     -
     -
     -
     - 5,851 (44,725 cells)
     - :doc:`2026-12-27-release-2.0-trial`
   * - tile-route-a593047
     - ``mac_tile``
     - 89.10 um core to GDS and sign-off (without ``--record``): 25 groups pass, electrical fails on six window pins at 323.7 ps against 320 ps
     - +6.9
     - 0
     - +2.5
     -
     - 0
     - 5,556 after routing
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-place-a593047
     - ``mysid``
     - floorplan and placement on the new tile, 818.5 x 207.6 um
     - +19.2
     - 0
     - -11.0
     -
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-cts-e8c51cb
     - ``mysid``
     - clock tree, stopped in repair (ODB-0370): taps 595 to 663 ps apart, 6,284 trim buffers, registers' mean 746.6 ps
     - -163.8 in repair
     -
     -
     -
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-cts-5d38efd
     - ``mysid``
     - clock tree with the taps read together: taps 596 to 610 ps, 3,963 trim buffers, registers' mean 679.9 ps; stopped in repair (ODB-0370)
     - -92.2 in repair
     -
     -
     -
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-cts-4235347
     - ``mysid``
     - clock tree, leaves trimmed to the 75th percentile, repair without buffer removal: repair ran through, tree report failed (port registers +32.6 ps, spread 101.5 ps at SS)
     - -55.6
     -
     - +13.9
     -
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-cts-5c418b5
     - ``mysid``
     - clock tree with every clock net held dont_touch for repair: tree report passes (port registers -19.1 to +13.2 ps, spread 74.9 ps at SS, 57.2 ps at FF)
     - -55.6 (flow's view, reset scan bypass)
     -
     - +13.9
     -
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - tile-route-5d8ec00
     - ``mac_tile``
     - 89.10 um core to GDS with the slew repair at 75% of the limit; sign-off (without ``--record``) passes 26 groups, record compares with release 1.1
     - +12.1
     - 0
     - +3.3
     -
     - 0
     - 5,559 after routing
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-route-5c418b5
     - ``mysid``
     - global route from the passing tree, stopped: horizontal overflow over the SRAM pair under tile 3 (44 cells after 55 extra iterations), double spacing taken off two gated clock roots by the router
     -
     -
     -
     - 44 cells (horizontal)
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-route-a4a365e
     - ``mysid``
     - gated clock roots without double spacing: global route converged (0 overflow, 20 min); the leaf trim on the global route then stopped with EST-0104
     -
     -
     -
     - 0
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - top-route-eec43db
     - ``mysid``
     - global route with the stock repair after it, from the passing tree: 1,154 slew violations on the global route, 1,980 buffers, legalizer stopped on seven of them (DPL-0036)
     -
     -
     -
     - 0
     - not routed
     -
     - :doc:`2026-12-27-release-2.0-trial`
   * - tile-signoff-4440e01
     - ``mac_tile``
     - the tile of ``tile-route-5d8ec00`` rebuilt on a new machine: SIGNOFF PASS, 27 passed
     - +12.4
     - 0
     - +3.3
     - 0
     - 0
     - 5,559 after routing
     - :doc:`2026-12-27-short-tile-skew`
   * - top-cts-980b1bd
     - ``mysid``
     - tree with the SRAM clock pins held to the registers' mean: tree report passes, 58.8 ps spread at SS and 55.6 ps at FF with the SRAM clock pins
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-27-short-tile-skew`
   * - top-route-980b1bd
     - ``mysid``
     - global route converged (0 overflow, 6.5 min); stock repair legal (941 slew violations, 1,527 buffers); timing repair on the global route read -247.8 ps setup and -181.2 ps hold from clock leaves up to 430 ps late, stopped
     - -247.8 (global route)
     - -15,577 (global route)
     - -181.2 (global route)
     - 0
     - not routed
     -
     - :doc:`2026-12-27-short-tile-skew`
   * - top-cts-band
     - ``mysid``
     - trial, not committed: clock copies in the feeder band over their sinks; tree report passes (77.6 ps at SS, 71.7 ps at FF), but on the global route leaves read up to 377.5 ps late, -574.6 ps setup and -197.0 ps hold; not kept
     - -574.6 (global route)
     -
     - -197.0 (global route)
     - 0
     - not routed
     -
     - :doc:`2026-12-27-short-tile-skew`
   * - top-place-c1
     - ``mysid``
     - trial, not committed: rows out of the SRAM pair channels; tree report failed (126.3 ps at SS), pixel slots up to 80 um wide across the pair under tile 3; global route probe read leaves up to 277.4 ps late, -321.0 ps setup and -152.4 ps hold
     - -321.0 (global route)
     -
     - -152.4 (global route)
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-place-c2
     - ``mysid``
     - trial, not committed: C1 and the collector's logic fenced east of the pair under tile 3; fenced placement diverged, legalizer stopped after 15 min
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-place-d
     - ``mysid``
     - trial, not committed: C1 and the pixel slots alone fenced there; stopped in fenced placement (RSZ-2008)
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-place-e
     - ``mysid``
     - rows out of the pair channels, slice fences an 8 um strip under each tile: legal (HPWL 851,607 um), 0 of 38 pixel slots with an SRAM inside their box
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-cts-e
     - ``mysid``
     - tree on top-place-e: tree report failed, 128.9 ps at SS (61.2 at FF); SRAM clock pins under tiles 3 and 4 56 to 95 ps late behind ICGx1 gates
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-cts-e-gates
     - ``mysid``
     - SRAM clock gates as ICGx4 over their pins: tree report passes, 75.2 ps at SS, 45.0 ps at FF with the SRAM clock pins; repair -6.5 ps setup, +14.8 ps hold (placement estimate)
     - -6.5
     -
     - +14.8
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-place-e-c
     - ``mysid``
     - trial, not committed: fenced second placement timing-driven alone; diverged at iteration 14
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-place-e-a
     - ``mysid``
     - trial, not committed: no second placement, the legalizer takes the slices into their fences; cells moved up to 352 um after repair
     - -846.3
     - -106,639
     - -12.3
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-place-94bdc16
     - ``mysid``
     - fenced cells moved to the nearest point of their fences ahead of repair (2,570 cells); largest legalizer move 25.1 um, HPWL 795,917 um; 0 of 38 pixel slots straddle an SRAM
     - +30.3
     - 0
     - -12.4
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-cts-94bdc16
     - ``mysid``
     - tree report passes: 78.2 ps at SS, 58.7 ps at FF with the SRAM clock pins, which the trims left 18 to 41 ps late
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-route-94bdc16
     - ``mysid``
     - global route converged, 0 overflow, 13 extra iterations in 6.5 min; stopped in the repair after it, to route the next tree
     -
     -
     -
     - 0
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-cts-5eb61b3
     - ``mysid``
     - SRAM trims counted again each round: tree report passes, 59.6 ps at SS, 58.7 ps at FF with the SRAM clock pins
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - probe on top-cts-94bdc16
     - ``mysid``
     - clock probe on the global route: leaves +40.5 ps median, +170.0 ps latest (one column's tap on the channel mouth of the pair under tile 4)
     - -165.4 (global route)
     -
     - -106.4 (global route)
     - 0
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-cts-ce7f90d
     - ``mysid``
     - columns bounded at the pairs' centres: tree report passes, 59.8 ps at SS, 43.1 ps at FF; clock probe on the global route: +52.3 ps median, +134.3 ps latest
     - -125.5 (global route)
     -
     - -65.3 (global route)
     - 0
     -
     -
     - :doc:`2026-12-28-pair-channels`
   * - top-route-ce7f90d
     - ``mysid``
     - global route converged (0 overflow, 5.5 min); setup repaired to +2.3 ps on the global route; stopped in hold repair at -61.4 ps (1,259 buffers), not detail-routed
     - +2.3 (global route)
     -
     - -61.4 (global route, in repair)
     - 0
     - not routed
     -
     - :doc:`2026-12-28-pair-channels`
   * - signoff-tile-5ea1d12
     - ``mac_tile``
     - ``make signoff-tile`` with ``--record``: ``SIGNOFF PASS mac_tile: 27 passed``
     - +12.4 (sign-off, SS)
     - 0.0
     - +3.3 (sign-off, FF)
     -
     - 0
     - 5,558.7
     - runs/excerpts/2026-12-28-mac_tile-5ea1d12-signoff.txt
   * - top-route-ce7f90d-2
     - ``mysid``
     - the same stage to the end: hold repair stopped at -37.7 ps (RSZ-0064); detailed route 0 violations in 27.6 min; routed skew with the SRAM clock pins 156.0 ps at SS (fails), 90.3 ps at FF, before the ECO
     - -30.6 (routed, flow's report)
     - -64.7
     - -26.0 (routed, flow's report)
     - 0
     - 0
     - 88,956 design area with macros
     - :doc:`2026-12-28-routed-top`
   * - top-eco-d5c45ab
     - ``mysid``
     - ``make top-eco`` on the route of ``top-route-ce7f90d-2`` with the skew edits: 38 and 23 clock gates grown, SRAM clock gate trims, the tiles' root delay buffer out; detailed routes 0 violations in 19.9 and 21.2 min; skew with the SRAM clock pins 89.9 ps at SS and 68.7 ps at FF (passes); flat timing -46.5 ps at SS into ``u_tile0``'s west inputs (fails)
     - +4.9 (flow's report)
     - 0.0
     - +5.5 (flow's report)
     - 0
     - 0
     - 88,955 design area with macros
     - :doc:`2026-12-28-top-eco-skew`
   * - top-eco-81fabb0
     - ``mysid``
     - the same with the drivers into tile inputs grown toward a 60 ps edge (taken out again): 536 grown, 754 nets still over; skew 91.9 ps at SS; flat timing -29.8 ps at SS
     - -10.0 (flow's report)
     - -24.5
     - +0.3 (flow's report)
     - 0
     - 0
     - 89,033 design area with macros
     - :doc:`2026-12-28-top-eco-skew`
   * - signoff-top-6d47a24
     - ``mysid``
     - ``signoff run signoff/mysid.toml -j 8 --record`` on the ECO's layout of ``top-eco-d5c45ab``: ``SIGNOFF FAIL mysid (not signed off): 28 passed; failed: drc`` (one M7 bend, rule M7.AUX.3, in 345 of 1,722 windows); 58 min
     - +4.9 (sign-off, SS)
     - 0.0
     - +5.5 (sign-off, FF)
     -
     - 1 (M7.AUX.3)
     - 8,680.7 cell area
     - runs/excerpts/2026-12-28-mysid-6d47a24-signoff.txt
