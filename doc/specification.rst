Ajloun-HDR specification
========================

Ajloun-HDR reconstructs linear HDR from a quad-Bayer raw stream in which three
exposures are interleaved. Each 2x2 quad holds four pixels of one color. A
small INT8 network predicts eighteen interpolation taps for every quad, a
kernel-apply unit uses them to estimate the two exposures that each pixel
lacks, and the exposure merge blends the three exposures of each pixel into a
20-bit linear value. The block is one flat ASAP7 macro, ``ajloun_hdr``, clocked
at 941 ps, and it takes one quad every 16 cycles (265.7 Mpixel/s).

You will find the ports, registers and stream rules in :doc:`interface`. The
Python reference model in ``model/`` computes every output of a frame from
this specification, and the testbench compares the block against it bit for
bit.

Frames, quads and exposures
---------------------------

A frame is a stripe of ``W`` quads by ``H`` quad rows, with ``W`` from 2 to 256
and ``H`` from 2 to 4095, taken from the ``FRAME_WIDTH`` and ``FRAME_HEIGHT``
registers. Quads arrive in raster order, one per beat of the raw stream. Rows
``y`` and columns ``x`` are counted in quads from the top-left corner.

A quad carries four 12-bit pixels. Pixel ``i`` is at ``(i mod 2, i div 2)``
inside the quad, so pixel 0 is top-left, 1 top-right, 2 bottom-left and 3
bottom-right. The bit positions of the pixels on the raw and HDR streams are
given in the Ports section of :doc:`interface`.

The sensor's exposure index of the pixel at stripe coordinates ``(px, py)``
(in pixels) is

.. code-block:: text

   e = (px + py + P) mod 3        0 = long, 1 = medium, 2 = short

where ``P`` is the ``ZIGZAG_PHASE`` register (0 to 2). Inside quad ``(x, y)``
the base exposure is ``b = (2x + 2y + P) mod 3``, and the pixels carry
``b``, ``b+1``, ``b+1`` and ``b+2`` (mod 3). Every quad therefore holds all
three exposures, with ``b+1`` twice.

Black level
~~~~~~~~~~~

The black level is removed once, as each quad enters the block and before the
quad is stored:

.. code-block:: text

   v = max(raw - BLACK_LEVEL, 0)          12-bit, 0..4095

The network, kernel apply and the merge all work on ``v``. Because the taps of
a kernel need not sum to exactly 1.0, subtracting the black level after
interpolation would leave a residue that varies from quad to quad.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every right shift in the block rounds half away from zero, and every result
is then clamped to the range of its destination, which is given with each
step below.

.. code-block:: text

   rshift(v, s) = v                                       for s = 0
                = sign(v) * ((|v| + 2^(s-1)) >> s)        for s > 0

Network
-------

The network runs once per quad. Its input is four UINT8 channels, one for
each pixel of the quad:

.. code-block:: text

   a[c] = min(rshift(v[c], 4), 255)       c = 0..3

Each layer replicates its own input at all four edges of the stripe. A
position outside the stripe is replaced, along each axis separately, by the
position of the centre quad, and no feature outside the stripe is computed.

Layer 1 is a 3x3 convolution from four to eight channels. With window
position ``k = 3(dy+1) + (dx+1)`` for ``dy, dx`` in -1..1,

.. code-block:: text

   acc1[o] = bias1[o] + sum over c = 0..3, k = 0..8 of a[c](y+dy, x+dx) * W1[o][c][k]
   f[o]    = clamp(rshift(acc1[o] * M1[o], S1[o]), 0, 255)           o = 0..7

Layer 2 is a 3x3 depthwise convolution on the eight features:

.. code-block:: text

   acc2[j] = bias2[j] + sum over k = 0..8 of f[j](y+dy, x+dx) * W2[j][k]
   g[j]    = clamp(rshift(acc2[j] * M2[j], S2[j]), 0, 255)           j = 0..7

