Ajloun-HDR interface
====================

Ajloun-HDR has three AXI4-Stream ports on the core clock, a register port on
the configuration clock, and scan. Every request that can meet another on one
address or resource has one outcome, given with the port or register it
concerns, and each reset acts on its own domain alone. Timing budgets are
given in the constraints and in the integration notes.

Ports
-----

=================  =====  ======  =========  =====  =====  ================================================
Port               Dir    Width   Clock      Edge   Layer  Function
=================  =====  ======  =========  =====  =====  ================================================
clk                in     1                  west   M4     core clock, 941 ps
rst_n              in     1       async      west   M4     core reset, active low
cfg_clk            in     1                  west   M4     configuration clock, 4 ns
cfg_rst_n          in     1       async      west   M4     configuration reset, active low
wgt_tdata          in     64      clk        north  M5     weight beat
wgt_tlast          in     1       clk        north  M5     last beat of a weight set
wgt_tvalid         in     1       clk        north  M5     weight beat valid
wgt_tready         out    1       clk        north  M5     weight beat accepted
raw_tdata          in     48      clk        north  M5     raw quad, pixel ``i`` in bits ``12i+11:12i``
raw_tlast          in     1       clk        north  M5     last quad of a row
raw_tuser          in     1       clk        north  M5     first quad of a frame
raw_tvalid         in     1       clk        north  M5     raw quad valid
raw_tready         out    1       clk        north  M5     raw quad accepted
hdr_tdata          out    80      clk        north  M5     HDR quad, pixel ``i`` in bits ``20i+19:20i``
hdr_tlast          out    1       clk        north  M5     last quad of an output row
hdr_tuser          out    1       clk        north  M5     first quad of an output frame
hdr_tvalid         out    1       clk        north  M5     HDR quad valid
hdr_tready         in     1       clk        north  M5     HDR quad accepted
reg_req            in     1       cfg_clk    west   M4     access request
reg_write          in     1       cfg_clk    west   M4     1 for a write, 0 for a read
reg_addr           in     8       cfg_clk    west   M4     register address (one 32-bit register each)
reg_wdata          in     32      cfg_clk    west   M4     write data
reg_ack            out    1       cfg_clk    west   M4     access done
reg_err            out    1       cfg_clk    west   M4     access refused, valid with ``reg_ack``
reg_rdata          out    32      cfg_clk    west   M4     read data, valid with ``reg_ack``
reg_irq            out    1       cfg_clk    west   M4     interrupt, active high, level
scan_en            in     1                  west   M4     scan shift enable
scan_in            in     16                 west   M4     scan chain inputs
scan_out           out    16                 west   M4     scan chain outputs
=================  =====  ======  =========  =====  =====  ================================================

A transfer happens on a rising ``clk`` edge at which ``tvalid`` and ``tready``
are both 1. Every input is registered at its pin, except ``hdr_tready``,
which enables the load of the HDR output register directly so that a new
beat can follow in the cycle after a transfer, and ``reg_wdata[31:12]``,
which no register field reads. Every output comes from a register. The
handshake and status outputs (``raw_tready``, ``wgt_tready``, ``hdr_tvalid``,
``reg_ack``, ``reg_err``, ``reg_rdata`` and ``reg_irq``) then pass one AND
gate with their domain's registered reset, so that they close on the edge
that puts the domain into reset. In functional mode ``scan_en`` must be 0.

Raw input
---------

While a frame runs, the block takes at most one quad per slot of 16 cycles.
Quads that it discards while no frame is active can be taken faster.
``raw_tready`` may rise and fall at any time, and the source may hold ``raw_tvalid`` low for any
time. A frame starts with a quad that has ``raw_tuser`` set, at a frame start
(below). After that the block counts ``W x H`` quads by the active
``FRAME_WIDTH`` and ``FRAME_HEIGHT`` and expects ``raw_tlast`` on every quad
of column ``W - 1``. A quad with ``raw_tuser`` set after the first of a frame,
or with ``raw_tlast`` set anywhere else or missing at the end of a row, sets
``RAW_FRAMING_ERROR``. The block still counts the quad by position, so a
framing error never changes how many quads a frame takes.

A quad that arrives after the last quad of a frame is held until the frame
has drained and ``FRAME_ACTIVE`` is 0. While no frame is active, a quad
without ``raw_tuser`` is accepted and discarded, and sets ``RAW_DISCARD``.
Such a quad is taken at most three ``clk`` cycles after it is offered at an
idle port, and discards follow at most one every four cycles.
This holds before any weights are loaded, and lets the stream realign after a
core reset in the middle of a frame. A
quad with ``raw_tuser`` is left at the port (``raw_tready`` low) and taken
only when its frame starts, so a core reset while it waits loses nothing.

Frame start
~~~~~~~~~~~

The frame boundary is the start of each frame, the first after reset
included. When the previous frame has drained, ``CONTROL.ENABLE`` is 1 and a
quad with ``raw_tuser`` is offered at the raw port, the block does, in this
order and before it takes that quad:

