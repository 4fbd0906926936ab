Top: tile trunk, first detailed route, ECO and first sign-off
==============================================================

This run takes ``mysid`` from its placement (run ``top-place-4``, commit
``a6549b2``) through a new clock tree, global and detailed routing, a timing
ECO, GDS and the first full ``signoff run``. Flow commits: ``f7a19af`` (tile
trunk, ECO stage) and ``593e394`` (ECO fixes). All stages ran with 8 threads
from ``make top-eco NUM_CORES=8``.

Correction to the previous record
---------------------------------

The record of the first pass (:doc:`2026-12-24-top-first-pass`) read the
last table of the repair after global routing as setup. That table was the
hold repair: RSZ-0046 precedes it, and its WNS column is hold slack. Setup
after that repair stood at -130.8 ps, on ``rst_n`` to
``m_axis_tvalid$_SDFF_PN0_/D`` through the scan bypass of the reset
synchronizer (``test_mode`` is free in the flow's constraints; the functional
mode holds it at 0 and the shift mode runs at 10 ns). Hold was at -7.1 ps
when the run stopped.

Clock tree: the tiles on a trunk of their own
---------------------------------------------

A dump of the clock arrivals on the first pass's tree (placement parasitics,
M5 clock wires) showed two faults in the tile taps:

- The aim counted from the mean of every flop, the ring node's 917 flops on
  ``ring_clk`` (about 215 ps) with the core's 8,669 (683 to 751 ps). The core
  registers' mean was 717 ps, not 665.6 ps, so the aim was 47 ps early.
- The taps were chosen by the arrival at the tap buffer, with 0.3 ps a micron
  for the wire. Wires of up to 300 um on M5 cost far more: the tile pins saw
  444.7, 473.7, 458.6, 472.1, 471.8, 505.4, 564.5 and 613.7 ps. Tile 7 ran
  158 ps late against its aim, so every path from the top into tile 7 needed
  that much hold delay and every path out of it lost as much setup.

``post_cts.tcl`` now counts the mean over the registers that the ``clk`` port
reaches through buffers, delay cells and clock gates, and clocks the tiles
from a trunk of their own: a binary tree of BUFx12f over the eight pins, 10 um
below them in the feeder band, with one repeater on each 215 um edge. The
root hangs on the earliest ungated buffer within 120 um through delay buffers
whose number is set by measurement::

    [INFO FLW-0945] 8669 core registers at 712.6 ps on average, tile insertion 257.4 ps, tile pins aim at 455.2 ps.
    [INFO FLW-0947] Tile trunk from delaybuf_81_clk (93.5 ps) with 0 delay buffers: tiles at 387.5 ps on average, -67.7 ps from the aim.
    [INFO FLW-0947] Tile trunk from delaybuf_81_clk (93.5 ps) with 4 delay buffers: tiles at 455.9 ps on average, +0.6 ps from the aim.
    [INFO FLW-0950] u_tile0/clk at 457.2 ps.
    [INFO FLW-0950] u_tile7/clk at 454.5 ps.

The eight pins lie between 454.5 and 457.2 ps. With the functional
constraints (``constraints/mysid_func.sdc``) and placement parasitics, the
database after the tree reads -23.1 ps of setup, on one clock-gate enable
(``u_sram_wgt/u_cg/u_icg/ENA``; the next endpoint has +1.6 ps), and +1.9 ps of
hold, against -28.7 and -76.6 ps for the first pass's tree. Hold repair at
the tree inserted 8,077 buffers (8,662 before).

Global route
------------

No overflow, 1,050,175 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2790543        525867           18.84%             0 /  0 /  0
    M3             3360318        371852           11.07%             0 /  0 /  0
    M4             2641826        329159           12.46%             0 /  0 /  0
    M5             2614703        123229            4.71%             0 /  0 /  0
    M6             1875029        279487           14.91%             0 /  0 /  0
    M7             1558255         13452            0.86%             0 /  0 /  0
    Total         14840674       1643046           11.07%             0 /  0 /  0

The repair after global routing (flow constraints, global-route parasitics)
left setup at -107.8 ps on the same ``rst_n`` scan-bypass path and hold at
-18.9 ps (``u_collector/write_data[110]``) within its 20 ps margin, with 402
hold buffers more; it took 33 minutes of the stage's 44.

Detailed route and GDS
----------------------

Detailed routing converged to 0 violations (19,867 after the first
iteration, 2,648, 1,759, 60, 24, 11, then 0); the stage took about 50 minutes
and peaked at 23.6 GB. The first GDS merge stopped at ``[ERROR] LEF Cell
'mac_tile' has no matching GDS/OAS cell``; with ``ADDITIONAL_GDS`` naming the
tile's GDS (``4e53992``) the final stage wrote ``6_final.gds``. The flow's
final report (flow constraints, extracted parasitics) gives -29.5 ps of
setup (TNS -248.6 ps, 33 endpoints) and one hold miss. Picture:
``runs/mysid_routed.png`` (cell and wire density hides the detail at this
scale).

