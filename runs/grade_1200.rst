Speed grade 1200 MHz
====================

The 1200 MHz grade (level ``ajloun_hdr_1200``) is the same block as the base
grade: the RTL of ``faed8b6``, the same outline, memories and pins, closed
with ``clk`` at 833 ps instead of 941 ps. Uncertainty, derates and corners are
the base grade's. The stream budgets keep their share of the cycle (raw
336 ps, HDR 372 ps, weights 416 ps) and crossings and asynchronous inputs are
bounded to 833 ps. ``constraints/grade.sdc`` holds these figures for both
grades, and ``make GRADE=ajloun_hdr_1200`` builds the grade into
``build/ajloun_hdr_1200``.

This record holds the study of the released layout at 833 ps, each closure
attempt with its run and figures, and where the grade stands against the base.

Study: release 1.2 at 833 ps
----------------------------

Before any grade build, the release 1.2 layout was timed with the grade's
constraints. ``scripts/path_classes.tcl`` read the routed database
(``6_final.odb`` of the flow of ``b6bcbae``) with the SPEF of the release 1.2
sign-off run at SS and FF, with ``GRADE=ajloun_hdr_1200``. The same layout
was also read at two earlier stages with estimated parasitics, the mode that
the script gained for unrouted databases (``PATH_PARASITICS``): ``4_cts.odb``
estimated from placement, and ``5_1_grt.odb`` estimated from a global route
that the script runs again with the flow's layers and adjustment.

==============================  ===================  ===================  ===================
Release 1.2 at 833 ps           routed, extracted    global route,        clock tree,
                                (sign-off SPEF)      estimated            placement estimate
==============================  ===================  ===================  ===================
SS setup, worst                 -82.0 ps             -80.8 ps             -95.7 ps
SS setup, total negative        -19,157.5 ps         -27,649.5 ps         -26,187.6 ps
SS setup, failing endpoints     702                  780                  683
FF hold, worst                  +10.0 ps             -0.2 ps              +0.9 ps
FF hold, failing endpoints      0                    1                    0
==============================  ===================  ===================  ===================

The worst path is the base grade's (+25.97 ps at 941 ps) less the 108 ps of
the shorter period. The global-route estimate reads the worst setup path
within 1.2 ps of the extraction, and the placement estimate 13.7 ps worse, so
attempts are judged at global route and, earlier, at the tree with that
pessimism in mind. Hold at FF holds by 10.0 ps, since hold does not depend on
the period; it will move with every skew or threshold change.

Classes of the worst paths, routed and extracted:

=====================  ==========================  =========================
Class                  SS setup, 750 worst         FF hold, 50 worst
                       endpoints (worst, ps)       endpoints (worst, ps)
=====================  ==========================  =========================
clock-gate enable      13 (-3.5)                   0
into or out of SRAM    0                           0
scan input             0                           45 (+10.0)
port                   0                           0
register to register   737 (-82.0)                 5 (+11.0)
=====================  ==========================  =========================

The worst SRAM paths keep 75.1 ps of setup (into ``u_weight_bank1``) and
23.2 ps of hold at 833 ps. No port path is among the 750 worst: the budgets
shrink with the period. The worst path is unchanged from the base grade:

.. code-block:: text

   worst register to register: u_network_sequencer.step_q[23]$_DFF_P_/QN to u_requantizer.g_pipe[1].low_sum_q[9]$_DFF_P_/D,
     slack -82.0 ps, launch clock 347.7 ps, capture clock 295.6 ps, data 810.6 ps
   capture minus launch clock over 750 clocked paths: mean -49.0 ps, -147.2 to -19.4 ps

Where the capture-early skew comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each of the 750 paths the script followed the clock of the launch and of
the capture register back to the port, found the last cell that both share,
and split each side's delay at its clock gate. The figures are mean clock
arrivals at SS (early and late averaged). Grouped by the pair of gates, with
the worst setup slack into the launch registers and out of the capture
registers, which is the room for useful skew:

