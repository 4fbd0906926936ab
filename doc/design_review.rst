Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second round of cases came later from a reading of the plan and
the requirements. Each finding below changed the plan. A row stays open until
the test or run that covers it exists and passes; the status column says
where it stands. "Closed" means that the named bench run passed on commit
``b4f9774``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - About 5,000 flops (1,460 um2) fill 61% of a 64 um tile at 58%
       utilization, leaving 0.057 um2 for each other cell. The 600 x 165 um
       top then does not fit.
     - high
     - Tile side from the first synthesis (side = sqrt(area / 0.58)), die from
       the tile (about 672 x 175 um).
     - first synthesis and floorplan of both levels (runs/)
     - closed: the top is placed at 884.5 x 215.7 um around the 99.36 um
       tile (run ``top-place-4``) and routed to GDS with drc and routing
       passing (run ``make-signoff-b8c905b``)
   * - 2
     - A 32-entry blend table takes 8 ring writes, about 170 core cycles, so
       about one update in 100 straddles a tile boundary; a shift going from
       7 to 8 can be captured as 15.
     - high
     - Commit write; shadows and committed bank locked until the core
       acknowledges, writes then rejected with a sticky error; the core's
       pending copy becomes active at the next tile boundary.
     - bench runs ``settings`` (commit just before a boundary, write during
       a commit)
     - closed
   * - 3
     - Toggle synchronizers reset on different sides: a core reset after an
       even number of commits leaves the core at reset values while the ring
       reads run = 1; a ring reset with the toggle at 1 loads ring defaults
       into a running core.
     - high
     - Request and acknowledge levels resetting to idle, recovery copy after
       a core reset, synchronized core-in-reset level, weight writes answered
       by the core.
     - bench runs ``core_reset`` (after an odd and an even number of
       commits), ``ring_reset``, ``min_reset``
     - closed
   * - 4
     - The layer-2 header reaches tile 4 while its last layer-1 row is in the
       lane pipeline; that row drains with layer-2 settings and width 4, so
       row 37 of X is wrong and output rows 62 and 63 of every tile are
       spoiled.
     - high
     - Double-buffered per-layer registers; a layer-start flag with the first
       weight word switches each stage, and the drain bank takes the settings
       of the row it drains.
     - bench run ``workload`` (different shifts in every layer, widths 5 and
       4 in adjacent layers, bit-exact check)
     - closed
   * - 5
     - The single active settings copy switches when tile n+1 enters the
       network, while the output stage still emits tile n with them.
     - high
     - The output stage keeps its own copy, taken from the set that the same
       tile started with.
     - bench run ``settings``
     - closed
   * - 6
     - With whole-buffer release a sink at the tile rate stretches a tile to
       about 18,800 cycles, a source at the tile rate to about 16,840, both to
       about 24,500.
     - high
     - Input and residual buffers released row by row, single ports
       arbitrated each cycle; the slowest pacing that keeps 16,384 cycles is
       stated in the interface.
     - bench run ``workload`` (both streams at the tile rate, period printed)
     - closed
   * - 7
     - Layer 1 at three lanes gives 19 words every 15 cycles for one map
       SRAM: 722 cycles instead of 570. At two lanes ``result_`` has no ready
       and the collector must hold about 10 words.
     - medium
     - One-row collector buffer written word by word as pixels complete;
       two lanes chosen (23 cycles a layer-1 row against 19 writes).
     - bench run ``workload`` at ``MAC_LANES`` = 2
     - closed
   * - 8
     - A gated output stage left idle from a random start keeps a random beat
       counter (say 700), so its first tile ends after 324 beats.
     - medium
     - Synchronized reset ORed into every clock-gate enable, counted in the
       reset's minimum length.
     - bench runs ``min_reset`` and ``random_start`` (from random starts),
       gate-level runs from random starts, the four-state reset check
     - closed: ``signoff run --only gatesim`` passed 24 of 24 on the top's
       synthesized and final netlists, each run from three random starts
       and from all ones; ``tests/gate_reset/run.sh`` passed 8 of 8 with the
       routed tile netlist in every tile (seeds 1 to 3 and all ones)
   * - 9
     - 250 mW on 0.1 mm2 gives about 2.05% drop on the top's mesh against its
       2%; the SRAM Liberty charges 1.345 pJ a clock edge (2.85 mW ungated)
       beside the 1.5 mW added for each macro.
     - medium
     - Larger die from finding 1, SRAM clocks gated by chip enable, M8 and M9
       straps sized from the first IR run, 1% of drop in the tile and 2% at
       the top.
     - IR checks of both levels
     - closed: sign-off ir of the tile 0.30% (run ``tile-route-1``); the
       top's sign-off ir passed and ``check-ir_drop`` passed with 1.670% for
       both levels together, against the sum of the two limits (run
       ``make-signoff-b8c905b``)
   * - 10
     - A reset that asserts asynchronously into plain flops can be taken by
       some SRAM address flops in one cycle and by the write enable in the
       next, so a core reset during a weight write overwrites a wrong weight
       word, which the recovery copy never repairs. The same edge can cut an
       SRAM clock pulse through a gate enable.
     - high
     - Reset synchronizers built from plain flops that sample the pin through
       D, so that assertion is synchronous too; their cycles are in the
       minimum reset length.
     - bench runs ``core_reset`` (weights intact after a reset during weight
       writes) and ``min_reset`` (``rst_n`` at every ``clk`` cycle of a
       weight write, the cut words repaired); the reset-structure check of
       ``crossings``
     - closed: sign-off ``crossings`` passed 7 of 7 on the top after its
       ECO (run ``signoff-a6b2d86``), ``reset/rst_n`` among them
   * - 11
     - Software writes half of a new blend table without committing, and
       ``rst_n`` pulses alone. The recovery copy takes the shadows, so the
       next tiles use half of each set, although nothing was committed.
     - high
     - A committed bank in the ring domain, loaded by each accepted commit and
       the only source of both commits and the recovery copy, held still until
       the core acknowledges.
     - bench run ``core_reset`` (uncommitted shadow writes at the reset)
     - closed
   * - 12
     - The sink stalls so long that layer 4 of the next tile reaches an unread
       residual row. Only the residual write waited, ``result_`` has no
       ready, and the tiles keep delivering rows, so the collector overflows.
     - high
     - The row engine issues the weights of layer-4 row y only when residual
       row y is free, so the tiles never produce a row that cannot be stored.
     - bench run ``stalls`` (an output stall longer than two tile periods)
     - closed
   * - 13
     - Clearing ``run`` while tile n runs and tile n+1 waits in the other
       buffer: one reading drops n+1 and later runs it with new weights; the
       other keeps a user who waits for n+1's output waiting forever.
     - medium
     - Clearing ``run`` closes the input at a tile boundary; every accepted
       tile completes with its own settings and weights; ``stopped`` is
       reported after the last output beat, and only then does the new set
       become active.
     - bench run ``run_clear``
     - closed

