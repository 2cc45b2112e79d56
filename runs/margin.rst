Timing margin of release 1.1
============================

Release 1.0 was signed off with 2.0 ps of setup at SS and 2.0 ps of hold at
FF, and 4.4 ps of FF hold into the SRAMs. Release 1.1 keeps its RTL
(``faed8b6``), outline, pins, SRAM placement and slice sites, and changes
only the clock stage, the repair margins at global route, and the ECO's
targets and its return of SLVT cells to LVT. The path classes of release 1.0 (run record *Path classes of the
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
detailed route took 15 ps of setup from it, and the ECO aims at 20 ps
(21 ps from trial 5 on).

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
more SLVT cells from the setup repair at global route. Trial 4 was
the first layout of release 1.1 (commit ``9521d3c``).

Leakage recovery (trial 5)
--------------------------

The ECO of trial 4 left more SLVT cells than release 1.0 (3,633 against
3,042 after the setup repair at global route), and leakage rose from 1.70 to
1.90 mW. Trial 5 ran a new ECO on trial 4's routed database
(``5_route.odb``, unchanged):

- each target aimed 1 ps higher (setup 21, hold 11, SRAM hold 26 ps), to
  cover the 0.02 ps by which sign-off read FF hold below the flow;
- after the hold and setup swaps, every SLVT cell whose output pins keep
  60 ps of setup beyond the target is swapped to LVT in one batch, the block
  is timed again, and any cell that then keeps less than 40 ps, or drives a
  pin past 250 ps of slew, goes back. The clock network, traced from the
  ``clk`` and ``cfg_clk`` ports through buffers, inverters and clock gates,
  is left alone. A first version traced no clock network, slowed 2,894 clock
  cells and took FF hold to +3.1 ps; it was stopped.

Its log (``5_3_eco.log``)::

  eco: hold round 1, 735 cells swapped
  eco: 738 cells swapped to a slower flavour for hold
  eco: 2894 clock cells left alone, 2755 SLVT candidates, 119 put back
  eco: 2636 SLVT cells returned to LVT
  timing: SS setup 26.0 ps (tns 0.0), hold 12.7 ps (tns 0.0)
  timing: FF setup 245.6 ps (tns 0.0), hold 10.0 ps (tns 0.0)

A whole ``signoff run --record -j 6`` of trial 5 from the project checkout
(commit ``b6bcbae``, which puts this ECO in the flow) ended SIGNOFF PASS with
29 checks passed and the lock compared:

===========================  ================  ================
Figure (sign-off)            Trial 4           Trial 5
===========================  ================  ================
setup at SS                  +25.82 ps         +25.97 ps
hold at FF                   +9.98 ps          +9.98 ps
power on the workload, SS    53.961 mW         53.756 mW
standard cells, total        19.302 mW         19.098 mW
leakage, cells and SRAMs     1.901 mW          1.784 mW
cells                        75,104            75,104
===========================  ================  ================

The power rows under the total are sums over ``power/instances.tsv`` of
each run. The seven SRAMs draw 21.158 mW there in both, and sign-off adds
the specification's 13.5 mW for them on top. The standard cells' leakage
fell from 0.999 to 0.882 mW and their internal power from 11.559 to
11.477 mW.

Trial 5 is the layout of release 1.1.

Hold at FF
----------

The ECO aimed at 11 ps but ended at 10.0 ps by the flow's timing and
9.98 ps by sign-off's. The worst sign-off path (trial 5, ``func``, FF) is a
scan hop inside the exposure merge::

  0.1898 ^ u_exposure_merge.active_b[280]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.2298 v u_exposure_merge.active_b[280]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  0.2301 v u_exposure_merge.g_pending[44].entry_b_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  ...
  0.1758 ^ branch_delay_buffer9118/Y (BUFx2_ASAP7_75t_L)
  0.2214 ^ u_exposure_merge.g_pending[44].entry_b_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0100   slack (MET)

The launching flop is already at the slowest flavour and drives the scan
input directly, so no data cell is left to swap, and the capture clock
arrives 31.6 ps after the launch clock through a balancing buffer of the
clock stage. Three attempts have met the 10 ps target by the flow's timing
and missed it by 0.02 ps at sign-off: the ECO of trial 4 (target 10 ps),
the chains reordered by clock arrival (which halved the hold cells but
leaves the hop between two windows), and trial 5 (target 11 ps). Lifting
this path needs either a hold cell on the scan input, which means new
routing on the routed block, or a faster flavour for the capture branch's
balancing buffer, which moves the clock of every register below that gate.
Neither was tried.
