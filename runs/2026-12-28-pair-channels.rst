Pixel gates across the SRAM pairs, channels without rows, short slice fences
============================================================================

The top's clock leaves came out up to 430 ps late on the global route of
the tree of ``980b1bd`` (:doc:`2026-12-27-short-tile-skew`). This record
reads why, and the placement trials that followed. All of them ran on the
tile of run ``tile-route-5d8ec00`` at 8 flow threads; none of their inputs
was committed before this record, and their databases were lost with the
machine's ``/var/cache``.

Cause
-----

Read on the placed and tree databases of ``980b1bd`` with short probes
(cell area by region, the instances behind each late leaf, the global
route's guides of those nets):

- The collector has 38 pixel slots, each with one clock gate
  (``g_pixel[k].u_gate``) over 64 registers. They were placed in and around
  the 12 um channel of the SRAM pair under tile 3 (x 363.7 to 375.7 um),
  where the 267 M4 signal pins of both SRAMs face each other (the fakeram
  pins all lie on one edge), and east of that pair. The registers of some
  slots lay on both sides of ``u_sram_y1``.
- Over an SRAM, M1 to M4 are obstructed and M5 is vertical, so a
  horizontal clock wire can cross it on M6 alone. The global route's
  congestion report had its hot spots at the SRAMs' pin edges (x 350 to
  392 um, y 1 to 30 um and 70 to 75 um).
- Cell fill below the SRAMs' top edge: 26% in the channel of the pair under
  tile 3, 35% in the gap east of it (1,586 um2, of which the collector's
  979 um2).
- The eight slice fences (each 91 x 24 um, about 3.5% full) closed almost the
  whole 28 um feeder band to other logic, so the collector and the central
  units were pushed down between the SRAM pairs.

Trials
------

Each trial starts from the committed floorplan and changes only what the
row says. "Straddle" counts pixel slots whose gate and registers lie on
both sides of an SRAM.

.. list-table:: Placement trials
   :header-rows: 1

   * - trial
     - change
     - result
   * - C1
     - rows cut out of the four pair channels up to the SRAMs' top edge
       (``tapcell.tcl``); the fenced second placement with
       ``-skip_initial_place`` (with default arguments and with
       ``-max_phi_coef 1.02`` it diverged, GPL-0307; ``-incremental``
       skipped all cells and the legalizer then failed)
     - placed, HPWL 7.30e5 um against 7.92e5. Tree report failed: 126.3 ps
       spread at SS, 79.3 ps at FF; slots 8, 9, 24 and 28 up to 691.8 ps,
       ``g_pixel[8]``'s registers from x 336 to 416 um, across the pair.
       Global route probe (13 min 42 s, 18 extra iterations): median
       +67.4 ps, 95th percentile +169.6 ps, largest +277.4 ps against the
       tree stage; setup -321.0 ps, hold -152.4 ps
   * - C2
     - C1, and the collector's logic outside its slices (9,021 instances,
       1,632 um2) fenced in the 49.7 x 84 um gap east of the pair under
       tile 3
     - the fenced placement diverged in the collector's fence and fell back
       to its snapshot (overflow 0.25); the legalizer ran over 15 minutes and
       was stopped
   * - D
     - C1, and only the pixel slots (2,470 instances, 896.5 um2) fenced in
       that gap
     - stopped in the fenced timing-driven placement:
       ``[CRITICAL RSZ-2008] buffering pin input128/Y: wire step options
       empty``
   * - E
     - C1, slice fences cut to an 8 um strip along each tile's bottom edge
       (from y 105.84 um to the tiles at 114.05 um), no collector fence
     - the fenced placement diverged and fell back to its snapshot at
       iteration 310 (overflow about 0.57); the legalizer placed every cell
       (average move 3.9 um, largest 36.9 um, HPWL 851,607 um). No pixel slot
       straddles an SRAM: all 38 lie at x 394 to 444 um, y 65 to 107 um, in
       the gap east of the pair under tile 3 and the band above it