Layer 3 is a 1x1 convolution from eight channels to eighteen taps:

.. code-block:: text

   acc3[t] = bias3[t] + sum over j = 0..7 of g[j] * W3[t][j]
   T[t]    = clamp(rshift(acc3[t] * M3[t], S3[t]), -128, 127)        t = 0..17

Weights ``W`` are INT8, biases are signed 20-bit, multipliers ``M`` are UINT8
and shifts ``S`` run from 0 to 31. Taps are INT8 with six fraction bits. The
accumulators are 24-bit signed. The largest sum, in layer 1, is
36 x 255 x 128 + 2^19 = 1,699,328, well inside 2^23, so no accumulator can
overflow. The product ``acc x M`` needs 32 bits.

Kernel apply
------------

In quad Bayer the nearest quads of the same color are two quads away. Kernel
apply therefore reads the nine quads at ``(y+dy, x+dx)`` for ``dy, dx`` in
{-2, 0, 2}, with tap position ``k = 3(dy/2+1) + (dx/2+1)``. A neighbour outside
the stripe is replaced, along each axis separately, by the centre quad's row
or column. Column -1 thus becomes 1, -2 becomes 0, ``W`` becomes ``W - 2`` and
``W + 1`` becomes ``W - 1``, and rows are treated in the same way. This is the
nearest index of the same parity, and it keeps colors from mixing. Replicating
the edge quad, as the network does, would take the other color.

From each of the nine quads, the exposure sample for exposure ``t`` is taken
as

.. code-block:: text

   d = (t - b) mod 3          b = the neighbour's base exposure
   s(t) = v[0]                         for d = 0
        = rshift(v[1] + v[2], 1)       for d = 1
        = v[3]                         for d = 2

Pixel ``i`` of the centre quad, with exposure ``e_i``, lacks ``tA = e_i + 1``
and ``tB = e_i + 2`` (mod 3). Kernel A (taps 0 to 8) estimates ``tA`` and
kernel B (taps 9 to 17) estimates ``tB``:

.. code-block:: text

   estA[i] = clamp(rshift(sum over k of T[k]   * s_k(tA), 6), 0, 4095)
   estB[i] = clamp(rshift(sum over k of T[9+k] * s_k(tB), 6), 0, 4095)

The eight estimates of a quad are computed in the order ``estA[0], estB[0],
estA[1], ... estB[3]``, one per cycle. Pixels 1 and 2 share an exposure and
therefore get equal estimates.

Exposure merge
--------------

For pixel ``i`` the merge holds three 12-bit values ``V[0]`` (long),
``V[1]`` (medium) and ``V[2]`` (short). One is the pixel's own ``v`` at
``e_i``, and the other two are the estimates at ``tA`` and ``tB``. Each is
brought to the linear scale of the long exposure by its gain, a 12-bit
unsigned value with four fraction bits (``GAIN_LONG``, ``GAIN_MEDIUM``,
``GAIN_SHORT``):

.. code-block:: text

   lin[e] = rshift(V[e] * G[e], 4)

The two blends take their weights from two 64-entry tables, indexed by the top
six bits of the long and of the medium value. A table entry is eight bits, and
values above 128 act as 128.

.. code-block:: text

   wA  = min(TABLE_A[V[0] >> 6], 128)
   m   = rshift(wA * lin[0] + (128 - wA) * lin[1], 7)
   wB  = min(TABLE_B[V[1] >> 6], 128)
   hdr = rshift(wB * m + (128 - wB) * lin[2], 7)

The largest ``lin`` is ``rshift(4095 x 4095, 4) = 1,048,064``. Both blends are
weighted means of such values, so every result fits in 20 bits and the merge
needs no clamp. The output quad carries ``hdr`` of each of its four pixels.

Weight set
----------

A weight set fills one weight bank of 64 words of 256 bits, and it is sent as
256 beats of 64 bits. Beat ``4w + n`` holds bits ``[64n+63:64n]`` of word
``w``.

