Mysid-SR specification
======================

Mysid-SR upscales luma by two for a TV and camera SoC. It takes 32x32 input
tiles with a four-pixel halo (40x40 pixels of 10 bits) and returns 64x64
output tiles. A four-layer 3x3 network computes a signed residual from the top
8 bits of luma, and the output is a 4-tap two-phase polyphase baseline plus
that residual, weighted by a table indexed by a Sobel edge measure. The SoC
carries two engines, each upscaling half of every 1080p60 luma frame to 2160p.

The block runs at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C in ASAP7 and
accepts one input tile every 16,384 cycles with 16 MACs per tile. Ports,
registers and the ring protocol are in :doc:`interface`.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - what
     - name
   * - levels
     - ``mac_tile`` (hardened, eight instances ``u_tile0`` to ``u_tile7``), ``mysid`` (top)
   * - clocks
     - ``clk`` (core, 943 ps in ``func``, 10 ns in ``shift``), ``ring_clk`` (10 ns, asynchronous to ``clk``)
   * - modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0), ``shift`` (``scan_en`` = 1, ``test_mode`` = 1)
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), active low, asynchronous at the pins
   * - sizing parameter
     - ``MAC_LANES`` in ``mysid_pkg``, 2 (16 multipliers a tile)
   * - SRAM masters
     - ``fakeram_256x128`` (nine), ``fakeram_256x64`` (one), each behind a wrapper

Function
--------

This section is the reference for the model in ``model/`` and for the bench.
All arithmetic is on integers. ``>>`` is an arithmetic (floor) right shift.
``clamp(v, lo, hi)`` saturates.

Input
~~~~~

A tile is ``P[y][x]``, ``y`` and ``x`` from 0 to 39, 10 bits unsigned. The
core region is ``y, x`` in 4 to 35. The network reads ``a0[y][x] = P[y][x] >> 2``.

Network
~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - input
     - output
     - Cin to Cout
     - output type
   * - 1
     - 40 x 40
     - 38 x 38
     - 1 to 8
     - UINT8, ReLU
   * - 2
     - 38 x 38
     - 36 x 36
     - 8 to 8
     - UINT8, ReLU
   * - 3
     - 36 x 36
     - 34 x 34
     - 8 to 8
     - UINT8, ReLU
   * - 4
     - 34 x 34
     - 32 x 32
     - 8 to 4
     - INT8

Each layer ``l`` is a 3x3 convolution without padding. For every output
``(y, x)`` and output channel ``co``::

    acc = sum over ky, kx in 0..2 and ci of W[l][ky][kx][co][ci] * a[l-1][ci][y+ky][x+kx]
    v   = acc + B[l][co]
    v   = (v + (1 << (s - 1))) >> s        when s = SHIFT[l] > 0; v unchanged when s = 0
    a[l][co][y][x] = clamp(v, 0, 255)      layers 1 to 3
    r[co][y][x]    = clamp(v, -128, 127)   layer 4

Weights are INT8, activations UINT8, biases INT16, and the shift is 0 to 15.
The accumulator is 24 bits signed. The largest magnitude of ``acc`` is
72 x 128 x 255 = 2,350,080, and with the bias and the rounding constant
``v`` stays within 2,399,232, below 2^23, so nothing wraps.

Residual
~~~~~~~~

The sub-pixel shuffle gives ``R[2y+dy][2x+dx] = r[2*dy + dx][y][x]`` for
``y, x`` in 0 to 31 and ``dy, dx`` in 0 and 1, a 64x64 signed INT8 residual.

Baseline scaler
~~~~~~~~~~~~~~~

Two phases of four signed 8-bit taps, ``T[0][0..3]`` and ``T[1][0..3]``, from
the ``TAPS0`` and ``TAPS1`` registers. Output pixel ``(Y, X)`` with
``Y = 2i + p`` and ``X = 2j + q`` (``i, j`` in 0 to 31) is::

    H[row][X] = sum over k of T[q][k] * P[row][j + 2 + q + k]
    V         = sum over k of T[p][k] * H[i + 2 + p + k][X]
    base      = (V + 2048) >> 12

Phase 0 sits a quarter pixel before the input pixel and phase 1 a quarter
pixel after it. The reset taps are a Catmull-Rom kernel scaled to 64:
``T[0] = (-2, 15, 55, -4)`` and ``T[1] = (-4, 55, 15, -2)``. ``H`` needs at
most 20 bits and ``V`` 29 bits, signed, for any taps, with no rounding before
the last step.

Edge measure and blend
~~~~~~~~~~~~~~~~~~~~~~