1. If a weight set is pending, it swaps the banks and clears the pending flag.
2. If ``CONTROL.COMMIT`` is set, it copies the pending frame registers and
   both pending merge tables to their active copies and clears ``COMMIT``.
3. If the active bank holds a complete set, it copies the biases and
   requantization parameters from that bank, accepts the quad and starts the
   frame. Otherwise it waits, and repeats steps 1 to 3 until a set has been
   swapped in.

The block takes the ``raw_tuser`` quad at most nine ``clk`` cycles after the
last of these conditions is met (for the set, after the transfer of its last
beat): the previous frame has drained, ``CONTROL.ENABLE`` is 1, the quad is
offered, and a complete set is pending or active. Updates written while the
block is idle, for example in vertical blanking, therefore apply to the next
frame. A frame never runs on a bank that does not hold a complete set, so a
second set that starts overwriting the only complete set holds the next frame
until it is complete. ``FRAME_ACTIVE`` is set from the frame start until the
frame's last quad has left the merge.

HDR output
----------

Output quads leave in raster order, one per slot at most, and ``H x W`` per
frame. ``hdr_tuser`` marks the first quad of a frame and ``hdr_tlast`` the
last quad of each row, so the last beat of a frame carries ``hdr_tlast``.
Once ``hdr_tvalid`` is 1 the beat and its data stay unchanged until the
transfer. While ``hdr_tready`` is low the block stops whole slots, and no beat
is lost or repeated whatever the pattern of ``hdr_tready``. With the input
never starved and the output never blocked, output beats of a frame follow
every 16 cycles.

Weight stream
-------------

A weight set is 256 beats, the last with ``wgt_tlast``, and is written into
the inactive bank (the one the network does not read). ``wgt_tready`` is 1
except during reset and during the one cycle of a bank swap.

* The first beat after reset, and the first beat after a beat with
  ``wgt_tlast``, start a set.
* The first beat of a set clears the pending flag and marks the inactive bank
  as not holding a complete set.
* A set whose 256th beat carries ``wgt_tlast`` is complete: the inactive bank
  is marked as holding it, the pending flag is set and ``SET_LOADED`` is
  raised.
* A set whose ``wgt_tlast`` comes before or after beat 256 is discarded:
  ``SET_LENGTH_ERROR`` is raised with the beat that carries ``wgt_tlast``,
  and the bank stays marked as not holding a complete set. Beats after the
  256th are not written.
* A new set overwrites a pending one that has not been swapped in.
* While a frame runs, sets load freely into the inactive bank.

Register port
-------------

An access is a four-phase handshake. The master drives ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them all
until ``reg_ack`` is 1. ``reg_rdata`` and ``reg_err`` are valid while
``reg_ack`` is 1. The master then lowers ``reg_req``, and the block lowers
``reg_ack``. The master must not raise ``reg_req`` again until ``reg_ack`` is
low. With the core out of reset and both clocks at their specified periods,
``reg_ack`` rises at most six ``cfg_clk`` cycles after ``reg_req`` rises, or
after the configuration domain leaves reset if that is later, and falls at
most two ``cfg_clk`` cycles after ``reg_req`` falls.

An access to an address that is not listed, a write to a read-only register
and a write of a value outside a field's range are refused: ``reg_err`` is 1,
the register keeps its value and a read returns 0. A field's value is taken
from its listed bits alone before its range is checked, so bits not listed
are ignored on a write and read as 0. ``reg_rdata`` is 0 when a write is
acknowledged.

Registers
~~~~~~~~~

=======  ==============  ====  =======  ===========================================================
Addr     Name            Type  Reset    Fields
=======  ==============  ====  =======  ===========================================================
0x00     VERSION         RO    0x10000  block version 1.0
0x01     CONTROL         RW    0        [0] ENABLE: frames may start.
                                        [1] COMMIT: write 1 to request; reads 1 until applied at a
                                        frame start; writing 0 has no effect
0x02     STATUS          RO    0        [0] FRAME_ACTIVE, [1] ACTIVE_BANK, [2] ACTIVE_VALID (the
                                        active bank holds a complete set), [3] SET_PENDING,
                                        [4] SET_LOADING (a set has started and not ended)
0x03     IRQ_STATUS      W1C   0        [0] FRAME_DONE, [1] SET_LOADED, [2] SET_LENGTH_ERROR,
                                        [3] RAW_FRAMING_ERROR, [4] RAW_DISCARD
0x04     IRQ_ENABLE      RW    0        [4:0], one bit per IRQ_STATUS bit
0x05     FRAME_COUNT     RO    0        [15:0] frames completed since the core reset, wrapping
0x08     FRAME_WIDTH     RW    256      [8:0] W in quads, 2 to 256
0x09     FRAME_HEIGHT    RW    1080     [11:0] H in quad rows, 2 to 4095
0x0A     BLACK_LEVEL     RW    0        [11:0]
0x0B     ZIGZAG_PHASE    RW    0        [1:0] P, 0 to 2
0x0C     GAIN_LONG       RW    16       [11:0] unsigned, four fraction bits
0x0D     GAIN_MEDIUM     RW    16       [11:0]
0x0E     GAIN_SHORT      RW    16       [11:0]
0x40+n   TABLE_A[n]      RW    none     [7:0], n = 0..63
0x80+n   TABLE_B[n]      RW    none     [7:0], n = 0..63
=======  ==============  ====  =======  ===========================================================