Words 0 to 15 are the MAC words. Word ``c`` is read for cycle ``c`` of every
slot, and lane ``L`` takes byte ``L`` (bits ``[8L+7:8L]``) as an INT8 weight.
Lane ``L`` belongs to group ``g = L div 8`` as lane ``j = L mod 8`` of that
group. The weight that each lane takes from each word is given by the slot
schedule in `Lane array`_.

Words 16 to 24 hold 34 parameter entries of 64 bits, four to a word. Entry
``n`` is bits ``[64m+63:64m]`` of word ``16 + n div 4``, with ``m = n mod 4``,
and has the following fields:

=========  ======================================
Bits       Field
=========  ======================================
19:0       bias, signed
31:20      zero
39:32      multiplier ``M``, unsigned
44:40      shift ``S``
63:45      zero
=========  ======================================

Entries 0 to 7 are layer-1 channels 0 to 7, entries 8 to 15 are layer-2
channels 0 to 7, and entries 16 to 33 are taps 0 to 17. Words 25 to 63 are
stored and never read. Bits marked zero are ignored.

What the testbench must show
----------------------------

The testbench drives the block at its ports alone and compares every output
quad with the reference model. Between them, its runs must show each item
below. :doc:`verification` says which run shows each one.

========================  =====================================================================
Item                      What must be shown
========================  =====================================================================
Frame sizes               Widths and heights of 2, odd and even widths and heights, and a frame
                          of odd width and odd height with the next frame queued behind it.
Edges                     Distinct values at all four edges and corners, and every zigzag
                          phase.
Layer limits              Every channel of layers 1 and 2 reaches 0 and 255. Every layer-3 tap
                          reaches -128 alone, from a rounded value of -129 to -255, in a frame
                          whose kernel keeps the estimate inside 0 to 4095 and whose
                          exposures have non-zero gains and table weights.
Requantization            Every parameter entry at shifts of 1 to 5, with values that vary
                          over the frame and never reach a limit.
Kernel apply and merge    Both limits of kernel apply, the black level above many pixels, and
                          gains up to 4095 on bright and random pixels.
Weight sets               Every rule of the weight stream, the last beat of a set at a frame
                          start, and the first beat of a new set offered in every cycle
                          around a frame start that swaps in a pending set.
Register port             Every register and field, refused accesses, the interrupt level,
                          ``COMMIT`` against a frame start in every ``clk`` cycle of the write,
                          and a master that holds ``reg_req`` for 0 to 3 ``cfg_clk`` cycles
                          after ``reg_ack``.
Resets                    Each reset alone in mid-traffic, an access in the first cycle after
                          each, and both resets together within the window of the interface
                          rule, for a read and a write, with either reset first.
Throughput                Output beats 16 cycles apart with the input never starved and the
                          output never blocked.
========================  =====================================================================

Quad slot and schedule
----------------------

The block works in slots of 16 core cycles. In every slot it takes at most one
raw quad, runs 504 multiply-accumulates on 32 lanes, computes eight estimates
and merges at most one output quad. The resulting rate is derived in
`Sizes and margins`_.

Lane array
~~~~~~~~~~

The 32 lanes form four groups of eight. Each lane has a weight register, an
activation register, an 8x8 unsigned-by-signed multiplier in two pipeline
stages and a 24-bit accumulator that adds in one cycle. A weight address is
registered at the bank in cycle ``c`` and read in ``c+1`` into a register
beside the bank. The weight is moved to a distribution register at each group
in ``c+2`` and loaded into the lane's weight register in ``c+3``, so it
reaches its multiplier four cycles after its address. Lanes keep no other copy
of the weights.

In cycle ``c`` of a slot, lane ``j`` of group ``g`` takes the following
activation and weight:

==========  ============  ================================  ============================
Cycle       Groups        Activation                        Weight in word ``c``
==========  ============  ================================  ============================
0 to 8      all           ``a[g]`` at position ``k = c``,   ``W1[j][g][c]``
                          broadcast to the group
9, 10       all           ``f[j]`` at ``k = 4(c-9) + g``    ``W2[j][4(c-9)+g]``
11          0             ``f[j]`` at ``k = 8``             ``W2[j][8]``
11          1, 2, 3       ``g[j]``                          ``W3[g-1][j]``
12 to 15    all           ``g[j]``                          ``W3[3 + 4(c-12) + g][j]``
==========  ============  ================================  ============================

In cycle 15 group 3 would take tap 18, which does not exist. Its weight bytes
in word 15 are ignored and its product is discarded.

Layer 1 leaves, in lane ``(g, j)``, the part of ``acc1[j]`` that comes from
input channel ``g``, and the requantizer adds the four groups and the bias.
Layer 2 leaves four parts of ``acc2[j]``, one per group, which are added in
the same way. In layer 3 every lane holds one product per cycle, and an
eight-input adder per group sums the products of a group into one tap. Layer 1
lanes use broadcast activations, and layers 2 and 3 use one channel per lane.
With a broadcast activation, layer 3 would need 24 group-cycles instead of 19,
and the slot would grow to 18 cycles.

Layers run one quad apart. In one slot the lanes do layer 1 of one quad,
layer 2 of an earlier quad and layer 3 of a quad earlier still, but a lane
never mixes two layers in one accumulation.

Order of work
~~~~~~~~~~~~~

Slots are numbered in raster order within a frame, ``n = rW + c`` for input
row ``r`` and column ``c``. Input rows run from 0 to ``H - 1``. Two flush rows
(``r = H`` and ``H + 1``) follow at the same slot rate with the bottom row
replicated. They are followed by two virtual-column slots and then by a drain
of a few slots, which lasts until the last quad of the frame has left the
merge. Every stage works ``D`` slots behind the input in raster order, and the
frame's linear index wraps from one row to the next, so the turnaround between
rows costs no slot. The stages work on the following quads:

==========================  ==============================================
Stage                       Works on
==========================  ==============================================
Column read and write       input quad ``(r, c)``
Layer 1                     centre ``(r-1, c-1)``
Layer 2                     centre ``(r-2, c-2)`` or later
Layer 3 and kernel apply    the same quad, after layer 2
Merge and output            the same quad, in raster order
==========================  ==============================================

The first two slots of each row therefore finish the previous row's last two
columns with edge data. The exact number of slots between stages is left to
the implementation, and only the order and the rate are visible at the ports.
Output row ``y`` leaves while input row ``y + 2`` arrives.

Memories and windows
~~~~~~~~~~~~~~~~~~~~

======================  ================  ===============================================  ==========================
Instance                Macro             Holds                                            Access per slot
======================  ================  ===============================================  ==========================
``u_raw_rows0..2``      fakeram_256x64    raw rows ``r-1`` to ``r-4`` of each column,      one read, one write
                                          4 x 48 = 192 bits striped over three macros
``u_feature_rows0..1``  fakeram_256x64    layer-1 rows ``y-1`` and ``y-2``, 8 x 8 bits     one read, one write each
``u_weight_bank0..1``   fakeram7_64x256   one weight set each                              16 reads from the active
                                                                                           bank, writes to the other
======================  ================  ===============================================  ==========================

A raw column is read, shifted down by one row with the new quad on top, and
written back in the same slot. Row ``r-4`` leaves the memory at that write,
so the apply window keeps in registers the rows that kernel apply still
needs.

The three windows are bit-sliced register shifters:

=====================  =====================================================
Window                 Contents
=====================  =====================================================
``raw_window``         three columns of three rows of four UINT8 channels for
                       layer 1 (288 bits)
``feature_window``     three columns of three rows of eight features for
                       layer 2 (576 bits)