For each core input pixel ``(i, j)``, with ``c(dy, dx) = P[i+4+dy][j+4+dx]``::

    gx  = c(-1,1) + 2*c(0,1) + c(1,1) - c(-1,-1) - 2*c(0,-1) - c(1,-1)
    gy  = c(1,-1) + 2*c(1,0) + c(1,1) - c(-1,-1) - 2*c(-1,0) - c(-1,1)
    e   = |gx| + |gy|
    idx = min(31, e >> EDGE_SHIFT)
    w   = BLEND[idx]                       0 to 64

The same ``w`` serves the four output pixels ``(2i+p, 2j+q)``.

Output
~~~~~~

::

    O[Y][X] = clamp(base + ((w * R[Y][X] + 8) >> 4), 0, 1023)

The residual is in 8-bit luma units, so it is scaled by 4 for 10-bit luma and
by ``w / 64`` for the blend, which is ``w * R / 16`` with round-half-up.

Throughput
----------

Each layer's output width is cut into eight column strips, one for each tile,
of 5 or 4 columns. Tile ``k`` computes output columns ``s[k]`` to
``s[k] + w[k] - 1`` of every row.

.. list-table::
   :header-rows: 1

   * - layer
     - strip widths, tiles 0 to 7
     - widest
     - weight words
     - cycles a row
     - rows
     - cycles
   * - 1
     - 5 5 5 5 5 5 4 4
     - 5
     - 9
     - ceil(9 x 5 / 2) = 23
     - 38
     - 874
   * - 2
     - 5 5 5 5 4 4 4 4
     - 5
     - 72
     - 72 x 5 / 2 = 180
     - 36
     - 6,480
   * - 3
     - 5 5 4 4 4 4 4 4
     - 5
     - 72
     - 180
     - 34
     - 6,120
   * - 4
     - 4 4 4 4 4 4 4 4
     - 4
     - 36
     - 36 x 4 / 2 = 72
     - 32
     - 2,304
   * - total
     -
     -
     -
     -
     -
     - 15,778

A lane applies one weight word to one pixel in a cycle, and every word meets
every pixel of the strip, so a row takes ``ceil(words x widest / MAC_LANES)``
cycles. The budget is 16,384 cycles, which leaves 606 cycles (3.7%) for layer
changes. The row engine loads the first row of the next layer during the last
row of the current one, so a layer change costs the load of two source rows
and the pipeline drain, about 90 cycles, and a tile about 16,100 cycles.

Tile (``mac_tile``)
-------------------

The tile computes one column strip of every row of every layer. It holds:

- the activation window: four row slots of seven columns of eight channels.
  Column 0 holds the west halo, columns 1 to 5 the tile's own columns and
  column 6 the east halo. A slot is addressed by a 2-bit index, so three rows
  are read while the fourth is loaded.
- the weight queue: two words, registered from ``west_weight_in`` and passed
  east through one register stage on ``east_weight_out``.
- ``MAC_LANES`` lanes. Each lane has eight INT8 x UINT8 multipliers and an
  8-input adder tree.
- 40 accumulators of 24 bits (5 pixels x 8 output channels) and a drain bank
  of the same size.
- the drain stage: bias, shift, round, saturate and ReLU, eight channels a
  cycle, onto ``result_``.
- the per-layer registers (bias, shift, output type, layer-1 mode, width),
  double-buffered.

Weight chain
~~~~~~~~~~~~

Every cycle the tile registers ``west_weight_in*`` and drives the registered
word on ``east_weight_out*`` in the next cycle, so tile ``k`` sees a word
``k`` cycles after tile 0. ``kind`` gives the word's type:

.. list-table::
   :header-rows: 1

   * - kind
     - word
     - payload
   * - 0
     - data
     - eight INT8 weights, byte ``b`` in bits ``8b+7:8b``
   * - 1
     - bias, channels 0 to 3
     - four INT16 biases, channel ``c`` in bits ``16c+15:16c``
   * - 2
     - bias, channels 4 to 7
     - as kind 1, for channels 4 to 7
   * - 3
     - layer configuration
     - bits 3:0 shift, bit 4 signed INT8 output (no ReLU), bit 5 layer-1
       mode, bits 39:16 eight 3-bit strip widths, tile 0's in bits 18:16

A tile uses bits 18:16 of a configuration word as its own width and passes
the word east with bits 39:16 shifted right by three, so each tile finds its
own width in the same place. The other kinds pass unchanged. Kinds 1 to 3
load the pending per-layer registers.