=====  ====================  =================================  ===========  ===========  =========  =========
Paths  Launch                Capture                            Shared from  Mean skew    Room into  Room out
                                                                             (ps)         launch     of capture
=====  ====================  =================================  ===========  ===========  =========  =========
302    free-running          ``u_requantizer`` pipe tree gates  root buffer  -1.3 to      +121.9     +400.6 to
                                                                             -5.6         to +655    +455.8
138    ``u_requantizer``     ``u_requantizer`` product gates    level 1-3    -18.9 to     -45.7 to   -16.2 to
       input gates                                                           +6.8         -10.9      +46.7
57     ``u_lane_array``      lane accumulator gates             level 0-1    -20.3 to     +448.9     +246.1
       pipeline gates                                                        +5.2         to +552.5  to +345.0
44     free-running          ``u_row_sequencer`` column gate    root buffer  +25.7        +255.1     +192.2
25     free-running          lane pipeline gates                root buffer  +4.3 to      +50.3      +102.2
                                                                             +9.5
184    other pairs           (kernel apply, exposure merge,     mixed        -20 to +24   -33.9 to   -52.7 to
                             requantizer merge and input)                                 +701       +524
=====  ====================  =================================  ===========  ===========  =========  =========

The mean arrivals of the launch and capture clocks differ by only 1 to 6 ps
on the 302 paths of the largest group, yet the paths' own figures put the
capture clock 49 ps before the launch. The difference is on-chip variation:
the launch clock is timed late (derate 1.05) and the capture clock early
(0.95), and each arrival is the late or the early one rather than their mean.
This acts on the unshared part of the two clock paths, and on these paths that
is nearly the whole tree, because the tree builder grows the free-running
registers (below ``clkbuf_regs_0_clk``) and the clock gates as two trees that
meet only at ``clk_root_buffer``. From there the free-running launch clock
runs 277 ps; the capture clock 170 ps to the pipe's ``u_tree_gate``, 19 to
25 ps through it and 77 to 89 ps below it. The derate alone takes 5% of about
275 ps on each side, 28 ps; the shared part adds about 7 ps, which common-path
pessimism removal gives back in the slack.

So the skew that costs the worst paths is not an imbalance that balancing can
remove: the branches stay apart because they hang on different trees. Two
things shorten it at its cause: moving the capture clock of a group later
where the paths after it have room (the 302 paths end on registers whose own
paths keep 400 ps or more), and shortening the unshared insertion. The
second group (138 paths, input to product stage of each requantizer pipe)
has no room either side: it is a chain of stages that are all short of time,
and only a faster data path helps there.

The data path itself does not fit either. The worst path carries 810.6 ps of
data against a zero-skew limit of 781 ps at 833 ps (the period less the setup
uncertainty, the capture register's setup time and the derate on the shared
clock), so even with the skew removed it needs about 30 ps from faster cells.

Plan drawn from the study
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Build the grade with the base flow unchanged at 833 ps, as the reference
   for every later change (timing-driven placement and repair now see the
   shorter period).
2. Useful skew on the gated branches whose registers end failing paths and
   start paths with room, first the four requantizer tree gates, at the clock
   stage before the chains are reordered, with hold repaired at the tree and
   at global route.
3. SLVT and sizing on the remaining critical paths, within the 35% share.

Synthesis keeps the 650 ps mapping: the grade's ``1_synth.v`` is byte for
byte the base grade's, since synthesis reads neither the period nor the
grade.

The base grade after the change
-------------------------------

Adding the grade changed files that the base grade's build reads: the
constraints now take their figures from ``constraints/grade.sdc``, and
``flow/setup.tcl``, the makefiles and the path of the build follow
``GRADE``. A fresh clone of commit ``aab82eb`` (``build/`` linked to an empty
folder under ``/var/cache``) rebuilt the base grade with ``make GRADE=ajloun_hdr
gds`` in 1 h 52 min (peak 30.9 GB). Its placement database equals the
release 1.2 build's byte for byte, and its final DEF from the ``DESIGN`` line
on and its netlist have release 1.2's SHA-256 sums (runs/release.rst):