``apply_window``       the columns of rows ``y-2``, ``y`` and ``y+2`` that
                       kernel apply will still read, as 12-bit pixels, for
                       every slot between the column read and kernel apply
=====================  =====================================================

Sizes and margins
~~~~~~~~~~~~~~~~~

* The 504 MACs of a slot need 15.75 cycles on 32 lanes. A slot is therefore
  16 cycles (512 lane-cycles), with one idle lane-group cycle. A lane count
  ``N`` gives about 512/N cycles per quad. At 32 lanes one 256-bit weight word
  serves all lanes in a cycle, and more lanes would need more than one word
  per cycle.
* One quad every 16 cycles at 941 ps is 66.4 Mquad/s, or
  4 pixels / (16 x 0.941 ns) = 265.7 Mpixel/s. A stripe is a frame to the
  block, so each stripe of a 4K frame (1,080 quad rows) also pays the gap of
  the last bullet and takes at most (1,080 W + 2W + 12) x 16 cycles. With
  four pixels of overlap between neighbouring stripes, eight stripes of 484
  pixels (W = 242) cover the 3,840-pixel row (3,844 pixels) in
  8 x 261,856 x 16 x 0.941 ns = 31.54 ms, within the 33.33 ms of 4K30.
  Eight stripes of up to 510 pixels (W = 255) meet 4K30. Eight of 512 pixels
  (W = 256) take 33.36 ms, or 29.97 frames/s, and miss it.
* The raw rows take 4 rows x 48 bits x 256 columns = 49,152 bits, which is
  exactly the three 256x64 macros.
* The feature rows take 2 rows x 64 bits x 256 columns, which is the two
  256x64 macros.
* A quad leaves the merge 21 cycles after kernel apply starts, and the row
  sequencer decides on the next slot in cycle 11, five cycles before the slot
  starts. The HDR output therefore has two places (a spare register and the
  output register), each reserved when a slot is decided and freed when the
  beat is sent. Two places keep the slots back to back while the output is
  not blocked, and with ``hdr_tready`` low the slots stop once both are
  taken.
* The input buffer is the pin register and a two-entry queue, so
  ``raw_tready`` comes from registers alone.
* The flush rows, the virtual columns and the drain leave at most
  ``(2W + 12)`` slots between the last input quad of a frame and the first of
  the next.

Speed grades
------------

The block is built in two speed grades, each a sign-off level of its own. A
second grade serves sensor pipes that need more than 4K30. Both have the same
RTL, the same outline, memories, pins and supply pins, so that a parent can
place either grade in the same spot; they differ in the period of ``clk`` and
in what follows from it.

====================================  ==============================  ==============================
Item                                  Base grade, ``ajloun_hdr``      Grade 1200, ``ajloun_hdr_1200``
====================================  ==============================  ==============================
``clk`` period                        941 ps                          833 ps (1.2005 GHz)
Setup and hold uncertainty, OCV,      28 and 8 ps, 5%, SS setup and   the same
corners                               FF hold
Raw, HDR and weight budgets           380, 420 and 470 ps             336, 372 and 416 ps (the same
                                                                      shares of the cycle)
Register port, scan shift             1.8 ns on ``cfg_clk`` 4 ns;     the same
                                      100 MHz
Crossings and asynchronous inputs     941 ps                          833 ps
Throughput                            at least 265 Mpixel/s           at least 300 Mpixel/s
Power on the workload at SS           53.756 mW (release 1.2)         at most 66 mW
SLVT share, cells, IR drop, routing   at most 35%; at most 100,000;   the same
                                      3% per rail; signals M1 to M7
Outline, pins, supply pins            218.700 x 145.800 um, the pin   identical
                                      order and places of release
                                      1.2
Slice registers                       within one row of their sites   the same sites, the same rule
                                      after routing
Port-register skew (own aim)          within 5% of the period,        41.65 ps
                                      47.05 ps
Clock-pin slew, data slew (own aims)  60 ps at TT; no data pin        the same
                                      within 10% of 320 ps