The control field of a data word, ``ctrl[11:0]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``cout``
     - output channel of the word (layers 2 to 4; 0 in layer 1)
   * - 4:3
     - ``kx``
     - kernel column
   * - 6:5
     - ``ky``
     - kernel row
   * - 8:7
     - ``slot``
     - window slot of the output row's first source row; kernel row ``ky``
       reads slot ``(slot + ky) mod 4``
   * - 9
     - ``acc_first``
     - first word that reaches its accumulators in this row: the sum
       replaces the accumulator instead of adding to it
   * - 10
     - ``row_last``
     - last word of the row
   * - 11
     - ``layer_start``
     - first data word of a layer: the pending per-layer registers become
       active for this word and every later one

In layers 2 to 4 a data word holds the eight input-channel weights of one
``(ky, kx, cout)``, and a lane applying it to pixel ``p`` adds
``sum over ci of w[ci] * window[(slot+ky) mod 4][p+kx][ci]`` to accumulator
``(p, cout)``. In layer-1 mode a word holds the weights of output channels 0
to 7 for one ``(ky, kx)``, and the lane's multiplier ``m`` adds
``w[m] * window[(slot+ky) mod 4][p+kx][0]`` to accumulator ``(p, m)``.
Window column ``w + 1`` (the east halo of a tile of width ``w``) is read from
column 6.

Lane schedule
~~~~~~~~~~~~~

The lanes take (word, pixel) pairs in order: every pixel 0 to ``w - 1`` of
the oldest word in the queue, then the next word. ``MAC_LANES`` pairs are
taken each cycle, and a cycle may straddle two words of one row. It never
straddles a row: after the pairs of a ``row_last`` word the remaining lanes of
that cycle idle. Two lanes never meet the same accumulator in one cycle,
because their pixels differ.

The sequencer issues the words of a row at the pace of the widest strip:
word ``n`` of a row leaves ``floor(n x widest / MAC_LANES)`` cycles after the
row's first word. The widest tile then finds each word in its queue exactly
when it needs it, and narrower tiles idle. The queue never holds more than
two words.

The lane pipeline is five stages: operand select (queue head, pixel and
window address), window select (a 28-to-1 choice of 64 bits, and the weight),
multiply, adder tree, accumulate. The accumulate stage adds the lane sums in
place. After the accumulate of the last pair of a ``row_last`` word, the 40
accumulators move to the drain bank in one cycle, together with the bias,
shift and output type of that row's layer. An ``acc_first`` pair of the next
row can accumulate in that same cycle, because the drain bank takes the old
value.

Per-layer registers
~~~~~~~~~~~~~~~~~~~

Header words load a pending copy. The ``layer_start`` flag travels with the
first data word of a layer through the pipeline. Each stage switches its own
copy when the flag reaches it, and the drain bank takes the settings of the
row it drains, so the last row of a layer drains with its own bias, shift
and width. This is the cure for a header overwriting the settings of a row
still in the pipeline.

Drain
~~~~~

The drain stage reads one pixel of the drain bank a cycle, pixel 0 first,
and computes the eight channels of the function above (bias, rounding shift,
clamp). It drives ``result_valid`` for ``w`` cycles in a row, one pixel each,
``result_data`` byte ``c`` holding channel ``c``. Channels that no data word of the row reached (4 to 7 in layer 4) drain
as zero. A row drains in at most 5 cycles and rows are at least 23 cycles
apart.

Feed and halo
~~~~~~~~~~~~~

``feed_valid`` writes ``feed_data`` into column ``feed_column`` (1 to 5) of
slot ``feed_slot``. When ``feed_column`` is 1 the tile also sends the column
west on ``west_halo_out*`` in the next cycle, and when ``feed_last`` is set it
sends it east on ``east_halo_out*``. ``west_halo_in_valid`` writes column 0 of
``west_halo_in_slot``, and ``east_halo_in_valid`` writes column 6. Every port
is registered at the tile's edge.

The row engine starts loading a slot no sooner than 8 cycles after the last
word that reads it left the sequencer, and a load ends (the last halo written
in tile 7) before the first word that reads it leaves the sequencer. Both
paths are skewed by one cycle a tile, so the rule holds in every tile.