.. code-block:: text

   60f997880d816fa586dc9da0a94c241aef0cddf925965358e58bb46e870464be  6_final.def (from DESIGN on)
   4c70c7cba10a065f4b953e72115470ee64c535b828e3be2c584c49c2520a223d  6_final.v

Later commits changed the clock stage, the ECO and ``flow/setup.tcl`` again,
each behind a setting that is off for the base grade (useful skew) or that
gives the base grade's former figure (the tree's flavour, and the ECO's late
port-register threshold of 40 ps at 941 ps), and moved the port-register
search of the ECO into ``flow/ports.tcl`` unchanged. A second fresh clone, of
commit ``040db1a``, which holds all of these, rebuilt the base grade through
global route; its ``5_1_grt.odb`` equals the first clone's byte for byte.
Detailed routing reads only that database and files that did not change, so
the first clone's routed database was copied in and the clone ran the ECO and
the final stage (``make -o build/ajloun_hdr/5_route.odb GRADE=ajloun_hdr
gds``). The ECO ended at +26.0 ps of setup at SS and +10.0 ps of hold at FF,
as in release 1.2, and the final DEF from the ``DESIGN`` line on and the
netlist again have the sums above. The route stage's setup floor came after
``040db1a``; for the base grade it is 0, which is the former rule, and it was
not run again.

Checks of the grade before layout
---------------------------------

The early sign-off run of each configuration on a placed database read its
own bound: ``max_delays_ns=0.941`` for ``signoff/ajloun_hdr.toml`` and
``0.833`` for ``signoff/ajloun_hdr_1200.toml`` (lock, placement, exceptions,
constrained and sdc passed in both), and the constraints as read differ only
in the period, the stream budgets, the scan budgets at half the period and
the bound.

CI builds the grade's synthesis and floorplan and checks that floorplan
with ``make check-floorplan-stage`` against the base grade's floorplan
(``CHECK_STAGE=floorplan``, ``FLOORPLAN_REFERENCE``): the outline, the core,
each memory's origin and orientation and every pin's layer and box must be
equal, and every flop outside the reset synchronizers must already be a scan
flop. On the grade's floorplan it passed 29 checks, with the keep-out and the
chains not judged before placement (346 items equal). On a copy of that
floorplan with ``u_raw_rows0.u_macro`` moved by 0.432 um it failed, exit 1,
while the channel checks still passed:

.. code-block:: text

   check: reference FAIL (346 items of outline, memories and pins against 2_floorplan.odb, 2 differ, first: macro u_raw_rows0.u_macro fakeram_256x64 51408 2160 R0)
   28 passed, 1 failed, 2 not judged