====================================  ==============================  ==============================

At 16 cycles a quad, 833 ps gives 4 pixels / (16 x 0.833 ns) =
300.1 Mpixel/s. A 4K frame in eight stripes then takes 27.92 ms with
stripes of 484 pixels and 29.54 ms with stripes of 512 pixels, so the grade
meets 4K30 with either. The power ceiling of the grade scales only switching power
with the clock: the SRAMs' figure is the specification's fixed 1.5 mW for
each 256x64 and 3 mW for each 64x256 macro at either clock (an estimate, since
the SRAM views are typical only), and leakage does not follow the clock, so
about 58.7 mW is expected before the faster cells and repair that the
shorter period takes. ``constraints/grade.sdc`` holds each grade's period,
budgets and crossing bound, and ``make GRADE=ajloun_hdr_1200`` builds the
grade into ``build/ajloun_hdr_1200``.

Clocks, resets and modes
------------------------

==========  ==========  ============================  ============================================
Clock       Port        Period                        Domain
==========  ==========  ============================  ============================================
clk         clk         941 ps (func; 833 ps in       everything but the register port's front
                        grade 1200), 10 ns (shift)
cfg_clk     cfg_clk     4 ns (func), 10 ns (shift)    register port front, asynchronous to clk
==========  ==========  ============================  ============================================

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low. Each enters a ``reset_sync`` whose two flops clear
asynchronously and release synchronously. Its output then passes two plain
flops, so that a domain enters and leaves reset on a clock edge of its own,
and every register of the domain clears synchronously from the last of them.
The handshake outputs are cleared by the same signal. The ports therefore
close on the edge on which the logic behind them enters reset, and no
asynchronous edge reaches a neighbour's synchronous input. The four flops
inside the ``reset_sync`` instances are kept out of the scan chains, because
no ASAP7 scan flop has an asynchronous clear. What each reset does at the
ports, alone and together with the other, is given in :doc:`interface`.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run from their ports
at the shift period given in the table above. There are 16 scan chains,
balanced within one flop. Chain 15 differs from the others in that its head
holds the configuration-domain flops behind a lockup latch. No chain ends on
a synchronizer's first stage.

Every register group with a common enable is clocked through a
``clock_gate``, an ICG cell whose test enable is ``scan_en``. The lane array,
the windows and the weight pipeline are gated off between frames and while
the output is blocked. No path inside one clock is multicycle.

The core tree is built from BUFx12 cells. Each clock gate sits at the centre
of its registers. The tree builder's own latency buffers are taken out, and
the branches (the registers behind each clock gate, and the free-running
registers) are balanced to the median register's branch: early branches are
delayed by a BUFx2 in front of their gate, and late ones take faster
flavours for their gate and its buffers. Each SRAM hangs on the free-running
tree through a clock buffer of its own, with a planned lead of 150 ps over
the mean register at SS. Hold into an SRAM is the tight side of its paths,
because an SRAM needs 50 ps of hold on its inputs while its read takes
218 ps from the clock. Inside each scan chain the flops are ordered by clock
arrival in windows of 32, latest first, so that few scan hops need hold
cells. On the release 1.1 layout (``make targets``, extracted parasitics)
the tree gives:

==================================  ================  ================
Figure                              SS                FF
==================================  ================  ================
``clk`` mean register insertion     335.2 ps          203.4 ps
``clk`` skew, 623 free-running      26.7 ps           22.3 ps
registers
``clk`` skew, 12,956 gated          81.7 ps           68.4 ps
registers
clock-gate lead, mean (range)       89.4 ps (63.8     53.0 ps (30.3
                                    to 123.0)         to 77.2)
SRAM lead, planned 150 ps at SS     55.7 to 115.7 ps  28.0 to 70.1 ps
``cfg_clk`` mean insertion          137.8 ps          79.5 ps
``cfg_clk`` skew, 32 free-running   1.8 ps            1.6 ps
and 54 gated registers              and 2.7 ps        and 1.8 ps
==================================  ================  ================