Checked and found sound: SRAM fill (134, 247, 256 and 196 of 256 words), the
cycle table (15,778 of 16,384 at 16 MACs, 10,506 of 10,923 at 24), the
accumulator range (largest sum 2,382,848, under 2^23), beat counts (400 in,
1,024 out), weight latency (12 of 12 cycles, counted with the window-select register), the tile port budgets (57 ps of
setup and 30 ps of hold for channel and skew), pins per edge (about 213 on
the west and east edges), and the hold-buffer and SLVT shares.

Release 2.0 plan
----------------

The plan for release 2.0 (shared adders in the tile's accumulate stage, new
outlines for both levels) was read once more against the requirements and
release 1.1, with the same method. The new accumulate structure itself was
found to serve the real schedule: layer-1 mode, cycles that straddle rows,
the first word that replaces an accumulator, and the drain transfer with the
bias. The findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - With shared adders a three-lane tile may synthesize near release
       1.1's two-lane count, which could argue for 24 MACs. At three lanes a
       layer-1 row arrives every 15 cycles, while the collector writes its 19
       words into one map SRAM with no ready, so the next row overwrites
       pixels not yet written.
     - high
     - ``MAC_LANES`` stays 2. The three-lane count is a figure only.
     - bench run ``workload`` at two lanes
     - closed: ``workload`` passes at 16 MACs and 16,384 cycles a tile; the
       three-lane tile synthesizes to 44,725 cells (run
       ``tile-lanes3-a593047``)
   * - A2
     - The top's mutant score sits at its bar (26 of 30) and the bench is
       locked, so one new survivor fails sign-off with no test to add. A
       lane select with a priority case that the schedule never reaches
       makes such survivors.
     - high
     - A lane select with no unreachable branch (an OR of hit-masked adder
       outputs). A survivor whose test needs a locked file gets the change
       as a patch outside the lock, with its case and a pending row.
     - the mutants group on the new RTL
     - closed: 27 of 30 over all modules and 20 of 20 in control logic at
       ``a593047``; the three survivors are release 1.1's, argued in
       tb/README.rst
   * - A3
     - The placed 1.1 tile read +44.0 ps on the halo outputs, but the routed
       tile signed off at +1.7 ps on ``rst_n`` to a window clock-gate enable,
       which loses the gated tree's delay only with a propagated clock.
     - high
     - Judge the new outline after the tile's clock tree and route, with the
       clock-gate enable paths named.
     - the tile's routed timing at SS and FF
     - closed on run ``tile-route-a593047``: at SS the halo output at
       +6.9 ps, then ``rst_n`` to the clock-gate enables from +16.6 ps; at FF
       a weight output at +2.5 ps, the enables' hold from +83.0 ps
       (runs/2026-12-27-release-2.0-trial.rst)
   * - A4
     - A supply-pin check at the tree stage fails on cells that the fix does
       not touch: the tree builder's buffers and every repair cell stay on no
       supply net until the final report's ``global_connect``, which also
       passes over dont_touch cells.
     - medium
     - Each stage from the tree on ends with a ``global_connect`` that
       releases and restores dont_touch, then the check.
     - the check on every stage's database, and its bad input
     - open at the top's route and ECO stages: the bad input fails in
       ``make ci``, every tile stage from the tree to the final report left
       no pin on no net, and the top's tree stage joined 33,518 pins with
       none left (run ``top-cts-4235347``). Placement now ends with the
       same join, which left the 3,294 pins of placement's buffers on no
       net before.
   * - A5
     - The plan took -9.6 ps setup and -40.8 ps hold as the route's result,
       but those are the ECO's figures after its own removal of 98
       stream-input hold cells and the leaf trim. The route left -22.8 ps
       and -15.5 ps (run ``make-signoff-98fa896``).
     - medium
     - Judge the ECO from its "before the ECO" line, and drop the removal of
       the inputs' hold cells, which the 0 ps minimum input delay calls for
       anyway.
     - the ECO's stage log and stage times in the closing build
     - open: the removal is dropped (``de1667d``). On release 2.0 the ECO
       starts from -30.6 ps setup and -26.0 ps hold ("before the ECO") and
       ends at +4.9 ps and +5.5 ps; its three stages took 1 h 14 min at 14
       threads, with detailed routes of 19.9 and 21.2 min (run
       ``top-eco-d5c45ab``, runs/2026-12-28-top-eco-skew.rst). The closing
       build has not run. A leaf trim on the global route, tried to leave the
       ECO less, stopped with EST-0104 and was taken out
       (runs/2026-12-27-release-2.0-trial.rst)