``scripts/compare_lef.py`` compares a grade's abstract with the base
grade's released one: size, origin and class, and each pin's direction, use
and port shapes (obstructions follow each grade's routing and are left out).
On the release 1.2 abstract against its own build it passed (319 pins, 2
supply pins, 337 shapes). On a copy with the ``clk`` pin moved by one track
it failed, exit 1:

.. code-block:: text

   lef_match: pin clk shapes [('M4', (0, 72816, 400, 72840))] against [('M4', (0, 72864, 400, 72888))]
   CHECK lef_match FAIL: 1 differences between views/ajloun_hdr.lef and /tmp/moved_clk.lef; macro ajloun_hdr, size 218.7 BY 145.8, 319 pins (2 supply) with 337 shapes

Attempts
--------

Every attempt starts from the grade's own placement: ``make
GRADE=ajloun_hdr_1200 place`` with the flow of ``c055b2b``, whose
timing-driven placement and repair saw 833 ps (worst setup -121.9 ps, total
-503.6 ns, 57% utilization, estimated from placement). Synthesis and the
floorplan are the base grade's, byte for byte. Each attempt ran the clock
stage (``flow/clock.tcl``) and the global-route stage (``flow/route.tcl``) of
its flow, at four threads, in a copy of its own; figures are the stages' own
``clock:`` and ``route_global_repaired:`` lines (placement and global-route
estimates) and cell counts read from each database. Global routing had no
overflow in any attempt.

Attempt 1: the base flow at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of ``c055b2b`` unchanged, so that repair alone answers the shorter
period: sizing and threshold swaps at the tree with a 10 ps margin, at global
route with a 30 ps margin.

Attempt 2: useful skew on the gated branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cause that the study found first: capture clocks that run on a tree of
their own while the paths after them have room. After the branches are
balanced, and before the SRAMs are hung and the chains reordered, the clock
stage delays a gated branch by one ``BUFx2`` ahead of its gate a round while
the worst setup slack into its registers is under 20 ps, the worst slack out
of them exceeds it by more than 40 ps, and the last buffer gained at least
3 ps (``useful_skew`` in ``flow/setup.tcl``, for this grade only). In six
rounds it delayed 42 branches by one to four buffers, among them the four
requantizer tree gates (three buffers each), the three product gates, 15 lane
accumulator gates, and the kernel-apply choice, select and estimate gates.
Before repair, the total negative slack at the tree fell from -7,473 ps to
-1,086 ps at the same worst path (-58.2 ps, a path through a hold cell that
both attempts share).

==============================  ========================================  =========================================
At the tree, then global route  Attempt 1                                 Attempt 2
==============================  ========================================  =========================================
SS setup before tree repair     -58.2 ps (tns -7,473)                     -58.2 ps (tns -1,086)
SS setup after tree repair      -12.9 ps                                  -11.4 ps
FF hold after tree repair       -3.7 ps                                   -4.9 ps
clk at SS, registers            324 to 424 ps, mean 354.7                 323 to 436 ps, mean 361.0
SS setup, global route          +29.0 ps                                  +21.0 ps
FF hold, global route           +9.0 ps                                   +9.0 ps
Worst path, global route        requantizer pipe 3, value to product sum  wgt_tdata[1] to u_weight_loader.data_q[1]
Cells (without taps)            76,408                                    76,774
SLVT, share of cells            5,659, 7.4%                               3,931, 5.1%
Hold cells (HB)                 4,515                                     4,808
Power, SS, activity 0.1         122 mW                                    119 mW
==============================  ========================================  =========================================

Both attempts pass the gate for detailed routing: no overflow and setup at
global route above zero, within the 30 ps margin that the stage repairs to.
The power line is ``report_power`` at SS with every input at an activity of
0.1 on the global-route database, so it compares the two and is not the
workload's figure. Useful skew took 1,728 SLVT cells and 3 mW of it, and cost
8 ps at global route on a port path: delaying 42 branches moved the mean
register clock, from which the port budgets count, 6.3 ps later, while
``u_weight_loader.data_q`` kept its clock.

Attempt 3: useful skew on an SLVT clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second cause that the study found: the derate acts on the whole unshared
insertion, so a shorter tree takes less of it from every path. Attempt 3 is
attempt 2 with the tree's ``BUFx12`` in SLVT (``clock_flavor`` in
``flow/setup.tcl``). The mean register insertion of ``clk`` at SS fell from
361.0 ps to 318.9 ps after the tree, and the worst setup before tree repair
from -58.2 ps to -36.4 ps (total -903 ps), with useful skew on 35 branches.
Global route then ended worse:

=============================  ====================
Attempt 3                      Figure
=============================  ====================
SS setup after tree repair     -21.3 ps
FF hold after tree repair      -4.1 ps
SS setup, global route         +0.6 ps
FF hold, global route          +7.6 ps
Cells (without taps)           76,181
SLVT, share of cells           5,590, 7.3%
Hold cells (HB)                4,314
=============================  ====================

Its worst path at global route, like the one that limits the tree stage of
attempts 1 and 2, runs through hold cells that repair put on a scan hop:

.. code-block:: text

   u_exposure_merge.g_pending[7].entry_a_q[1]$_DFF_P_/QN
     hold15097/Y (HB4xp67_ASAP7_75t_R)  111.8 ps
     hold12107/Y (HB4xp67_ASAP7_75t_R)  176.6 ps, fanout 2
     ... to u_exposure_merge.read_data_q[1]$_DFF_P_/D, slack +0.6 ps