The SRAMs lead by less than planned, the two weight banks least (55.7 and
80.9 ps at SS), because only leaf nets of the tree lie within 50 um of their
clock pins. FF hold into the SRAMs keeps 23.2 ps, setup into them 183 ps
at SS and the reads 511 ps. Release 1.0 had a mean insertion of 407.9 ps
at SS and 98.3 ps of skew among gated registers.

Floorplan
---------

The die is a rectangle at 1.5:1 with its long edge north. The core is sized
for a starting utilization of 53% of cells and macros. The netlist of the
frozen RTL (commit ``faed8b6``), synthesized so that every RTL register keeps
a register of its own, has 9,477 um2 of cells, and the seven SRAMs take
6,623 um2. The core therefore needs 16,100 / 0.53 = 30,377 um2. The die edges
are kept at multiples of 0.81 um and 0.54 um, which hold whole sites and row
pairs at exactly 1.5:1, and the core lies 2.16 um inside the die on every
side.

=====================  ==========================  ============
Outline                Size (um)                   Area (um2)
=====================  ==========================  ============
Die                    218.700 x 145.800           31,886
Core                   214.380 x 141.480           30,330
Cells and macros                                   16,100
Starting utilization                               53.08%
=====================  ==========================  ============

This outline is frozen and is the figure agreed with the parent. The flow
takes it as given and reports the utilization that the synthesized netlist
gives on it. The floorplan stage fails when that utilization lies more than
one point from 53%, so a later netlist never moves the outline.

Because all three streams use the north edge, in the order weights, raw input
and HDR output from the west, the data path folds back as a U:

.. code-block:: text

   north pins:  wgt_*        raw_*                  hdr_*
   +-------------+--------------------------+-----------------+
   | weight      | front end, row sequencer | merge, tables,  |
   | loader      |                          | HDR output      |
   +-------------+--------------------------+                 |
   | weight      | lane array: 32 lanes,    | kernel apply    |
   | bank 0 (MY) | bit slices west to east, | and its tree    |
   |             | groups stacked north     |                 |
   | weight      |--------------------------| requantizer     |
   | bank 1 (MY) | raw and feature windows  | apply window    |
   | reg port    | raw0 raw1 raw2 feat0 feat1 (south row)     |
   +-------------+--------------------------------------------+
   west pins: reg_*, clocks, resets, scan

The weight banks face east so that their 256 read pins meet the west end of
the lanes. Each bank has 521 signal pins on one M4 side, so a channel of
about 16 um east of the banks holds the read registers, the bank multiplexer
and the write register. Because macro pins are on M4 on one vertical side,
every macro is placed R0 or MY with its pin side facing a channel. Lane and
window registers are placed by script in bit order, lane by lane, and after
routing each stays within one row of its site.

Signals route on M2 to M7 and the clock tree on M4 to M7.

Power
-----

The power grid has M1 and M2 rails, vertical M5 straps at 5.4 um for each
net (also over the macros, at 2.7 um), horizontal M6 at 5.4 um, vertical M7
at 5.4 um, and an M8 and M9 mesh at 21.6 um with the supply pins on M9. M7
joins M6 to M8, which are both horizontal. Every point of a rail lies within
5.4 um of a via stack to M5 (5.21 um at worst on the released grid, checked
by ``make check-floorplan``).

On the release 1.1 layout the block draws 53.8 mW on the sustained workload
at SS (53.9 mW in release 1.0), of which 34.7 mW is in the SRAMs. The SRAM
figure is the kit's typical view plus 1.5 mW for each 256x64 macro and 3 mW
for each 64x256 macro, so the total is an estimate. The static IR drop, fed
at the M9 pins, is 0.87% on VDD and 0.82% on VSS, against a limit of 3% for
each rail.
