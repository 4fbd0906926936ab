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
   * - ``top-tree-spine10``
     - ``spine6`` with each net of the builder's trees cut at the SRAMs
       below their top edge, a copy of the driver for each part
     - 12.3 / 11.3
     - 49.4 / 40.1
     - 629.4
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

Per unit at the tree stage of ``spine10`` (``runs/excerpts/2026-12-25-top-tree-spine10.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``u_packer``
     - 621.3 / 634.5 / 642.6
     - 394.8 / 410.1 / 413.3
   * - ``u_collector``
     - 609.7 / 625.5 / 641.7
     - 382.2 / 395.8 / 412.8
   * - ``u_feeder``
     - 618.6 / 629.3 / 641.6
     - 391.2 / 401.1 / 412.5
   * - ``u_output/u_scaler``
     - 618.8 / 628.5 / 647.6
     - 391.6 / 400.5 / 421.0
   * - ``u_settings``
     - 624.1 / 634.2 / 644.4
     - 396.9 / 405.5 / 411.7
   * - ``u_tile0`` to ``u_tile7``
     - 610.6 / 633.3 to 635.1 / 659.1
     - 389.8 / 406.7 to 408.3 / 422.2
   * - SRAM clock pins (not counted)
     - 547.5 / 594.9 / 636.8
     - 320.4 / 351.4 / 379.0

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

One tree of this kind was routed in detail: ``spine4`` (run
``top-route-spine4``), through the flow's global-routing stage with its
repairs (53 minutes) and detailed routing at 8 threads (1 h 49 min, peak
25.2 GB, 0 violations), then extracted with the flow's rules. The report
reads (``runs/excerpts/2026-12-25-top-tree-spine4-routed.txt``):

.. list-table::
   :header-rows: 1

   * - ``spine4``
     - port registers (ps, SS / FF)
     - spread (ps, SS / FF)
   * - tree stage
     - 15.0 / 10.6
     - 66.0 / 44.1
   * - global routing, after the stage's repairs
     - 34.7 / 25.3
     - 150.2 / 132.3
   * - routed and extracted
     - 24.8 / 15.6
     - 153.2 / 128.6

So the port registers stay within 25 ps of the mean through routing (113 ps
with the stock tree), and global routing foretold the routed spread within
4 ps. Its tree stage had not yet held the hand-built buffers (the stage's
repair had moved the spine), and its nets were not cut at the SRAMs.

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
- ``spine9`` was ``spine6`` with ``-obstruction_aware`` alone. Its tree and
  its global route came out exactly as ``spine6``'s (155.3 ps of spread), so
  the option changes nothing here.
- ``spine10`` leaves the builder's clusters as they are and cuts each of its
  nets at the SRAMs afterwards: below the SRAMs' top edge, the sinks of a net
  on another side of an SRAM than its driver move to a copy of the driver,
  placed at their centre and fed from the driver's input. 130 nets were cut,
  with 145 copies. It passes the report at the tree stage (port registers
  12.3 and 11.3 ps, spread 49.4 and 40.1 ps at SS and FF), and at global
  routing (``runs/excerpts/2026-12-25-top-tree-spine10-grt.txt``) the spread
  is 85.5 ps at SS and 74.0 ps at FF, against 155.3 and 133.7 ps for
  ``spine6``. The port registers, though, move to 44.5 ps at SS and 41.5 ps
  at FF, within sign-off's 47.2 ps but over the report's 30 ps: the packer's
  latest registers reach 707.3 ps against a mean of 655.7 ps. It costs
  latency (629 ps at SS at the tree stage), 3,551 trim buffers, and setup:
  the tree stage's own worst slack is -17.6 ps (+0.7 ps for ``spine6``).
  ``spine10`` is the committed tree.

Costs and open points
---------------------

- Latency is higher, not lower: the top registers' mean is 629 ps at SS in
  ``spine10`` (585 ps in ``spine6``) against 546 ps. The tiles' trunk sets it. From the split to a tile's pin it
  takes about 300 ps on M5, so the registers must wait that long plus the
  tile's insertion delay (257 ps in its Liberty).
- The tree of ``spine10`` has 4,784 clock buffers against 909, of which
  3,551 are trim buffers, 80 tap delay buffers and 145 copies of the
  builder's buffers (``spine6``: 2,514, with 1,436 trim buffers).
- In ``spine6`` the tiles' registers read 2 ps from the top's mean at SS
  (585 against 583.7 ps) and 2 ps at FF.
- The tree stage's repair inserted 6,777 hold buffers in ``spine6`` (6,840
  with the stock tree). Its worst slack in the flow's view is +0.7 ps setup
  and +16.6 ps hold (stock tree +9.0 and +16.2).
- At global routing ``spine10`` misses the report's 30 ps at the port
  registers (44.5 ps), and ``spine6`` misses its 80 ps of spread (155.3 ps).
  The tree report is run at the tree stage only; the global-routing
  readings were made by hand with the same report. Of the trees from the
  floorplan only ``spine4`` has been routed in detail, and ``spine10`` not.
