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
