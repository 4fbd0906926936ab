The top's ECO with the skew edits (run ``top-eco-d5c45ab``)
==========================================================

``make top-eco`` ran at commit ``d5c45ab`` on the routed database of run
``top-route-ce7f90d-2`` (runs/2026-12-28-routed-top.rst), at 14 threads,
from 17:08 to 18:22 UTC: all three stages of the ECO, since the new
procedures changed the first stage's key. The skew check and the top's
sign-off followed on its database.

Why the routed top failed the skew
----------------------------------

``runs/probes/eco_clock_sinks.tcl`` read the clock arrivals on the first
stage's route of the earlier ECO (the one in
runs/2026-12-28-routed-top.rst, before these edits), late arrivals at SS:

- the top's registers ran from 591.7 to 752.9 ps (mean 646.3 ps). The 801
  leaves' latest were all behind the collector's pixel slots' clock gates,
  each an ICGx1: slot 24's gate took 159 ps (485.4 to 644.3 ps) into its
  net to a BUFx12f leaf driver and two split leaves, and its registers came
  at 742 to 753 ps; slots 9, 11, 15 and 1 came next at 710 to 720 ps. The
  leaf trim can only take trim buffers out, and these leaves had none;
- the SRAM clock pins ran from 609.4 to 697.0 ps, with the tree's trim
  buffers still in front of the late ones' gates;
- the tiles' clock pins ran from 383.7 to 416.2 ps against 328.9 to
  330.8 ps on the tree stage's estimates, which adds 32 ps between tiles to
  the tile's own 55 ps, and the tiles' registers came later than the top's
  on average.

The procedures (flow/mysid/leaf_trim.tcl)
-----------------------------------------

Each group is brought to the top registers' mean, in both stages: a clock
gate whose latest register is later than the mean by more than half a trim
buffer takes the smallest larger size of its family that brings it within
half a trim buffer, each size timed in place; each SRAM clock gate gains or
loses trim buffers toward the mean (at most four gained); the tiles' trunk
loses its root delay buffer (``mysid_tile_delay_clk_1``) while the tiles'
registers (pin plus the mean of the clock tree paths of the tile's slow
Liberty) are later than the mean by more than half a trim buffer; a tile
pin earlier than the latest tile pin gets as many trim buffers as its
earliness holds whole. The second stage also gives early leaves trim
buffers, as before. ``runs/probes/eco_skew_edits.tcl`` tried the edits on
the same route before the run: the top's registers 619.1 to 674.0 ps, the
SRAM clock pins 631.9 to 674.8 ps. Taking the root delay buffer out gives
the feed of both trunks a new sink, whose placement estimate read about
17 ps over its extraction for the top and the tiles alike; the stage
measures the port budgets again after the edits.

The run
-------

From the stages' logs (``5_4_eco.log``, ``5_5_eco_repair.log``,
``5_7_eco_finish.log``):

.. code-block:: text

   [INFO FLW-0960] before the ECO: setup -30.6 ps (TNS -64.7), hold -26.0 ps (TNS -140.8)
   [INFO FLW-0966] Leaf trim: registers' mean 651.5 ps, latest leaf 105.6 ps behind it; 334 trim buffers taken out of 255 leaves.
   [INFO FLW-0937] Tile registers +19.2 ps from the top's mean 635.2 ps (tile pins' mean 397.2 plus 257.2 ps); root delay buffer mysid_tile_delay_clk_1 taken out.
   [INFO FLW-0938] Skew edits: 38 clock gates resized; SRAM clock gates +2 and -11 trim buffers; tile trunk -1 delay buffers, tile pins +3 trim buffers.
   [INFO FLW-0960] after the clock edits and the budgets read again (94 nets estimated): setup -42.0 ps (TNS -209.1), hold -9.1 ps (TNS -21.2)
   [INFO FLW-0961] ECO route: 7349 nets touched, 7003 to route, 6599 of them with their old wires removed.
   [INFO FLW-0965] ECO route: detailed route in 19.9 min, 6599 nets with wires removed in all.

   [INFO FLW-0960] after the route, extracted: setup -1.6 ps (TNS -1.6), hold 0.1 ps (TNS 0.0)
   [INFO FLW-0970] before the skew edits: 8679 top registers at 588.5 to 671.9 ps (mean 632.8, late arrivals)
   [INFO FLW-0935] before the skew edits: 10 fakeram clock pins at 624.5 to 646.0 ps (late arrivals).
   [INFO FLW-0935] before the skew edits: 8 mac_tile clock pins at 376.2 to 396.9 ps (late arrivals).
   [INFO FLW-0970] after the early-leaf trim (215 trim buffers at 21.1 ps in front of 203 leaves): 8679 top registers at 602.7 to 671.9 ps (mean 637.8, late arrivals)
   [INFO FLW-0960] after the skew edits: setup -19.0 ps (TNS -24.4), hold 0.8 ps (TNS 0.0)
   [INFO FLW-0960] after setup and hold repair (0 nets held dont_touch): setup 5.8 ps (TNS 0.0), hold 10.2 ps (TNS 0.0)
   [INFO FLW-0965] ECO repair route: detailed route in 21.2 min, 3907 nets with wires removed in all.

   [INFO FLW-0960] repaired route, extracted: setup 4.9 ps (TNS 0.0), hold 5.5 ps (TNS 0.0)
   [INFO FLW-0981] 0 pins over their slew limit after 2 Vt swaps.