The second hold cell drives both the next scan input and the functional
logic, so the functional path carries 288 ps of hold delay. Hold misses
before tree repair were about the same as in attempt 2 (total -34.7 ns at FF
against -34.8 ns). Once global route met both setup and hold in its first
round, the stage stopped, as it is written to, short of its 30 ps setup
margin. The SLVT tree was therefore not kept. Hold cells that serve a
functional load as well as a scan input are a cost in every attempt; the
flow does not yet keep them off functional loads.

Choice
~~~~~~

Attempt 2 is the grade's flow: useful skew on the gated branches, the LVT
tree, and the base grade's repair. It passes the gate at global route with
+21.0 ps of setup and +9.0 ps of hold, and needs 1,728 fewer SLVT cells and
about 2.5% less power than attempt 1, which ends at +29.0 ps.

Two guards were added before the grade was built in the checkout. Useful
skew now leaves out any branch that clocks a register on a port path (16
branches), because the port budgets count from the mean register clock and
sign-off holds those registers within 5% of the period of it; none of the 42
branches that attempt 2 delayed was among them, and the checkout's tree
delayed the same 42. Its tree database still differs from attempt 2's in a
few bytes, and at global route its first repair round ended at +2.7 ps of
setup and +8.9 ps of hold. The stage stops once both are at least 0, so it
stopped there, short of the 30 ps that repair aims at: the same rule had let
attempt 2, whose first round ended at -1.3 ps, take a second round. The
route stage now repairs the grade again until setup reaches 15 ps (the base
grade keeps 0).

The grade's build in the checkout (``make GRADE=ajloun_hdr_1200``, flow of
``712ebd8``), from the same placement:

==============================  ====================
Checkout build                  Figure
==============================  ====================
SS setup after tree repair      -11.4 ps
FF hold after tree repair       -4.9 ps
Global route, round 1           +2.7 ps setup, +8.9 ps hold
Global route, round 2           +21.0 ps setup, +9.0 ps hold
Worst path, global route        ``wgt_tdata[1]`` to ``u_weight_loader``
                                ``data_q[1]``
Overflow                        none
Cells (without taps)            76,672
SLVT, share of cells            3,921, 5.1%
Hold cells (HB)                 4,708
==============================  ====================

Detailed routing started from this database, after the base grade's
detailed route on the machine had ended.

Routed grade
------------

``make GRADE=ajloun_hdr_1200 gds`` then routed in detail (12 threads, 1 h
14 min, peak 31.2 GB, 0 markers), ran the ECO and the final stage: 1 h 34 min
from global route to GDS, with a peak of 32.0 GB for the whole make. The
ECO's own timing, on the flow's extraction:

=================================  ====================  ====================
ECO, flow's extraction             Before                After
=================================  ====================  ====================
SS setup                           +11.2 ps              +22.0 ps
SS hold                            -6.5 ps               +8.2 ps
FF hold                            -43.4 ps (tns -81.4)  -31.0 ps (tns -50.8)
=================================  ====================  ====================

The ECO swapped 816 cells to a slower flavour for hold, 2 to a faster one
for setup, 8 drivers for slew (worst pin 308.7 ps, over the 288 ps that the
project aims at) and the seven SRAM clock buffers, and returned 2,075 SLVT
cells to LVT. It found one port register 58.8 ps after the mean register
clock at SS, whose gate and buffers were already at the fastest flavour.

Hold at FF still fails on two endpoints, both fed by one flop:

.. code-block:: text

   worst register to register: u_exposure_merge.g_pending[46].entry_a_q[6]$_DFF_P_/QN to u_exposure_merge.active_a[374]$_DFF_P_/D,
     slack -31.0 ps, launch clock 174.3 ps, capture clock 282.4 ps, data 82.5 ps
   worst scan input: u_exposure_merge.g_pending[46].entry_a_q[6]$_DFF_P_/QN to u_exposure_merge.active_a[345]$_DFF_P_/SI,
     slack -19.8 ps, launch clock 174.3 ps, capture clock 261.4 ps, data 69.3 ps

