Integration notes
=================

Ajloun-HDR is delivered as one hard macro, ``ajloun_hdr``, for the ISP
column. You place it at the end of the column, with its north edge against
the channel of the raw front end and the tone mapper, and two copies serve
the two sensor pipes. This page gives what you need to connect, time and
power it. Figures are those of the release 1.1 layout (run record *Timing
margin of release 1.1*) unless a release is named.

Views
-----

``make views`` writes the hand-off set into ``build/ajloun_hdr/views/`` from
the signed-off database and reads every view back in a fresh session of the
tool that takes it (run record *Hand-off views readback*):

=========================  =================================================
File                       Contents
=========================  =================================================
ajloun_hdr.gds             layout, with the SRAM macros and cells merged
ajloun_hdr.lef             abstract, signal pins on M4 and M5, supply pins
                           on M9
ajloun_hdr_SS.lib          timing model at SS, 0.63 V, 100 C
ajloun_hdr_FF.lib          timing model at FF, 0.77 V, 0 C
ajloun_hdr.v               routed netlist
ajloun_hdr.spef            parasitics of the routed design
ajloun_hdr_func_SS.sdc     functional constraints at SS
ajloun_hdr_func_FF.sdc     functional constraints at FF
ajloun_hdr_shift_SS.sdc    scan shift constraints at SS
ajloun_hdr_shift_FF.sdc    scan shift constraints at FF
=========================  =================================================

Each Liberty view is written in a session that has only its own corner
loaded, and from constraints without ``set_driving_cell``, so that the fast
view carries fast clock-to-output figures and no arc counts the driver of
the clock port. The SRAM views of the kit are typical only, so every figure
that depends on them, in the Liberty views as elsewhere, is an estimate.
There is no Liberty view for scan shift.

Each SDC view holds ``scan_en`` at its mode's value, 0 in functional mode
and 1 in scan shift, as sign-off timed the block. The Liberty views are
modelled in functional mode with ``scan_en`` at 0, so ``scan_en`` carries no
arc in them, while the scan inputs keep their setup and hold arcs. The port
budgets count from the register nearest the mean clock arrival, which
differs between corners, so each corner has its own SDC view: time SS with
the ``_SS`` file and FF with the ``_FF`` file. With ``scan_en`` at 1 the
kit's ICG views pass no rising edge in OpenSTA, because the falling arc from
``CLK`` to ``GCLK`` carries the condition ``(ENA) + (!ENA * SE)``, and every
register behind a clock gate is then left untimed. Time scan shift with
copies of the kit's sequential views from which that condition is removed,
as sign-off and ``flow/shift_liberty.tcl`` do.

``make view-timing`` reads the routed netlist and SPEF with each SDC view at
its corner and compares the worst setup and hold slack of each mode and
corner with the grade's sign-off run (run record *Hand-off views readback*).

Placement and routing
---------------------

The macro is 218.700 x 145.800 um. All three streams are on the north edge
on M5, in the neighbour's frozen order from the west: ``wgt_*``, ``raw_*``
and ``hdr_*``. Inside each interface the pins run west to east as ``tdata``
bit 0 upward, then ``tlast``, ``tuser``, ``tvalid`` and ``tready``. The
register port, both clocks, both resets and the scan pins are on the west
edge on M4, with ``clk`` at mid-height. The Ports table of
:doc:`interface` gives the edge and layer of each pin.