Trial E, rebuilt
----------------

This machine started with an empty ``/var/cache`` again. The tile was
rebuilt from ``fa592fb`` (tile sign-off without ``--record``: 27 passed,
only the record failing, with +12.4 ps setup at SS and +3.3 ps hold at FF,
as before), and trial E's floorplan was committed. Its placement came out
the same as in the first try (legalized HPWL 851,607.2 um, average move
3.9 um, largest 36.9 um), and ``runs/probes/pixel_straddle.tcl`` on it
reads 0 of 38 pixel slots with an SRAM inside their box (run
``top-place-e``).

The tree stage on it (run ``top-cts-e``) failed the tree report at SS:

.. code-block:: text

   FIGURE tree_spread_slow_ps 128.9
   FIGURE tree_spread_fast_ps 61.2
   SRAM clock pins   10   552.0   589.1   654.5   326.7   347.3   387.9
   FAIL slow: registers and SRAM clock pins of tiles and top spread over 128.9 ps, against 80 ps

The registers alone spread over 59.1 ps (525.7 to 584.8 ps). The four SRAMs
of the pairs under tiles 3 and 4 came late: ``u_sram_x1`` 613.5,
``u_sram_y1`` 619.8, ``u_sram_x2`` 641.7 and ``u_sram_y2`` 654.5 ps, against
552.0 to 565.2 ps for the other six. The tree stage's own estimate read
them 56 to 95 ps after the registers' mean, and its trims only delay early
pins. Walking each pin's tree back on the tree database: the chip-enable
gate (ICGx1) takes 188 to 214 ps into the SRAM's 25 fF clock pin, and the
gates of ``u_sram_x2`` and ``u_sram_y2`` sat 29 and 37 um west of their pins,
since the channel beside the pins now has no rows.

Each SRAM's chip-enable gate now becomes an ICGx4 and moves over its clock
pin, on the SRAMs' top edge, before the SRAM trims (``post_cts.tcl``, SRAM
clock gates at their pins). Every SRAM pin then came early, and 72 trim
buffers took them up. The tree report passes (run ``top-cts-e-gates``):

.. code-block:: text

   FIGURE tree_port_offset_slow_ps 13.2
   FIGURE tree_spread_slow_ps 75.2
   FIGURE tree_port_offset_fast_ps 19.1
   FIGURE tree_spread_fast_ps 45.0
   SRAM clock pins   10   563.9   582.8   600.9   354.2   363.7   372.6
   PASS tree

The tree stage's repair ended at -6.5 ps setup and +14.8 ps hold on the
placement estimate.

Routing stage on that tree, stopped
-----------------------------------

The routing stage on ``top-cts-e-gates`` (run ``top-route-e``, 14 threads)
was still in the global router's overflow iterations after 43 minutes
(extra iteration 15 of 30; the tree of ``980b1bd`` converged after 13 in
6.5 minutes), and it was stopped. The cell area by 10 x 4 um bin over the
band and the SRAMs' top edge, read on the tree database, shows why: in
x 400 to 450 um and y 82 to 106 um, the gap east of the pair under tile 3
and the band above it, every bin is 90 to 103% full, against the 45%
placement density; that block holds the collector's pixel slots. The
fenced second placement had diverged (GPL-0998): from the first
placement's result its top-level overflow rose from 0.275 to 0.569 by
iteration 310, through seven routability reverts, and it fell back to that
iteration (reported overflow 0.241) with cells still stacked there, which
the legalizer then packed (22% more HPWL in legalization).

Fences without a second placement
---------------------------------

Three ways of taking the slices into their 8 um fences after the first
placement, each from the same first placement (HPWL 792,597 um at the
end of global placement), were tried side by side in folders of their own:

.. list-table:: Into the fences
   :header-rows: 1

   * - trial
     - how
     - result (placed database, slow corner for setup, fast for hold)
   * - E-C
     - the fenced second placement timing-driven alone (no routability mode)
     - diverged at once: fell back to iteration 14 (overflow 0.248); not
       carried on
   * - E-A
     - no second placement; the legalizer takes the slices into their fences
     - legal, bins 40 to 47% full around the collector, but cells moved up to
       352 um after placement's repair had buffered their wires: setup
       -846.3 ps (``u_collector/u_slice7/pixel_data`` to the pixel slots)
   * - E-A2
     - no second placement; each fenced cell moves to the nearest point of
       its fence before placement's repair (2,570 cells moved), and the
       legalizer spreads them
     - legal, average move 0.8 um, largest 25.1 um, HPWL 795,917 um; setup
       +30.3 ps, hold -12.4 ps (E: -59.3 and -11.6); bins 38 to 48% full
       around the collector, the row just under the fences 80 to 90%

E-A2 is the committed way (``post_global_place.tcl``).

Tree and global route on the committed placement
------------------------------------------------

The tree on that placement (run ``top-cts-94bdc16``) passed the tree report:

.. code-block:: text

   FIGURE tree_port_offset_slow_ps 16.8
   FIGURE tree_spread_slow_ps 78.2
   FIGURE tree_port_offset_fast_ps 9.7
   FIGURE tree_spread_fast_ps 58.7
   SRAM clock pins   10   590.0   604.6   619.2   367.4   374.1   384.1
   PASS tree

.. image:: mysid_cts_94bdc16.png

The tree database of ``top-cts-94bdc16`` (cells in green, the tiles along
the top, the SRAMs below them), drawn by ``flow/common/layout_png.py`` from
its DEF with the kit's LEFs and the tile's, power hidden.

Its routing stage (run ``top-route-94bdc16``) converged in global routing
with no overflow after 13 extra iterations in 6 min 29 s (1,082,603 um of
wire; M2 18.9%, M4 16.2%, M6 18.0% used). It was stopped in the repair after
global routing, to route the better tree below.

The SRAM clock pins were the spread's late end: the tree stage's own
estimate read them 18 to 41 ps after the registers' mean once the trims
were in, since one count of trims, taken from the first reading at 14 ps a
trim, overshot. The trims are now counted again after each round, as the
taps are (``post_cts.tcl``, SRAM clock pins in step). On the same placement
(run ``top-cts-5eb61b3``), the tree stage's estimate puts the pins at
552.4 to 568.5 ps against the registers' 561.8 ps, with 66 trims, and:

.. code-block:: text

   FIGURE tree_port_offset_slow_ps 16.8
   FIGURE tree_spread_slow_ps 59.6
   FIGURE tree_port_offset_fast_ps 9.7
   FIGURE tree_spread_fast_ps 58.7
   SRAM clock pins   10   566.0   574.4   584.6   350.4   356.9   364.5
   PASS tree

Clock arrivals on the global route
----------------------------------