Registers 0x08 to 0x0E and both tables are pending copies. Reads return the
pending value. The active copies, which the frame uses, take the pending
values at the first frame start after ``COMMIT`` is set, and have the same
reset values. The tables have no reset value and must be written before the
first commit.

``reg_irq`` is 1 while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE``
bit is set. ``reg_irq`` follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE``
within three ``cfg_clk`` cycles. ``FRAME_DONE`` is raised when the last quad of a frame has left
the merge.

Requests that meet
------------------

==========================================  ===========================================================
Requests                                    Outcome
==========================================  ===========================================================
Last beat of a set and a frame start        Order free. A set whose last beat is accepted in the cycle
                                            of the swap decision or later waits for the next frame
                                            start. Either way the frame runs wholly on one complete set.
First beat of a new set while a set is      The pending flag is cleared and the new set goes to the
pending                                     inactive bank, so the earlier set is never swapped in.
First beat of a new set accepted in the     Order free. Either the pending set is swapped in, or it is
cycle of the swap decision                  withdrawn. The new set always loads whole into the bank
                                            that the network does not read.
Write of a pending register or table and    Order free for a write in the cycle of the copy. A write
the copy at a frame start                   acknowledged before ``COMMIT`` is written is always copied.
``COMMIT`` and a frame start                ``COMMIT`` set before the frame start is applied at it. The
                                            read of ``COMMIT`` returns 0 once the copy has been made.
``CONTROL.ENABLE`` cleared and a frame      Order free for a write in the cycle of the decision. A
start                                       frame that has started runs to its end.
Two writes to one register                  Never concurrent: the port serves one access at a time.
``IRQ_STATUS`` clear and a new event on     The event wins, and the bit stays set.
the same bit
Core reset and an access in flight          See below.
==========================================  ===========================================================

Resets
------

Each reset acts on its own domain and leaves the other domain running. Both
together are described at the end of this section. Hold ``rst_n`` or
``cfg_rst_n`` low for at least one cycle of its domain's clock.

The core reset (``rst_n``) takes the core domain into reset on the second or
third ``clk`` edge after ``rst_n`` falls, and out of it on the fourth or fifth
edge after it rises. From the edge on which it enters reset, ``raw_tready``,
``wgt_tready`` and ``hdr_tvalid`` are 0 until the edge on which it leaves. It
clears the register file to its reset values, the frame state, the output
buffer and the state of both weight banks, so no bank holds a complete set
afterwards. The merge tables keep no defined contents through a core reset,
so both must be written again before the next ``COMMIT``. A frame in progress is lost, and the source must start again with
a quad that has ``raw_tuser``. Quads offered without it are discarded. In the
first cycle after reset ends the ports may accept a transfer.

The core side of the register handshake is not cleared while a request is
present. An access that the core acknowledged before the reset completes with
its pre-reset result. An access that arrives during the reset waits, and is
served after the reset ends, against the cleared registers.

The configuration reset (``cfg_rst_n``) takes the configuration domain into
reset on the second or third ``cfg_clk`` edge after it falls, in the same way.
``reg_ack``, ``reg_err``, ``reg_rdata`` and ``reg_irq`` are 0 during it. An
access in flight is abandoned: a write may or may not have landed, and no
acknowledge is given for it. The core side sees the request fall and returns
to idle. After the reset the master starts again, and a request that is still
held high is served as a new access once ``reg_ack`` has been low for the
handshake.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The core cannot see a configuration reset before the fall of the request has
crossed to it. An access that is in flight when ``cfg_rst_n`` falls can
therefore still be served by the core, and if the core is in reset at that
time, it is served in the first cycle after the core reset ends, as the core
reset's own rule requires. The outcome is fixed when both of these hold:

* the master lowers ``reg_req`` while ``cfg_rst_n`` is low, and raises no new
  request until both resets have ended, and
* ``rst_n`` is low at the sixth rising edge of ``cfg_clk`` after
  ``cfg_rst_n`` falls. It may fall before or after ``cfg_rst_n``.

Then, after both resets, every register holds its reset value and no
register keeps the abandoned write. An abandoned read has no other effect
than its missing acknowledge, and no acknowledge is given for either. The
merge tables have no defined contents, as after any core reset. An access
that was acknowledged before the configuration domain entered reset is not
abandoned, and its result stands.

Six cycles of ``cfg_clk`` cover the two or three edges that the configuration
domain takes to enter reset, the edge that lowers the request, and the three
``clk`` edges in which the core sees it fall and clears its side of the
handshake, at the specified clock periods. When ``rst_n`` rises earlier, each
reset's own rule applies, and an abandoned write can land after the core
reset.

Scan
----

Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` while
``scan_en`` is 1, one bit per ``clk`` or ``cfg_clk`` edge. The chains pass
through the scan flops' inverting outputs, so a bit may arrive inverted. In
the RTL the scan outputs are tied low and the chains are stitched in the
layout.