The abstract blocks M1 to M9 over the whole outline, so the parent routes
no signal across the macro. Keep a halo of 2 um around it for placement,
and leave room on M4 and M5 at the north and west edges for the pins to
escape. Both copies in the ISP must take the same orientation (R0, or MY
for both only if the neighbour's order is mirrored as well), because the
north pin order is frozen and a mirrored copy would reverse it.

Clocks and resets
-----------------

``clk`` (941 ps) and ``cfg_clk`` (4 ns) are asynchronous to each other. You
can drive ``rst_n`` and ``cfg_rst_n`` from any source, because each is
synchronized inside the block. An access made while the core is held in
reset is acknowledged after the core reset ends.

The parent balances its own registers against the mean insertion delay of
the block's flip-flops:

==========  ============  ============  ==========================
Clock       SS            FF            Flip-flops
==========  ============  ============  ==========================
clk         335.2 ps      203.4 ps      13,579
cfg_clk     137.8 ps      79.5 ps       86
==========  ============  ============  ==========================

The figures come from ``make targets`` on the release 1.1 layout, with
extracted parasitics. Release 1.0 had 407.9 ps and 242.7 ps on ``clk``, so
a parent balanced to release 1.0 must move its own tree by 72.7 ps at SS
and 39.3 ps at FF. The Liberty views carry the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin.
For a rising ``clk`` edge these are 193.6 and 371.3 ps at SS and 121.7 and
244.8 ps at FF (the minimum is an SRAM clock pin), and for ``cfg_clk``
112.6 and 124.3 ps at SS. Every setup,
hold and clock-to-output arc is measured from the clock pin of the macro,
with the tree inside it. Skew among the block's registers and the lead of
its clock gates and SRAMs are given in the clocking section of
:doc:`specification`.

Stripes and frame rate
----------------------

Each stripe of the sensor row is a frame to the block, ``W`` quads wide
(``FRAME_WIDTH``) and ``H`` quad rows high. With the input never starved and
the output never blocked, a stripe takes at most (W x H + 2W + 12) slots of
16 ``clk`` cycles, because the block leaves up to 2W + 12 slots between the
last quad of one stripe and the first quad of the next. A 4K frame
(3,840 x 2,160 pixels, H = 1,080) in eight stripes with four pixels of
overlap takes:

============  ====  ============  ==============  ==============
Stripe        W     Row covered   Frame, 941 ps   Frame, 833 ps
============  ====  ============  ==============  ==============
484 pixels    242   3,844 pixels  31.54 ms        27.92 ms
510 pixels    255   4,052 pixels  33.23 ms        29.42 ms
512 pixels    256   4,068 pixels  33.36 ms        29.54 ms
============  ====  ============  ==============  ==============

At 30 frames/s a frame has 33.33 ms, so the base grade needs stripes of at
most 510 pixels. Stripes of 512 pixels meet 4K30 only in grade 1200.

Port timing
-----------

Every port except ``hdr_tready`` and the unread ``reg_wdata[31:12]`` is
registered at the pin. The budgets below are the time that the outside logic
uses, counted from the mean clock arrival at the block's registers, with a
BUFx2_ASAP7_75t_L driver and a 6 fF load.

=================  =========  ===========================================
Interface          Clock      Input and output budget
=================  =========  ===========================================
wgt_*              clk        470 ps
raw_*              clk        380 ps
hdr_*              clk        420 ps
reg_*              cfg_clk    1.8 ns
scan_*             both       50% of the shift period
=================  =========  ===========================================

``hdr_tready`` drives the load enable of the HDR output register directly,
so its 420 ps budget includes the path to that register's enable. The
handshake outputs pass one AND gate with their domain's reset register
after the output register, so a single clock-to-output figure in the
Liberty view is the latest change. The earliest change can come up to
248 ps sooner at SS (the ``reg_*`` outputs, run record *Hand-off views
readback*),
so a parent's hold check at those outputs must not take the Liberty figure
as the earliest. The Liberty views also carry no on-chip variation, so a
parent that times against them must add its own.

Power
-----

The supply pins are ten VDD and ten VSS straps on M9, each 1.6 um wide and
running the full core height (y = 2.151 to 143.649 um), at a pitch of
21.6 um for each net. VDD straps start at x = 6.56 um and VSS straps at
x = 3.36 um. Connect the parent's grid to them on M9 at the same pitch, or
from the pad layer above through V9. Inside the block M9 meets M8 straps at
the same pitch, M8 meets M7 straps every 5.4 um, and these reach the M1 and
M2 rails through M6 and M5.

On the sustained workload at SS the block draws 53.8 mW (53.9 mW in release
1.0), of which 34.7 mW is the SRAMs' (their Liberty power plus the
specification's 1.5 mW for each 256x64 and 3 mW for each 64x256 macro), so
the total is an estimate. The static IR drop inside the block is 0.87% on
VDD and 0.82% on VSS, fed at its M9 pins. The drop of the chip's own grid adds to that of the macro, so
the chip's budget must leave room for both.

Speed grade 1200
----------------

The 1200 MHz grade, ``ajloun_hdr_1200``, is the same macro with ``clk`` at
833 ps (the grade table is in :doc:`specification`). It has the same cell
name, outline, pins and supply pins, so a parent can place either grade in
the same spot with the same abstract. To use it, a parent changes:

* the period of ``clk`` to 833 ps, and the bound on the crossings of its own
  logic into the block, if it sets one, to 833 ps;
* the stream budgets: 336 ps for ``raw_*``, 372 ps for ``hdr_*`` and 416 ps
  for ``wgt_*``, counted as above; the register port and scan keep theirs;
* the timing views, to ``views/1200/ajloun_hdr_SS.lib`` and
  ``ajloun_hdr_FF.lib``, whose clock-tree arcs and pin arcs are the grade's
  own layout's (its tree is balanced differently, see below);
* its power budget: the grade's ceiling is 66 mW on the sustained workload at
  SS, against 53.8 mW for the base grade.

The SRAMs' power in either grade is the specification's fixed figure (1.5 mW
for each 256x64 and 3 mW for each 64x256 macro, at either clock) with their
typical-only Liberty power, so the SRAM share of the power is an estimate in
both grades. Switching power scales with the clock; leakage does not, and the
fixed SRAM figure does not.

The grade's tree delays 42 gated branches on purpose (useful skew, run
record *Speed grade 1200*), so its registers' clock arrivals spread wider
than the base grade's: 111.3 ps over all registers at SS against 81.7 ps.
Its mean register insertion of ``clk`` is 341.0 ps at SS and 207.3 ps at FF
(``make targets`` on the grade's layout), against 335.2 and 203.4 ps for the
base grade, so a parent balanced to the base grade moves its tree by 5.8 ps
at SS and 3.9 ps at FF. Registers on port paths are left out of useful skew,
and sign-off holds them within 5% of the period of the mean arrival; on the
present layout one of them, ``u_exposure_merge.active_a[70]``, is 59.0 ps
late at SS, which is open. On the sustained workload at SS the grade draws
58.6 mW, of which 37.3 mW is the SRAMs' estimate.

The grade's layout is not signed off: hold at FF misses on two inner
endpoints, one port register's skew is over its limit, and two register
clock pins see more than 60 ps of slew at TT (README, *Status*). Its views are built from that layout, so a parent can integrate
against them, but they are not a release.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Base grade
     - Grade 1200
   * - Abstract
     - ``views/ajloun_hdr.lef``
     - ``views/1200/ajloun_hdr.lef``, equal in size, pins and supply pins
   * - Timing at SS
     - ``views/ajloun_hdr_SS.lib``
     - ``views/1200/ajloun_hdr_SS.lib``
   * - Timing at FF
     - ``views/ajloun_hdr_FF.lib``
     - ``views/1200/ajloun_hdr_FF.lib``
   * - Build
     - ``make views``
     - ``make GRADE=ajloun_hdr_1200 views``

What was signed off
-------------------

Each release layout passed the ``signoff`` command in the functional and
scan shift modes, at the SS, TT and FF corners, with extracted parasitics
and 5% on-chip variation. DRC ran the kit's deck on 66 of the die's 330
windows, as ``signoff`` draws them. The kit has no LVS deck, so LVS traced
the metal and vias of the GDS to the cells' pins without extracting devices,
and took the SRAMs as black boxes with their LEF pins, because the kit's
SRAMs have no layout. The SRAM timing and power views are typical only, so
paths through the SRAMs and the power figure are estimates. The worst
slack of the paths that start or end at an SRAM, against that of the rest,
is given below (``make targets``, extracted parasitics):

=====================  ==================  ==================
Slack                  Release 1.0         Release 1.1
=====================  ==================  ==================
SRAM paths, setup SS   +216.0 ps           +183.1 ps
SRAM paths, hold SS    +51.1 ps            +16.1 ps
SRAM paths, setup FF   +547.9 ps           +528.7 ps
SRAM paths, hold FF    +4.4 ps             +23.2 ps
other paths, setup SS  +2.0 ps             +26.0 ps
other paths, hold SS   +10.4 ps            +12.7 ps
other paths, setup FF  +245.7 ps           +239.0 ps
other paths, hold FF   +2.0 ps             +10.0 ps
=====================  ==================  ==================

The SRAM setup margin is wide enough to absorb a large error in the views.
The FF hold margin into the SRAMs, 23.2 ps on the weight banks, rests on the
typical view with the SDC's 10% derate. If the SRAMs' real fast-corner hold
exceeds the typical figure by more than that, hold into the weight banks
fails first.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted
at 100 MHz with ``scan_en`` high. Chain 15 starts with the configuration
domain's flops behind a lockup latch. Clock gates pass the clock while
``scan_en`` is high. The four flops of the two reset synchronizers are not in
any chain.
