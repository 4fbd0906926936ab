Top clock tree from the floorplan
=================================

The top's register tree was the stock builder's over the whole 884 um die.
On the routed base of run ``make-signoff-b8c905b`` it clocked the packer's
port registers up to 113 ps behind the registers' mean, and the tiles and top
spread over 161 ps at SS. We replaced it with a tree built from the floorplan
and judged each version at the tree stage, before routing, with a new report
(``make top-tree``, ``flow/mysid/tree_report.py``). The report reads the
design flat, the tiles by their routed netlist and SPEF and the top by the
tree stage's placement estimate written out as SPEF, one corner a session,
and fails unless every port register lies within 30 ps of the top registers'
mean and the registers of tiles and top spread less than 80 ps, at SS and
FF. Arrivals are taken midway between early and late.

Every run here started from the placed top of ``make-signoff-b8c905b``
(commit ``b8c905b``, tile views of that run) and ran ``do-cts`` at 8 threads.

The tree
--------

- A chain of ``BUFx12f`` repeaters takes the clock from the pin at x 442 um
  up to the feeder band. Its last buffer is the split between the tiles'
  trunk and the register spine.
- The register spine is a balanced binary tree along the feeder band, with a
  repeater every 110 um. It has one leaf per column, where a column is the
  die under one tile, ending halfway between tile centres.
- Each column has a tap at the centre of its flops, and a second tap at the
  centre of its clock gates where it has any. The builder grows a local tree
  under every tap, every gated clock and ``ring_clk``
  (``clock_tree_synthesis -clk_nets``), and leaves the hand-built part alone.
- After the builder, delay buffers in front of each tap bring the taps'
  mean arrivals into step, and small buffers (``BUFx4f``) at the input of
  each early leaf driver bring every leaf up to the 95th percentile of the
  leaves.
- The tiles' trunk is the former one, with a buffer 2 um from each tile's
  pin so that the pin sees a sharp edge, as the tile's Liberty insertion
  delay assumes. Whichever branch at the split is early gets delay buffers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - port registers, worst from the mean (ps, SS / FF)
     - spread of tiles and top (ps, SS / FF)
     - top registers' mean (ps, SS)
   * - ``top-cts-stock8``
     - the stock builder, as in ``make-signoff-b8c905b``
     - 41.1 / 40.8
     - 166.9 / 137.9
     - 545.8
   * - ``top-tree-spine1``
     - spine and one tap a column
     - 16.6 / 10.6
     - 116.7 / 88.6
     - 542.5
   * - ``top-tree-spine2``
     - arrivals taken without the late derate when the branches are matched
     - 32.3 / 20.9
     - 100.5 / 78.0
     - 553.9
   * - ``top-tree-spine3``
     - a tap of its own for each column's clock gates
     - 17.5 / 9.4
     - 94.3 / 73.2
     - 558.3
   * - ``top-tree-spine4``
     - leaf trim, a buffer at each tile pin, branches matched on RC networks
     - 15.0 / 10.6
     - 66.0 / 44.1
     - 585.0
   * - ``top-tree-spine5``
     - arrivals read midway between the slow corner's early and late ones
     - 32.6 / 31.4
     - 99.8 / 66.2
     - 552.5
   * - ``top-tree-spine6``
     - the hand-built buffers held as built (dont_touch) through repair
     - 15.0 / 10.3
     - 58.9 / 34.2
     - 583.7
   * - ``top-tree-spine7``
     - ``spine6`` with ``ICGx3`` for every clock gate and the builder's
       clusters at 12 sinks and 30 um
     - 20.0 / 10.7
     - 153.4 / 85.7
     - 576.9
   * - ``top-tree-spine8``
     - ``spine6`` with ``ICGx3``, the columns cut at each SRAM below the
       SRAMs' top edge (35 taps), and ``-obstruction_aware``
     - stopped before the report
     -
     - 724 (stage's own timer)

The same report on the routed base of ``make-signoff-b8c905b``, with its
extracted SPEF, reads 112.8 ps for the port registers at SS (sign-off's port
skew figure on that database is the same) and 160.9 ps of spread.

What each step found
--------------------

- With one tap a column (``spine1``) the columns' means came within 17 ps
  of each other, but inside the columns with clock gates the gated registers
  arrived 45 ps after the free ones. The builder hangs the gates on a tree of
  their own and balances it only roughly.
- In ``spine3`` each column's gates got their own tap. The remaining spread
  was inside the builder's local trees (512 to 577 ps in the column under
  tile 3, where two SRAMs break up its H-tree), and in six 32-register gated
  nets one level deeper than the rest (up to 606 ps).