Top (``mysid``)
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - job
   * - input packer
     - ``u_packer``
     - stream to the input ping-pong SRAMs, three beats to a 128-bit word,
       tile framing and error handling
   * - row engine
     - ``u_engine``
     - layer and row schedule, weight sequencer, slot bookkeeping
   * - feeder
     - ``u_feeder``
     - reads source rows and sends each tile its columns and the edge halos
   * - collector
     - ``u_collector``
     - gathers ``result_`` pixels into a one-row buffer and writes the
       destination map or the residual SRAM
   * - output stage
     - ``u_output``
     - shuffle, scaler, edge measure, blend, output stream
   * - core settings
     - ``u_settings``
     - the core side of the settings crossing: pending, active and output
       copies, weight writes, status
   * - ring node
     - ``u_ring``
     - ring-domain registers and the ring protocol
   * - reset synchronizers
     - ``u_core_reset``, ``u_ring_reset``
     - plain-flop synchronizers, assertion and release both synchronous

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - instances
     - use
     - content
   * - 256x128
     - ``u_sram_in0``, ``u_sram_in1``
     - input ping-pong
     - 400 beats packed three to a word, 134 words
   * - 256x128
     - ``u_sram_x0..2``, ``u_sram_y0..2``
     - feature maps X and Y
     - row ``r`` in SRAM ``r mod 3`` at words ``19 x (r div 3)`` onwards, two
       pixels of eight channels a word, at most 13 rows (247 words)
   * - 256x128
     - ``u_sram_res``
     - residual
     - row ``y`` at words ``8y`` to ``8y + 7``, four pixels of four channels a
       word, 256 words
   * - 256x64
     - ``u_sram_wgt``
     - weights and biases
     - see below

Input words hold beats ``3n`` to ``3n + 2`` of the tile in bits 39:0, 79:40
and 119:80, so input row ``r`` is beats ``10r`` to ``10r + 9``. In a map word,
pixel ``2m`` is in bits 63:0 and pixel ``2m + 1`` in bits 127:64. In a
residual word pixel ``4m + n`` is in bits ``32n+31:32n``, channel ``c`` in the
byte ``c`` of that field.

The weight SRAM holds 189 weight words and 7 bias words:

.. list-table::
   :header-rows: 1

   * - addresses
     - content
   * - 0 to 8
     - layer 1, word ``3ky + kx``, byte ``co`` = ``W[1][ky][kx][co][0]``
   * - 9 to 80
     - layer 2, word ``9 + 8(3ky + kx) + co``, byte ``ci`` = ``W[2][ky][kx][co][ci]``
   * - 81 to 152
     - layer 3, word ``81 + 8(3ky + kx) + co``
   * - 153 to 188
     - layer 4, word ``153 + 4(3ky + kx) + co``
   * - 189 to 195
     - biases, four to a word, channel ``c`` of the word in bits
       ``16c+15:16c``: layer 1 at 189 (channels 0 to 3) and 190 (4 to 7),
       layer 2 at 191 and 192, layer 3 at 193 and 194, layer 4 (channels 0
       to 3) at 195

Layer 1 reads the input buffer and writes X, layer 2 reads X and writes Y,
layer 3 reads Y and writes X, and layer 4 reads X and writes the residual.
Every SRAM is single-ported and has one owner a cycle:

- The network owns the input buffer of the tile it runs. The input buffer of
  the previous tile is shared by the output stage and the packer, which
  writes the tile after next into it. The packer wins a cycle where both ask.
- The input buffer is released row by row. The output stage reads input rows
  ``i + 2`` to ``i + 6`` for output rows ``2i`` and ``2i + 1``. The packer
  may write input row ``r`` of the new tile once the output stage has
  finished output rows up to ``2(r - 2) + 1``. Rows 0, 1, 38 and 39 are never
  read by the output stage.
- The residual SRAM is released row by row too. Layer 4 writes residual row
  ``y`` of tile ``n + 1`` only after the output stage has finished output rows
  ``2y`` and ``2y + 1`` of tile ``n``, and the row engine issues the weights
  of layer-4 row ``y`` only then, because ``result_`` has no ready. The
  output stage reads residual row ``y`` of a tile only after layer 4 wrote it.
  A stall of the output stream of any length therefore stops the network
  in layer 4 and loses nothing.
- The core writes the weight SRAM from the ring only while the engine is
  stopped, so the sequencer and a weight write never meet.

Row engine
~~~~~~~~~~

The row engine starts a tile when an input buffer holds a complete tile, the
network is idle and the output stage has taken the output settings of the
previous tile. It then runs the four layers in order. For each layer it
issues the three header words (bias 0 to 3, bias 4 to 7, configuration;
layer 4 sends zero for bias 4 to 7),
then for each output row ``y``:

1. waits until source rows ``y`` to ``y + 2`` are loaded, and in layer 4
   until residual row ``y`` is free;
2. issues the row's words in ``(ky, kx, cout)`` order at the pace of the
   widest strip, with slot ``(base + y) mod 4``, where the layer's ``base``
   is the slot that took its row 0;
3. starts the load of source row ``y + 3`` into slot ``(y + 3) mod 4`` once
   the first word of row ``y`` has left, which is at least 8 cycles after the
   last word of row ``y - 1``.