Timing ECO: not finished
------------------------

``make top-eco`` repaired the routed top in place: setup to +5.8 ps under
its 5 ps margin with 17 resized and 1 cloned cell, and 24 hold buffers
(global-route estimates for the changed nets). Its detailed route stopped
twice at::

    [ERROR DRT-1231] Pin u_collector/g_pixel\[7\].pixel_value\[33\]$_DFF_P_/SE does not have access point

first with the 75 touched nets rerouted, then with 1,571 (the touched cells'
neighbours within 1 um too). The pin is a scan enable, whose net reaches
every flop. The ECO's database was not written, so sign-off and the checks
judge the routed database of the base variant.

First sign-off of the top
-------------------------

``signoff run`` on the routed top (a working copy of ``signoff/mysid.toml``
that names the base variant's database; the crossing entries below were
added after it) gave, in 80 minutes with 6 jobs::

    SIGNOFF FAIL mysid (not signed off): 23 passed; failed: equiv, rtl, crossings, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The misses (full lines in ``runs/excerpts/2026-12-24-mysid-signoff.txt``,
worst paths in ``runs/excerpts/2026-12-24-mysid-worst-setup.txt`` and
``-hold.txt``):

- slack: setup -29.5 ps at func/SS, ``u_collector/layer[1]`` to
  ``u_collector/write_data[33]``, 45 of 22,850 endpoints, TNS -440.8 ps;
  hold -3.7 ps at FF in both modes, one endpoint
  (``u_collector/g_pixel[15].pixel_value[46]`` to ``write_data[110]``).
- clocks: clock-pin slew 152.2 ps at TT against 60 ps on 86 of 9,589 pins,
  behind the collector's pixel clock gates.
- electrical: 157 pins over the 320 ps slew limit at SS, worst
  ``u_sram_wgt/u_cg/u_icg/GCLK`` at 496.2 ps.
- equiv: the 32 tile scan inputs are tied to 0 in the RTL and stitched by
  the flow. ``[[inserted]]`` now lists ``u_tile*/scan_in*``; not yet re-run.
- rtl: 12 of 9,596 registers in ``u_output.u_scaler`` differ, with 17 RTL
  registers (``product_high_q``) and 17 netlist registers
  (``high_lower_q``) without a partner: synthesis restructured them. Not
  yet diagnosed; equiv (synthesis netlist to layout) proved every register.
- crossings: 551 crossings between ``ring_clk`` and ``clk`` had no
  ``[[crossing]]`` entry. Entries for the six request and acknowledge
  synchronizers, the core-in-reset level and the qualified data now stand in
  ``signoff/mysid.toml``; not yet re-run.
- record: follows the misses above.

Passed, among others: drc (3 of 3, 4,825 s), lvs (metal traced to the pins;
the kit has no device deck), ir, routing, gatesim (20 of 20), bench,
coverage, power, placement, sdc, exceptions, corners, grid.

Project checks on the routed top
--------------------------------

- ``check-slvt_share``: PASS, tile 18.90%, top 10.59% (6,123 of 57,846).
- ``check-flat_timing-slow``: FAIL, setup -36.4 ps (``s_axis_tlast`` to
  ``u_packer/after_last_q``), hold +17.3 ps.
- ``check-flat_timing-fast``: FAIL, hold -3.7 ps (the same endpoint as
  sign-off), setup +162.5 ps.
- ``check-clock_skew``: FAIL, 139.5 ps against 100 ps.
- ``check-net_geometry``: FAIL, the top's M6 has shapes on reserved tracks
  over the tiles (15 problems); the 1,491 tile-to-tile nets face on one layer
  and track and run straight across.
- ``check-ir_drop``: PASS, 1.670% against 1.0% in the tile, 2.0% at the top
  and 3.0% together.
- ``check-scan-top`` (placed top): PASS, 9 chains, 56,655 flops with the
  tiles' chains, 1,957 s (``runs/excerpts/2026-12-24-mysid-scan-shift.txt``).

The bad-input tests of the top halves were not run in this session.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` from a clean clone of ``f7a19af`` (updated to
``593e394`` before its ECO stage) rebuilt the tile to its views in 37
minutes and the top to its clock tree in 44 more. Its tile database, views
and the top's placement and tree databases were identical (MD5) to those
above. It was stopped in the top's global route to free memory and cores for
this run, so ``make signoff`` has still not run end to end.

Next
----

Re-run sign-off with the crossing and inserted entries; mend the ECO's
DRT-1231 (reroute the scan enable net as a whole or place the new cells
away from its pins); size the collector's pixel clock gates and the SRAM
clock gates for slew; find the tile-to-top skew of 139.5 ps; clear the
top's M6 from the reserved tracks over the tiles.
