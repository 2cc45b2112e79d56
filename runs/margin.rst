Timing margin of release 1.1
============================

Release 1.0 was signed off with 2.0 ps of setup at SS and 2.0 ps of hold at
FF, and 4.4 ps of FF hold into the SRAMs. Release 1.1 keeps its RTL
(``faed8b6``), outline, pins, SRAM placement and slice sites, and changes
only the clock stage, the repair margins at global route and the ECO
targets. The path classes of release 1.0 (run record *Path classes of the
release layout*) set the order of the changes: skew cost every one of the
50 worst setup paths 33 to 71 ps, scan inputs were 35 of the 50 worst hold
paths, and SRAM hold was short only into the SRAMs.

Every trial below started from release 1.0's placement (``3_place.odb``,
unchanged by this release). Figures at the tree and at global route are the
flow's own estimates from the ``clock:`` and ``route:`` lines of each log.
Cell counts leave out taps, fill and the seven SRAMs. Hold cells are the
instances of ``HB?xp67_ASAP7_75t_*``, the rule that ``make targets`` states.

Clock tree
----------

The tree builder puts the 301 clock gates on a tree of their own and then
delays the free-running tree and the early gates to the latest gated
branch. On release 1.0 that took 105 ``BUFx12`` on ``clk``, eight of them
in series ahead of the 623 free-running registers::

  28.2   79.6 ^ delaybuf_97_clk/Y (BUFx12_ASAP7_75t_L)
  ...
  25.3  252.4 ^ delaybuf_104_clk/Y (BUFx12_ASAP7_75t_L)

and the flow's own step then delayed early gated branches to the
free-running registers (mean 428 ps at SS at the tree). The builder's
options did not change this. Each figure is the register mean at SS right
after the tree, at placement parasitics:

=========================================  ==========  ===========  =============
Tree                                       Mean, ps    Spread, ps   Latency buffers
=========================================  ==========  ===========  =============
release 1.0 builder settings               422.8       102.2        105
``-delay_buffer_derate 0``                 422.8       102.2        105
macro clusters of 4 within 30 um           422.2       103.2        89
``-no_insertion_delay``                    390.2       201.0        not counted
builder's latency buffers removed          353.0       177.1        0
=========================================  ==========  ===========  =============