During the last row of a layer the free slot takes row 0 of the next layer
(the next tile's input row 0 during layer 4). A weight word leaves the weight
SRAM, passes two sequencer registers and reaches tile 7's multipliers after
its eight tile registers, the operand register and the window-select
register: 12 cycles, exactly the limit. Any register added on this path
breaks it.

Feeder
~~~~~~

Layer 1 takes a source row from the input buffer into a row register of 40
pixels of 8 bits (ten beats, the top 8 bits of each pixel) in four or five
reads, and then sends each tile its own columns, one a cycle, from fixed
positions. Layers 2 to 4 read a map row one word every two cycles and put one
pixel a cycle on a column bus that every tile's slice watches. Slice ``k``
keeps the columns ``s[k] + 1`` to ``s[k] + w[k]`` of the source row, which it
sends on ``feed_`` with ``feed_column`` 1 to ``w[k]``, and marks the last with
``feed_last``. Column 0 goes to tile 0's ``west_halo_in`` and the last column
to tile 7's ``east_halo_in``. Slice ``k`` delays its feed by ``k`` cycles, as
the weight chain does.

Collector
~~~~~~~~~

The collector counts each tile's ``result_`` pixels, so it knows the layer,
row and column of each, writes them into a one-row buffer (19 words of 128
bits) and writes each word to the destination SRAM as soon as both of its
pixels are in, oldest first. A layer-1 row at two lanes arrives within 12
cycles and is written in 19, before the next row arrives 23 cycles later.
Layer 4 packs four pixels of four channels into a residual word.

Output stage
~~~~~~~~~~~~

The output stage emits a tile as 1,024 beats of four pixels, row by row, in
output rows ``2i`` and ``2i + 1`` for each input row ``i``. For each beat it
reads the input pixels it needs from the input buffer of its tile and the
residual word, so it needs at most three SRAM reads a beat and runs several
times faster than the tile rate. It keeps its own copy of the scaler taps,
edge shift and blend table, taken when the network started the same tile.
It takes a tile only once that tile's residual row 0 is written, so it never
shares an input buffer with the feeder. It works column by column, taking
the vertical taps first, which is exactly equal to the horizontal-first
definition, and produces a beat about every 9.2 cycles with both SRAM ports
contended, against the 16 that the tile rate needs.

Settings
~~~~~~~~

Settings live in three places:

- ring-domain shadow registers, written by software;
- the ring-domain committed bank, loaded from the shadows by a commit;
- core copies: pending (taken from the committed bank), active for the
  network, and one copy for the output stage.

A commit write loads the committed bank and raises a request level. The core
copies the bank into the pending copy and raises an acknowledge level. Until
the request and acknowledge have both returned to idle, the shadows and the
committed bank are locked, and a shadow write or a second commit is rejected
with a sticky error. The pending copy becomes active at the next tile
boundary of the network, which is at once if the network is idle. The
active copy loads one cycle after the core decides to apply it, and the row
engine starts no tile while a pending copy with ``run`` = 1 waits, so no
tile starts between the decision and the load.

A pending copy with ``run`` = 0 closes the input at once (the tile being
received is completed and the next is refused) and becomes active only when
the engine is stopped. Every tile accepted before it therefore finishes with
the settings and weights it started with, and ``STATUS.stopped`` reads 1
only after the last output beat.

After a core reset the core's copies are at their reset values and the ring
node, seeing the synchronized "core in reset" level fall, sends the committed
bank again. A core reset therefore never activates a set that was not
committed: shadow writes made after the last commit stay in the shadows.

Clocks, resets and modes
------------------------

``clk`` enters at the middle of the south edge. A balanced tree runs north to
the feeder band and splits to each tile's ``clk`` pin and to the top's
register columns, which are bounded at the SRAM pairs' centres so that
each column's registers lie in one gap between pairs and the band above
it. The top's registers are clocked later than the tile pins by the tile's
insertion delay, so that top and tile registers see the same latency. SRAM
clock pins are taken off the macro tree and hung on the register tree, and
each is gated by its chip enable, through a gate placed over the pin. An
SRAM clock pin that arrives before the registers' mean gets trim buffers
ahead of its gate. The targets are 100 ps of skew across tiles and top, counted over
every register and SRAM clock pin, and 20 ps between registers of
neighbouring tiles.

``ring_clk`` clocks only the ring node at the west edge. The crossings are the
commit request and acknowledge, the weight write request and acknowledge,
the status request and acknowledge, and the core-in-reset level. Each level
passes a two-flop synchronizer. The data that goes with a level (the
committed bank, the weight address and data, the status snapshot) is loaded
on the edge that raises the level or earlier, and holds still until the
handshake ends. The committed bank and ``WEIGHT_HI`` load on the same ring
edge as their request, and only the weight address and ``WEIGHT_LO`` are
written ahead of it. The receiving side takes the data on the edge after
its synchronized level, two of its own clock edges after the first
synchronizer flop. Each crossing path has ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period and ``set_false_path -hold``,
and there are no clock groups. That bound is what makes the crossing safe.
The data settles within one ``clk`` period, below the two periods less setup
that the capture leaves, while a looser bound (a ``ring_clk`` period, for
example) would let the core take a bank or weight word that is only partly
loaded.

Each reset pin is sampled by three plain flops of its own domain, so both
assertion and release are synchronous. A reset edge can then never reach one
register of a group in a cycle that another misses, nor cut an SRAM write or
a clock-gate pulse. In ``test_mode`` the synchronizer output is bypassed by
the pin. The core reset is pipelined through two more register stages to
each tile and to each group of the top's units, and each feeder and
collector slice registers the copy of its tile once more, so no reset
register drives across the die. The reset is ORed into every clock-gate
enable, so registers behind a closed gate are reset too.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - why
   * - ``rst_n``
     - 64 ``clk`` cycles and 6 ``ring_clk`` cycles
     - 3 synchronizer stages, 2 pipeline stages (3 to the feeder and
       collector slices), 40 cycles for the drain and window state behind
       gated clocks, and 6 ring cycles for the ring node
       to see the core in reset (two synchronizer stages and its edge
       detector, with margin)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - 3 synchronizer stages and the ring pipeline of two registers, with
       margin
   * - both together
     - the longer of the two
     -

Scan is full. The flow swaps flops to SDFH scan flops and stitches them by
placement. Clock gates are ICG cells whose SE pin is ``scan_en``. Each tile
has four chains. The top has eight core chains (chain ``k`` runs through tile
``k``'s four chains and a share of the top's flops) and one ring chain.
Reset synchronizers are bypassed by ``test_mode`` and kept off the chains.

Floorplan
---------

Tile
~~~~

The tile is square, at 58% starting utilization, and routes on M1 to M6. Its
side follows from the synthesized cell area: ``side = sqrt(area / 0.58)``.
The plan's 21,000 cells (about 5,000 flops and an average cell of about
0.1 um2) gave roughly 73 um. Release 1.1's synthesized 5,480 um2 (Cells and
thresholds) gave a core of 97.20 um and a die of 99.36 um, the outline locked
at RTL freeze. Release 2.0's 4,591 um2 give a core of 89.10 um and a die of
91.26 um (8,328 um2, under the locked 9,873 um2). Every third M6 track over the tile
is kept free for the SoC's display buses: the tile's flow blocks those tracks
for its own wiring and its LEF shows them open. The grid is M1 and M2 rails,
M5 straps and M6 straps on the other tracks, and the M6 straps are the
tile's power pins.