``runs/probes/clock_grt.tcl`` on the tree of ``top-cts-94bdc16`` (4
threads; its global route converged as the stage's did):

.. code-block:: text

   PROBE placement:      worst slack max 0.2     worst slack min 19.1
   PROBE global route:   worst slack max -165.4  worst slack min -106.4
   PROBE 9609 sinks: global route minus placement, min 3.2 median 40.5 p95 164.0 max 170.0 ps
   PROBE late +170.0 u_output/u_edge/difference_pair_q\[1\]$_DFFE_PP_/CLK 635.8 805.8 clkbuf_leaf_47_mysid_flops_clk_5_net

Against the tree of ``980b1bd`` (median +33.3, largest +430.1 ps, setup
-352.8 ps, hold -229.9 ps) the worst leaves are 260 ps less late, but a
whole tap now comes about 165 ps late: every one of the 15 latest sinks
hangs below ``mysid_flops_clk_5``, the flop tap of the column under tile 4.
Its tree, read on the tree database of ``top-cts-5eb61b3``: the tap sits at
(469.1, 86.7) um, on the mouth of the channel between ``u_sram_x2`` and
``u_sram_y2``, because the column ran from halfway between tiles 3 and 4 to
halfway between tiles 4 and 5 and so held flops on both sides of the pair.
Its first copy (``clkbuf_split_5``) sits at (443.1, 48.1) um west of the
pair and another branch (``clknet_2_2_0``) drives sinks at x 497 to 517 um
east of it, so every branch leaves the channel mouth, where both SRAMs'
signal wires come out, and goes round an SRAM.

The columns are now bounded at the tile centres, which are the pairs'
centres (``pre_cts.tcl``, columns): nine columns, each over one gap between
pairs and the band above it.
On the placement of ``top-place-94bdc16`` (run ``top-cts-ce7f90d``), the
column taps came out in the gaps (the flop tap under the gap between the
pairs under tiles 3 and 4 at (413.1, 57.2) um), and:

.. code-block:: text

   FIGURE tree_port_offset_slow_ps 11.6
   FIGURE tree_spread_slow_ps 59.8
   FIGURE tree_port_offset_fast_ps 9.7
   FIGURE tree_spread_fast_ps 43.1
   SRAM clock pins   10   572.2   582.6   592.0   352.5   361.2   365.2
   PASS tree

The tree stage's repair ended at -2.1 ps setup and +19.6 ps hold on the
placement estimate, with the registers at 579.7 ps on average (554.8 ps
before: the spine feeds nine columns). The clock probe on its global route
(12 extra iterations, no overflow):

.. code-block:: text

   PROBE global route:   worst slack max -125.5  worst slack min -65.3
   PROBE 9609 sinks: global route minus placement, min 3.9 median 52.3 p95 116.5 max 134.3 ps
   PROBE late +134.3 u_collector/g_pixel\[24\].pixel_value\[32\]$_DFF_P_/CLK 640.0 774.3 clkbuf_3_2_0_u_collector\/g_pixel\[24\].pixel_clk

.. list-table:: Global route against the tree stage, by tree
   :header-rows: 1

   * - tree
     - median shift (ps)
     - 95th percentile (ps)
     - largest shift (ps)
     - setup on the global route (ps)
     - hold on the global route (ps)
   * - ``top-cts-980b1bd``
     - +33.3
     -
     - +430.1
     - -352.8
     - -229.9
   * - ``top-place-c1`` (trial)
     - +67.4
     - +169.6
     - +277.4
     - -321.0
     - -152.4
   * - ``top-cts-94bdc16``
     - +40.5
     - +164.0
     - +170.0
     - -165.4
     - -106.4
   * - ``top-cts-ce7f90d``
     - +52.3
     - +116.5
     - +134.3
     - -125.5
     - -65.3

(The slack columns are the probe's reading right after global routing,
with no repair.) The latest leaves are now those of the collector's pixel
slot 24, behind its gate's own tree, 132 to 134 ps late. The whole tree
still moves 40 to 50 ps later on the global route than the tree stage
estimates, and the spread of that shift (3.9 to 134.3 ps) is what the
routed skew and the timing repair will have to absorb.

A routing stage on this tree (run ``top-route-ce7f90d``, 14 threads) was
stopped with the session, in its hold repair, before detailed routing. By
then: global route converged with no overflow after 12 extra iterations in
5 min 31 s (1,053,967 um of wire); the stock slew repair found 298
violations and added 466 buffers; setup repair on the global route's
parasitics took 67 endpoints to +2.3 ps with 44 resized cells; hold repair
started from 1,618 endpoints at -65.3 ps (TNS -18,675.8 ps) and after 1,259
buffers stood at -61.4 ps (TNS -6,763.1 ps), the worst on scan inputs
(``u_feeder/high_beat`` SI). No routed figure exists yet.