The second stage resized 23 more clock gates (the feeder's beat gates,
ICGx1 to ICGx2) and added two trim buffers at SRAM clock gates. Both
detailed routes ended with 0 violations, at up to 19.0 GB. The flow's
final report (``6_finish.rpt``) reads setup +4.92 ps
(``u_collector/u_slice0/pixel_data[22]`` to
``u_collector/g_pixel[4].pixel_value[22]``), hold +5.49 ps
(``u_output/u_blend/stage_q[10]`` to ``u_packer/wr_data_q[50]``), design
area 88,955 um2 with the macros, 54% utilization.

.. image:: mysid_eco_d5c45ab.png

The top after the ECO, drawn by ``flow/common/layout_png.py`` from
``eco/6_final.def`` with the kit's LEFs and the tile's, power hidden.

Clock skew across tiles and top
-------------------------------

``make check-clock_skew`` on the ECO's database with the tile of run
``signoff-tile-5ea1d12``, counting the ten SRAM clock pins, 9.5 min
(excerpt in runs/excerpts/2026-12-28-mysid-d5c45ab-eco-skew.txt):

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ps)
     - SRAM clock pins (ps)
     - tile registers (ps)
     - skew (ps)
   * - SS
     - 569.7 to 628.1
     - 589.9 to 605.4
     - 585.4 to 659.7
     - 89.9, ``u_collector/g_pixel[28].pixel_value[56]`` to a register of
       ``u_tile3``
   * - FF
     - 364.6 to 431.1
     - 363.6 to 398.0
     - 377.1 to 432.3
     - 68.7, ``u_sram_y0`` to a register of ``u_tile1``

``PASS clock_skew: 89.9 ps against 100 ps``, 10.1 ps under the limit at
SS and 31.3 ps at FF. The late end is now the tiles: ``u_tile3``, which took
one trim buffer, at SS and ``u_tile1``, the latest pin without one, at FF.
The tiles' registers end 31.6 ps after the top's at SS (659.7 against
628.1 ps), while the stage's view through the tile's Liberty put the tiles'
registers 3.5 ps after the top's mean; the early end is a collector
register at SS and an SRAM clock pin at FF.

Flat timing: the tile's view and slow input edges
-------------------------------------------------

``make check-flat_timing-slow`` on the same database fails: -46.5 ps of
setup at SS, five endpoints under zero, all in ``u_tile0``'s west input
registers (``west_write_data[13]``, ``[24]``, ``[63]``, ``[21]`` and
``west_write_slot[1]``), which only the top drives, from the feeder's
slice 0. Every other group passes (tile pairs +365.6 ps or more, the other
tiles against the top +102.3 ps or more; hold +19.9 ps). At FF the check
passes: +211.5 ps setup, +5.5 ps hold. The top's own timing through the
tile's view reads the same pins at +38.7 ps (``west_halo_in[13]``), +6.4
ps (``[21]``) and +62.9 ps (``[24]``).

The flat path (``runs/probes/flat_path.tcl``; excerpt in
runs/excerpts/2026-12-28-mysid-d5c45ab-flat-path.txt) shows why: ``place8468``, a
BUFx2 on 44.7 fF, gives ``u_tile0/west_halo_in[13]`` a 300.3 ps edge, and
the tile's input hold cell (``hold4589``, HB4xp67) takes 266.5 ps after
it. The tile's view (flow/views) is written without a driving cell, so its
scalar setup and hold constraints hold for a sharp edge at its pins; the
top's timing cannot see the slower cells behind a slow edge.