West and east pins sit on M4, and every west pin is on the same track as the
east pin it meets on the neighbour, so every tile-to-tile net is a straight
wire across the channel. About 213 pins sit on each of these edges. Feed,
result, clock, reset and test pins are on the south edge, with ``clk`` at its
centre. Halo registers sit within a few microns of their edge, and feed and
result registers along the south edge.

Top
~~~

The top's outline follows from the tile. For release 2.0's tile of 91.26 um
it is 818.5 um wide (a 24 um west margin, eight tiles at a pitch of 99.26 um,
a 4 um east margin and 2.16 um core margins) and 207.6 um tall (the SRAM row,
a 28 um feeder band, the tile and the core margins). Release 1.1's tile of
99.36 um gave 884.5 by 215.7 um at a pitch of 107.52 um. The plan's 14 um band
overflowed in global routing: over the SRAMs only M6 runs horizontally, so
the band carries most of the buses between the SRAMs, the slices and the
central units. By our count of tracks, twice its height gives about 40%
more horizontal tracks across the die's middle.

- North: the eight tiles flush with the core's north edge, 8 um channels
  between them that hold no cells, and a 24 um margin west of tile 0 for the
  ring node and the weight sequencer's last stage.
- Under the tiles: a 28 um feeder band. Each tile's slice (its feed and
  result registers) is fenced in an 8 um strip along the tile's bottom
  edge; the rest of the band holds the clock spine and the central units,
  the collector's pixel slots among them.