- ``spine5`` failed where ``spine4`` had passed. The stage's timing repair
  had taken a spine repeater out and swapped another to SLVT after the
  branches were matched, which moved every register 33 ps earlier (the
  report's path to ``u_packer/skid_data_q[37]`` shows both). In ``spine6``
  every hand-built buffer and its net is held as built, and the registers
  stay within 2 ps of where the matching left them.
- The stage's own timer and the flat report disagreed by 10 to 14 ps on the
  registers in ``spine2`` to ``spine4``. The flat report reads an arrival
  midway between the slow corner's early and late ones, and the early one is
  not the late one less 10% (553.7 against 636.4 ps on
  ``u_settings/wgt_wr``). Since ``spine5`` the stage reads arrivals the same
  way, scaling the late arrival by the ratio on a sample of 40 registers.
- ``spine4`` trims the leaves. 753 leaf drivers took 1,464 trim buffers in
  two rounds. The tiles' pins had seen a 124 ps transition at the end of a
  60 um edge, which made the tiles' registers read 12 ps later than their
  Liberty insertion delay; with a buffer at each pin that difference is gone.

Per unit at the tree stage of ``spine6`` (``runs/excerpts/2026-12-25-top-tree-spine6.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``u_packer``
     - 563.3 / 589.9 / 600.3
     - 368.0 / 382.2 / 387.9
   * - ``u_collector``
     - 562.5 / 581.9 / 606.0
     - 358.4 / 371.9 / 392.4
   * - ``u_feeder``
     - 554.8 / 579.6 / 596.6
     - 365.8 / 377.7 / 392.3
   * - ``u_output/u_scaler``
     - 564.2 / 577.3 / 595.8
     - 359.0 / 373.8 / 386.1
   * - ``u_settings``
     - 571.8 / 586.5 / 596.1
     - 367.9 / 378.5 / 384.0
   * - ``u_tile0`` to ``u_tile7``
     - 562.2 / 584.9 to 586.7 / 610.7
     - 360.1 / 377.0 to 378.6 / 392.6
   * - SRAM clock pins (not counted)
     - 547.5 / 597.1 / 647.4
     - 320.4 / 352.4 / 383.7

Routing
-------

To see whether global routing foretells what routing does to a tree, we ran
the same report on the stock tree's global route (``5_1_grt.odb`` of
``make-signoff-b8c905b``, routed again in a session of its own with the
flow's settings and read by ``estimate_parasitics -global_routing``). It reads
109.8 ps at the port registers and 163.7 ps of spread at SS, close to the
112.8 ps and 160.9 ps of the routed and extracted database, against 41.1 ps
and 166.9 ps at the tree stage. So the stock tree's port registers moved at
global routing, and global routing is where a tree can be judged next.

The same on ``spine6`` (``runs/excerpts/2026-12-25-top-tree-spine6-grt.txt``):
the port registers hold, at 18.3 ps at SS and 12.1 ps at FF, but the spread
grows to 155.3 ps at SS and 133.7 ps at FF, so the tree fails at global
routing. The late registers are those of the clock gates' tap under tile 4,
whose gates are the collector's pixel gates and the feeder's beat gates
(620.8 to 727.0 ps at SS, against 544 to 606 at the tree stage). On the path
to ``u_collector/g_pixel[29].pixel_value[28]``, from the tree stage to
global routing:

- the net from the tap's delay chain to the tap grew from 6.0 to 18.3 fF
  (18.2 to 42.3 ps);
- the builder's buffer that drives eight clock gates went from 34.6 to
  51.8 fF, its slew from 64 to 95 ps, and the ``ICGx1`` gate's delay from
  42.9 to 90.8 ps;
- the gated tree's leaf net went from 9.8 to 26.3 fF, with 171 ps of slew
  at the flop and 50.9 ps of wire delay (2.7 ps before).

The tree stage's estimate thus misses how long the gated trees' nets route.
The leaf net above holds six flops on both sides of ``u_sram_x2`` (x 478.6
to 502.7 um, with the SRAM from 483.3 to 500.0 um), so its route goes over
or round the SRAM: 30 um of half-perimeter became about 150 um of wire. The
clock gates' buffer likewise drives gates from x 480.7 to 541.1 um across
two SRAMs.

Two attempts followed, both judged first at the tree stage:

- ``spine7`` gave every clock gate ``ICGx3`` and made the builder's clusters
  smaller (12 sinks, 30 um). It took 2,895 trim buffers and its spread at the
  tree stage grew to 153.4 ps, so it was dropped.
- ``spine8`` cut each column at the SRAMs below their top edge, so that no
  local tree spans an SRAM, and set ``-obstruction_aware``. With 35 taps on
  shared spine wires the taps did not come into step in four rounds (563 to
  687 ps), the registers ended at 724 ps and 4,989 trim buffers were added.
  It was stopped before its report.

Costs and open points
---------------------

- Latency is higher, not lower: the top registers' mean is 585 ps at SS
  against 546 ps. The tiles' trunk sets it. From the split to a tile's pin it
  takes about 300 ps on M5, so the registers must wait that long plus the
  tile's insertion delay (257 ps in its Liberty).
- The tree of ``spine6`` has 2,514 clock buffers against 909, of which 1,436
  are trim buffers and 75 are tap delay buffers.
- In ``spine6`` the tiles' registers read 2 ps from the top's mean at SS
  (585 against 583.7 ps) and 2 ps at FF.
- The tree stage's repair inserted 6,777 hold buffers in ``spine6`` (6,840
  with the stock tree). Its worst slack in the flow's view is +0.7 ps setup
  and +16.6 ps hold (stock tree +9.0 and +16.2).
- ``spine6`` fails the report at global routing (see Routing), so by the
  rule of ``make top-tree`` it is not a tree to route yet. The tree report
  is run at the tree stage only; the global-routing reading above was made
  by hand with the same report.