The capture clock arrives 87 to 108 ps after the launch clock at FF. The
capturing registers hang below ``u_exposure_merge.u_active_gate_a`` and four
levels of ``BUFx12`` (the gate and its buffers already SLVT), the launching
flop below ``g_pending[46].u_gate_a`` and two levels. Useful skew did not
delay either branch. The cells of the path are already at their slowest
flavour, so the ECO,
which only swaps flavours and routes nothing, cannot mend it. A hold cell
ahead of each of the two pins, with the two nets routed again, is the
repair; it was not made in this run. The figures above are the flow's; the
sign-off run's are below.

Sign-off of the grade
---------------------

``signoff run signoff/ajloun_hdr_1200.toml --record`` on this layout, in the
checkout at commit ``908eada`` (layout by the flow of ``712ebd8``), with
``views/1200/`` from ``make GRADE=ajloun_hdr_1200 release-views``, committed
after the run in ``7ebdb3e``, took 20.5 min at ``-j 10`` (peak
10.9 GB) and ended SIGNOFF FAIL with 27 checks passed and two failed, in
both modes at SS, TT and FF:

- ``slack``: hold at FF -30.985 ps in ``func`` and in ``shift``, 2 of 28,122
  endpoints, 50.8 ps in all; the two endpoints above. Setup at SS +22.046 ps.
- ``clocks``: port-register skew of ``clk`` 58.764 ps at SS (56.1 ps at TT,
  55.8 ps at FF) against 41.65 ps, on ``u_exposure_merge.active_a[70]``, one
  of 234 port registers, on the same late branch below
  ``u_active_gate_a``. Why that branch ends later than the mean by more in
  this grade than in the base was not traced.

Both stand as rows of ``ajloun_hdr_1200`` in ``signoff/pending``; the base
grade has none. With those rows, ``signoff run --only lock,slack,clocks``
(own output folder) printed the two checks as open:

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 186 s
   OPEN  clocks       13 of 16 items passed, 460 s
   SIGNOFF PARTIAL ajloun_hdr_1200 (not signed off): 1 passed; open: slack, clocks; not run: ...

That run read an earlier wording of the rows, which put the late branch
down to useful skew; the branch below ``u_active_gate_a`` was not delayed,
and the rows were corrected after it. The grade is therefore
not signed off, and its views in ``views/1200/`` are built from this layout
and marked as such in the README. Every other check passed, among them
``rebuilt`` (the grade's views), ``lvs``, ``drc`` (sampled windows, as
``signoff`` draws them), ``equiv``, ``gatesim``, ``crossings``, ``ir``,
``electrical`` and the goals. The record wrote 15 figures of the grade to
``runs/signoff.csv``.

====================================  =======================  ======================
Figure                                Base grade, release 1.2  Grade 1200, this run
====================================  =======================  ======================
Throughput (bench, workload)          265.7 Mpixel/s           300.1 Mpixel/s
Setup at SS                           +25.97 ps                +22.05 ps
Hold at FF                            +9.98 ps                 -30.99 ps, 2 endpoints
Power on the workload at SS           53.756 mW                58.633 mW (limit 66)
Cells (``make targets``)              75,104                   76,672
SLVT share                            1.3%                     2.4% (1,851 cells)
Hold cells (HB)                       4,069                    4,708
Mean ``clk`` insertion, SS / FF       335.2 / 203.4 ps         340.0 / 206.3 ps
``clk`` skew, all registers, SS / FF  81.7 / 68.4 ps           110.6 / 89.4 ps
Port-register skew, SS                22.66 ps (limit 47.05)   58.76 ps (limit 41.65)
Clock-pin slew at TT                  51.6 ps                  50.7 ps
Static IR drop, VDD / VSS             0.87% / 0.82%            0.93% / 0.94%
Wire length                           581 mm                   585 mm
====================================  =======================  ======================