- South: the SRAM row, upright (N and FN) and flush with the south core edge,
  in face-to-face pairs around 12 um channels, at least 15 um apart. A
  pair's channel has no rows up to the SRAMs' top edge: the 267 signal pins
  of both SRAMs face it, and it is kept for their wires.
  From the west: the weight SRAM under tile 0, the three feature-map pairs
  under tiles 2 to 4 with the row engine between them, the input pair under
  tile 5 above the input stream pins, and the residual SRAM with the output
  stage under tile 6 above the output stream pins.

Signals route to M7. M8 and M9 carry a power mesh over the die. The tiles'
M6 pins are reached by via stacks through M7, which place no wire on the
reserved tracks. SRAMs get M5 straps onto their M4 pins. For IR drop the
SoC's bumps are points on the M9 straps under 16 um pads, every 50 um on
each rail. The drop limit of 3% is split into 1% in the tile and 2% at the
top, because the two add.

Budgets
-------

Tile ports
~~~~~~~~~~

Every tile port is registered at the tile's edge. With the 943 ps period and
28 ps of setup uncertainty, every data input has an input delay of 30 ps
(minimum) to 450 ps (maximum) and every output an output delay of -60 ps to
550 ps, counted from the mean clock arrival at the tile's registers.

- Setup: a neighbour's output register launches at most 943 - 550 = 393 ps
  after the edge, and the receiving input must arrive by 450 ps, which
  leaves 57 ps for the channel buffers and skew.
- Hold: an output holds for at least 60 ps and an input needs to hold for
  30 ps, which leaves 30 ps of skew at the fast corner.

Feed and result ports use the same numbers, because each feeder slice sits
within 15 um of its tile. The top's clock tree must therefore place the
registers of neighbouring tiles within 20 ps of each other.

Power
~~~~~

A first estimate at the typical corner is about 25 mW a tile, 30 mW for the
top's logic and 1.5 mW for each SRAM, about 250 mW on 0.12 mm2 (2.1 W/mm2).
The SRAM Liberty charges 1.345 pJ on every clock edge (2.85 mW ungated), so
each SRAM clock is gated by its chip enable.

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

The plan estimated 21,000 cells a tile and 16,000 of the top's own. The
locked sizes are twice that, 42,000 and 32,000 cells, and sign-off allows
synthesis 1.5 times the locked size (63,000 and 48,000). Release 1.1
synthesized far above the plan. Release 2.0 shares the accumulate stage's
adders (Accumulator adders, below), which brings the tile back under its
locked size:

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - locked
     - release 1.1
     - release 2.0
   * - ``mac_tile``
     - 21,000
     - 42,000
     - 42,745 cells, 5,480 um2 (47,212 at ``MAC_LANES`` = 3)
     - 34,403 cells, 4,591 um2 (44,725 at ``MAC_LANES`` = 3)
   * - ``mysid``, own cells
     - 16,000
     - 32,000
     - 44,615 cells, 6,025 um2
     - the same RTL

Release 1.1's figures come from runs ``tile-synth-1``, ``tile-lanes3`` and
``make-signoff-b8c905b``. Its tile was synthesized again at ``9839908`` with
the same totals (run ``tile-synth-9839908``). Release 2.0's tile figures come
from runs ``tile-synth-a593047`` and ``tile-lanes3-a593047``. The three-lane
counts are figures only. At three lanes a layer-1 row arrives every 15
cycles, while the collector writes a row's 19 words into one map SRAM and has
no ready, so ``MAC_LANES`` stays 2 (doc/design_review.rst).

The top's synthesis statistics count 44,633 cells, because they include the
eight tiles and ten SRAMs as cells. The 44,615 standard cells are the figure
that sign-off records, 3,385 cells below the top's ceiling of 48,000.

Both levels are synthesized with their units kept as modules, so the
statistics give each unit's own count (``runs/probes/synth_units.py`` sums a
report by unit). The top's table is from the synthesis of run
``make-signoff-b8c905b`` (RTL of ``cd77d1f``). The tile's gives release 1.1
from run ``tile-synth-9839908`` and release 2.0 from run
``tile-synth-a593047``. Cells include flops, and area is cell area before
placement.

.. list-table::
   :header-rows: 1

   * - tile unit
     - instance
     - cells, 1.1
     - cells, 2.0
     - flops
     - area, 1.1 (um2)
     - area, 2.0 (um2)
   * - accumulators
     - ``u_accumulators``
     - 17,195
     - 8,811
     - 969
     - 1,997.1
     - 1,108.7
   * - lanes (two)
     - ``g_lane[0..1].u_lane``
     - 9,322
     - 9,322
     - 894
     - 1,170.2
     - 1,170.2
   * - drain
     - ``u_drain``
     - 7,251
     - 7,339
     - 1,374
     - 984.7
     - 991.4
   * - activation window, with its 28 clock gates
     - ``u_window``
     - 6,074
     - 6,074
     - 1,792
     - 917.3
     - 917.3
   * - weight queue and operand select
     - ``u_weight_queue``
     - 1,598
     - 1,552
     - 294
     - 204.4
     - 197.5
   * - per-layer registers
     - ``u_layer_registers``
     - 571
     - 571
     - 273
     - 95.3
     - 95.3
   * - weight, feed and halo edge registers
     - ``mac_tile``
     - 734
     - 734
     - 288
     - 110.7
     - 110.7
   * - total
     - 
     - 42,745
     - 34,403
     - 5,884
     - 5,479.6
     - 4,590.9