A trial at commit ``81fabb0`` (run ``top-eco-81fabb0``) grew, in the
second stage, the driver of every net into a tile input whose edge at SS
was over 60 ps: 1,005 nets were over, 536 drivers grew, and 754 nets stayed
over at the largest size (wire-bound, up to 376 ps). After its second
detailed route (21.5 min, 0 violations) the flow read -10.0 ps of setup
(``u_collector/u_slice0/pixel_data[46]`` to
``u_collector/g_pixel[4].pixel_value[46]``) and +0.3 ps of hold, the skew
91.9 ps at SS, and the flat check still -29.8 ps
(``west_write_data[21]``). The step was taken out again (commit
``13a2d2a``) and the layout of ``d5c45ab`` restored to the build folder
from a copy of its results (``6_final.*`` and ``eco_repair.sdc``; its
intermediate ``eco_repair.odb`` was not kept). The flat miss stays listed;
a fix needs the tile's view to carry the input edge (a view with
transition-indexed constraints) or the top to buffer each of u_tile0's
west inputs next to its pin, neither of which has been tried.

Sign-off of the top on this layout
----------------------------------

``signoff run signoff/mysid.toml -j 8 --record`` on the restored layout at
commit ``6d47a24`` (run ``signoff-top-6d47a24``, 58 min; excerpt in
runs/excerpts/2026-12-28-mysid-6d47a24-signoff.txt), with the tile's
verdict of run ``signoff-tile-5ea1d12``:
``SIGNOFF FAIL mysid (not signed off): 28 passed; failed: drc``. The DRC
drew 345 of the die's 1,722 windows and found one marker outside the rules
that stock blocks break too: rule M7.AUX.3, "M7 may not bend", at (325.18,
204.00), about 1 um inside ``u_tile3``'s west edge near its top: the
top end (y 204.0) of the top's VDD M7 stripe at x 325.0 (``6_final.def``),
where a VDD via6_7 of the power grid only 0.096 um wide (``6_final.def``
at x 325.224, y 203.984; read with KLayout from ``6_final.gds``: its M7 pad
spans 325.176 to 325.272 and 203.957 to 204.011) sits at the stripe's east
edge and reaches 11 nm past the stripe's end. It is the only via of that
width at that height in the top's DEF; the full-width vias at the other
stripes' ends reach as far, but across the whole stripe. Setup is
+4.9 ps at SS and hold +5.5 ps at FF in every mode, port skew 26.1 ps at
SS and 34.4 ps at FF (0 of 153 port registers over), LVS passes with 0
opens and 0 shorts over 62,438 nets, static IR drop 0.56%, power 133.1 mW
at TT, and the mutants leave the three argued survivors. The restored
files give the same skew (89.9 ps) and flat figure (-46.5 ps) as before the
trial, read again by ``make check-clock_skew check-flat_timing-slow`` after
the restore.

Project checks on this layout
-----------------------------

Run on the ECO's database with the tile of run ``signoff-tile-5ea1d12``
(make targets as in ``make signoff``, started by hand beside the top's
sign-off):

- ``check-clock_skew``: PASS, 89.9 ps at SS and 68.7 ps at FF; its bad
  input (an early SRAM clock pin and delay ahead of a tile pin) fails at
  670.3 ps;
- ``check-flat_timing-slow``: FAIL, -46.5 ps (above);
  ``check-flat_timing-fast``: PASS, +211.5 ps setup and +5.5 ps hold;
  ``test-check-flat_timing`` passes: its three planted faults fail the
  check (heavy tile outputs at -387.4 ps, the budget helper pasted in, a
  tile netlist without cells), while its unchanged input also fails here,
  at -46.5 ps, which the test prints and does not judge;
- ``check-slvt_share``: PASS, tile 16.81%, top 9.56%; bad input caught;
- ``check-net_geometry``: PASS, 0 problems; bad inputs caught;
- ``check-ir_drop``: PASS, 1.696% (``u_tile0`` VDD, top 1.075% plus tile
  0.621%) against 3%; its bad input test passes;
- ``check-scan-top``: PASS, 9 chains, 56,665 flops; its cut chain caught;
- ``check-scan-tile`` and ``check-hold_buffers`` (tile, 6.56%): PASS; their
  bad inputs caught.