The clock stage now removes the builder's latency buffers on ``clk`` and
balances the branches itself. Registers are grouped by the gate above them,
and the free-running registers form one more group under the register
tree's root. The target is the median register's branch (353.3 ps at SS).
A branch more than 12 ps early gets a ``BUFx2`` in front of its gate (or of
the register tree's root), and a branch more than 12 ps late has its gate
and the buffers below it moved one flavour faster, once a round. Six rounds
took the registers to a mean of 354.2 ps with a spread of 70.0 ps, against
434.5 ps and 97.5 ps for release 1.0 before repair at the tree.

Hanging an SRAM's 25 fF clock pin on a shared tree net then made the
registers below that net up to 40 ps late (spread 111.1 ps). Each SRAM now
gets a ``BUFx12`` of its own beside its pin, fed from a tree buffer within
50 um, and the spread stays at 61.7 ps. The lead was raised from 100 to
150 ps at SS, because release 1.0's SRAM paths had 4.4 ps of hold on the
way in and 116 ps on the way out.

Scan chains
-----------

With the tree alone (trial 1), hold repair still took 3,533 hold cells at
the tree and 4,474 more at global route, and the block ended global route
with 79,037 cells against release 1.0's 75,225. The clock stage now
reorders each chain inside itself after the tree. In each window of 32
consecutive flops of the placed order, the flops are taken from the latest
clock to the earliest, so only the hop from one window to the next can be
clocked late. Head, tail, ``scan_out`` buffer, chain 15's ``cfg_clk`` flops
and lockup latch stay where they were. The chains are traced again on
``4_cts.odb`` by ``make tree-chains``. On trial 2 the reorder reconnected
12,124 scan inputs and halved the hold cells at the tree (1,886).

Global route
------------

Repair at global route now aims at 30 ps of setup, since release 1.0's
detailed route took 15 ps of setup from it, and the ECO ends at 20 ps.

=====  ===============================  ========  ========  =======  ======
Trial  Change                           Setup,    Hold,     Hold     Cells
                                        SS (ps)   FF (ps)   cells
=====  ===============================  ========  ========  =======  ======
1.0    release 1.0 (hold margin 3)      1.9       3.0       4,344    75,225
1      tree, hold margin 12             19.0      12.0      8,007    79,037
2      1 and chains reordered           28.5      11.8      5,161    76,196
3      2 with hold margin 9             27.9      1.5       4,211    75,246
=====  ===============================  ========  ========  =======  ======

On trial 3 the incremental route that follows each repair took FF hold from
9 ps back to -2.3 ps, and the second round ended at 1.5 ps. Legalizing the
new hold cells had moved registers and clock buffers, and their clock nets
were routed again.

The repair rounds now lock every cell that repair did not add or resize
while the new cells are legalized, so that no register or clock buffer
moves. On trial 4 one round sufficed, and the incremental route took FF hold
only from 9 to 8.0 ps.

=====  ===============================  ========  ========  =======  ======
Trial  Change                           Setup,    Hold,     Hold     Cells
                                        SS (ps)   FF (ps)   cells
=====  ===============================  ========  ========  =======  ======
4      3 and unchanged cells locked     30.2      8.0       4,069    75,104
=====  ===============================  ========  ========  =======  ======

Detailed routing and the ECO
----------------------------

Trials 1 and 4 were routed. Detailed routing ran on 12 threads, took
69 min on trial 1 and 67 min on trial 4, at a peak of 30.6 GB, and left no marker.

======================  ================  ================  ================
Figure                  Release 1.0       Trial 1           Trial 4
======================  ================  ================  ================
global route, setup SS  +1.9 ps           +19.0 ps          +30.2 ps
global route, hold FF   +3.0 ps           +12.0 ps          +8.0 ps
routed, setup SS        -12.9 ps          +26.7 ps          +25.8 ps
routed, hold FF         -4.4 ps           +4.3 ps           +1.9 ps
======================  ================  ================  ================

Detailed routing took setup 15 ps down on release 1.0 but raised it by 7.7
and lost 4.4 ps on trials 1 and 4, while hold fell by 7.7 and 6.1 ps.

The ECO now aims at the release targets (run record *Path classes of the
release layout*, design review MR-2). On release 1.0's routed database it
reached +20.1 ps of setup with 87 swaps, but hold stayed at +2.0 ps: the
scan inputs left there are direct ``QN`` to ``SI`` hops whose launching flop
is already at the slowest flavour, so no cell remains to swap.

Two faults of the first ECO showed on trial 1. Its search for failing hold
paths took the 3,000 worst, and thousands of paths lie between 10 and 25 ps,
so the SRAM paths were never reached (16.0 ps of FF hold into
``u_weight_bank0``). The SRAM paths are now searched apart, and each SRAM
clock buffer takes the fastest flavour, which brought them to 23.9 ps. The
weight banks hang on leaf nets of the tree, the only ones within 50 um, and
lead the registers that write them by almost nothing at FF::

  190.3 ^ u_weight_loader.data_q[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  189.9 ^ u_weight_bank0.u_macro/clk (fakeram7_64x256)

The whole sign-off run of trial 4 (``signoff run --record`` from the
project checkout) passed with +25.8 ps of setup and +9.98 ps of hold, 0.02 ps
short of the 10 ps that the flow had read, and with 53.961 mW against
release 1.0's 53.915 mW. Leakage had risen from 1.70 to 1.90 mW with 591
more SLVT cells from the setup repair at global route. Trial 4 is release
1.1.

Not done
--------

Two fixes were written but not run to the end, because a whole run of the
flow takes more than two hours and the release run had to start. The ECO
would aim each target 1 ps higher, to cover the difference between the
flow's and sign-off's hold, and would return SLVT cells to LVT wherever
their paths keep 40 ps of setup beyond the target. Its first version
searched the paths through each cell one at a time, which retimes the block
after every swap, and had not finished after 10 minutes. Neither is in the
flow of release 1.1.

Trial 5 then ran that ECO on trial 4's routed database, with the clock
network traced from the clock ports and left alone (a first version also
slowed 2,894 clock cells and took FF hold to +3.1 ps). It returned 2,636
SLVT cells to LVT and kept setup at +26.0 ps, but FF hold stayed at 10.0 ps
by the flow's timing, because the last scan hops have no cell left to swap.
It was not signed off and is not in the flow.