Only the accumulate stage's RTL changed. The drain (+88 cells) and the
weight queue (-46) moved in the same synthesis although their RTL did not,
and we have not traced why.

.. list-table::
   :header-rows: 1

   * - top unit
     - instance
     - cells
     - flops
     - area (um2)
   * - output stage (scaler 4,941 cells, edge 1,435, blend 1,075)
     - ``u_output``
     - 12,041
     - 1,906
     - 1,575.9
   * - collector, with its eight slices (1,537 cells)
     - ``u_collector``
     - 11,009
     - 3,349
     - 1,695.1
   * - core settings
     - ``u_settings``
     - 6,502
     - 1,562
     - 867.3
   * - feeder, with its eight slices (2,334 cells)
     - ``u_feeder``
     - 5,178
     - 1,229
     - 678.0
   * - ring node
     - ``u_ring``
     - 4,573
     - 917
     - 598.5
   * - input packer
     - ``u_packer``
     - 1,424
     - 328
     - 196.4
   * - feature-map SRAM ports
     - ``u_map_ports``
     - 1,399
     - 6
     - 133.9
   * - row engine
     - ``u_engine``
     - 1,186
     - 284
     - 158.8
   * - input buffer arbiter
     - ``u_inbuf_arb``
     - 911
     - 2
     - 84.1
   * - residual arbiter
     - ``u_resbuf_arb``
     - 277
     - 0
     - 20.6
   * - SRAM wrappers (ten), their clock gates included
     - ``u_sram_*``
     - 30
     - 0
     - 4.7
   * - reset synchronizers
     - ``u_core_reset``, ``u_ring_reset``
     - 20
     - 6
     - 2.9
   * - reset pipeline and tile count
     - ``mysid``
     - 65
     - 19
     - 9.0
   * - total
     -
     - 44,615
     - 9,608
     - 6,025.1

Hold buffers must stay under 8% of the tile's cell area and SLVT cells under
35% of the cells. LVT is the first threshold (flops and clock buffers), and
SLVT is allowed where timing needs it.

Accumulator adders
~~~~~~~~~~~~~~~~~~

In release 1.1 the accumulate stage was 40% of the tile's cells. Each of its
40 accumulators had its own 24-bit adder, and the stage's logic beside its
969 flops came to (17,195 - 969) / 40 = 406 cells an accumulator. In any
cycle at most ``MAC_LANES`` x 8 = 16 accumulators take a sum, because each
lane adds into the accumulators of one pixel, one channel of them in layers 2
to 4 and all eight in layer-1 mode.

Release 2.0 has one adder a lane and channel. Each adder takes the
accumulator of its lane's pixel through a five-way AND-OR select on the
one-hot ``sum_pixel``, zeroed for the first word of a row, and adds the lane
sum. In front of each accumulator, the lane select is an OR of the adders'
outputs, each masked by its lane's hit. It has no priority, so no branch
exists that the schedule never takes. The tile asserts the two properties
that the shared adders rely on: a valid lane's ``sum_pixel`` is one-hot or
zero, and two valid lanes hold different pixels.

Before the change, a trial variant synthesized alone gave 8,467 cells and
1,078.0 um2, and its longest path before placement grew from 397 ps to 507 ps
of the 943 ps period. The committed stage gives 8,811 cells and 1,108.7 um2
in the tile (run ``tile-synth-a593047``), and the tile comes to 34,403 cells
and 4,591 um2, 20% and 16% below release 1.1. At 58% utilization its core
shrinks from 97.20 um to 89.10 um.

RTL freeze
----------

The RTL is frozen at commit ``cd77d1f``, the first RTL that placed at 943 ps
at both levels and that the tile's full sign-off passed on. A later change to
rtl/ needs a reason from a report, a review or a failing test, given in its
commit message.

Release 2.0 changes the accumulate stage alone (commit ``a593047``). Its
reason is the area that release 1.1's specification reported under "Known
area cost: the accumulator adders", which the section above now replaces.