The power figure is the sign-off run's, on the workload at SS, with the SRAMs
at the specification's fixed figure and their typical views (37.3 mW of
the 58.6 mW), so it is an estimate; it lies 0.1 mW under the 58.7 mW that
scaling only the switching power predicted. The cell, SLVT, hold-cell,
insertion and skew figures come from ``make GRADE=ajloun_hdr_1200 checks``
on the same layout, which passed (four-state reset, scan shift through all
16 chains, targets, the chains on the tree database and ``lef-match``).

``make GRADE=ajloun_hdr_1200 path-classes`` on the same layout and the
sign-off parasitics: the 50 worst setup paths keep 22.0 to 40.0 ps (45
register to register, 3 clock-gate enables, 2 port paths), and their
capture clock still comes 34.8 ps before the launch on average; the 50 worst
hold paths run from -31.0 to +11.2 ps (33 scan inputs, 17 register to
register). The SRAM paths keep 184.8 ps of setup and 23.9 ps of hold at FF
(an estimate on typical-only views).

Rebuild on a new machine
------------------------

The grade was built again from the same commits' flow on a new machine
(project checkout at ``c66823e``, then the views of ``da23a90``), beside the
base grade, whose final DEF and netlist came out with release 1.2's SHA-256
sums. The grade's placement ended at -121.9 ps as before, but its clock
stage did not repeat the first build: the first repair round of global route
ended at -1.3 ps of setup (+2.7 ps in the first build, -1.3 ps in attempt
2), and the second at +21.0 ps and +9.0 ps of hold as before. The first
detailed route was stopped by the kernel's out-of-memory killer while other
runs shared the machine. The second routed in one run (0 markers), and the
ECO ended at SS setup +21.3 ps and FF hold -29.3 ps (tns -48.0 ps), on the
same two endpoints below ``u_active_gate_a``.

``signoff run signoff/ajloun_hdr_1200.toml --record -j 6`` on this layout,
with ``views/1200/`` from ``make GRADE=ajloun_hdr_1200 release-views``
(views of ``da23a90``), ended::

   FAIL  clocks       11 of 16 items passed, 701 s
   OPEN  slack        40 of 42 items passed, 414 s
   SIGNOFF FAIL ajloun_hdr_1200 (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, levels, faults, record

``clocks`` failed on a miss that the first layout did not have: the clock
pins of two registers below ``u_exposure_merge.g_pending[42].entry_clock_a``
see 85.1 ps of slew at TT against 60 ps (50.7 ps on the first layout). The
branch was not traced. It stands in ``signoff/pending`` with the hold rows
and the port-register skew (59.0 ps on ``active_a[70]`` against 41.65 ps).
The record rewrote the grade's rows of ``runs/signoff.csv``:

==============================  ==================  ==================
Figure                          First layout        This layout
==============================  ==================  ==================
Setup at SS                     +22.05 ps           +21.34 ps
Hold at FF                      -30.99 ps           -29.35 ps
Power on the workload at SS     58.633 mW           58.635 mW
Port-register skew, SS          58.76 ps            59.02 ps
Clock-pin slew at TT            50.7 ps             85.1 ps
Cells (``make targets``)        76,672              76,774
SLVT share                      2.4% (1,851)        2.4% (1,809)
Hold cells (HB)                 4,708               4,808
Mean ``clk`` insertion, SS/FF   340.0 / 206.3 ps    341.0 / 207.3 ps
Wire length                     585 mm              585 mm
==============================  ==================  ==================

``make GRADE=ajloun_hdr_1200 checks`` passed on this layout (four-state,
scan shift with chains of 853 and 854 flops, targets with 95.2% of flops
gated, the chains on the tree database with a spread of one, and
``lef-match``). The grade's LEF is unchanged, and its Liberty views changed
with the layout and the ``scan_en`` condition. The layout picture
``runs/layout_1200.png`` is drawn from this layout.

With the updated rows, ``signoff run --only lock,slack,clocks`` (output
folder of its own) ended with both checks open::

   OPEN  slack        40 of 42 items passed, 352 s
   OPEN  clocks       11 of 16 items passed, 687 s

The grade's layout therefore does not rebuild exactly from its commit, and
the cause of the difference at the clock stage was not found. Its figures
and views in the README are those of this rebuild.
