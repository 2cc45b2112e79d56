Routing
=======

Signals are routed on M2 to M7 and the clock tree on M4 to M7. M8 and M9
carry only the power grid. ``flow/route.tcl`` routes globally with a 25%
track reduction on every signal layer, draws the congestion map, repairs
setup and hold at global-route parasitics and routes the moved nets again.
``flow/detail_route.tcl`` then routes on eight threads.

Global route
------------

Every global route so far had no overflow. The congestion map below is from
the current layout (synthesis of ``ee59432``, flow ``47f1b9c``). It is
highest in the channel east of the weight banks, where each bank has 521
signal pins, and above the west half of the south row of row memories.
Neither reaches overflow.

.. image:: route_congestion.png

=================  ======  =======  =======  =======  =======  =======  =======
Placement          M2      M3       M4       M5       M6       M7       Total
=================  ======  =======  =======  =======  =======  =======  =======
``d0048c8``        42.5%   35.8%    29.5%    11.2%    20.3%    2.1%     24.7%
``a6cd0a1``        43.8%   37.1%    29.9%    12.2%    19.4%    3.0%     25.5%
frozen             42.8%   36.3%    29.0%    11.6%    18.0%    2.8%     24.7%
``47f1b9c``        42.9%   36.1%    29.7%    12.5%    16.9%    3.2%     25.2%
=================  ======  =======  =======  =======  =======  =======  =======

Repair at global-route parasitics took the ``a6cd0a1`` route from -34.1 to
-32.3 ps of setup slack at SS (TNS from -2,007 to -130 ps) and inserted 509
hold cells. What was left there are the merge-table read registers, which
the 128:1 byte multiplexer feeds::

  u_exposure_merge.read_data_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1382.31 1414.64  -32.33 (VIOLATED)

On the frozen placement the route started at -9.2 ps and ended at -30.0 ps
(TNS -32.0 ps), because the nets that repair moved were routed again longer.
The one path left is the enable of a merge-table clock gate. It starts at
the core reset register, whose clock arrives 446 ps after the edge at SS,
while the gate's clock pin sees it after 298 ps and the gate needs 80 ps of
setup::

  u_exposure_merge.g_pending[42].u_gate_a.u_icg/ENA (ICGx1_ASAP7_75t_R) 1134.59 1164.64  -30.04 (VIOLATED)

=================  =========  ==========  =========  ==========  ======
Frozen placement   SS setup   SS TNS      FF hold    FF TNS      Cells
=================  =========  ==========  =========  ==========  ======
after the tree     15.1 ps    0           1.9 ps     0           72,561
global route       -9.2 ps    -31.8 ps    -13.0 ps   -156.5 ps   72,561
after repair       -30.0 ps   -32.0 ps    -2.0 ps    -8.5 ps     72,817
=================  =========  ==========  =========  ==========  ======

Current layout
--------------

The current layout comes from the synthesis that keeps every RTL register
(``runs/synth_rtl.rst``) and a flow that repairs ahead of detailed routing
what the ECO could not mend on the second layout. Placement gives each
constant register input a tie cell of its own (378 TIELO, 6 TIEHI). The
clock stage buffers every clock net that gives a register more than 45 ps of
slew at SS in its estimate (8 nets). Global route repairs the input ports'
hold with a 30 ps margin, taken by lowering their minimum input delay in the
flow only, because on the second layout the scan inputs lost up to 25 ps of
hold between global route and sign-off. M7 straps stand at 5.4 um for IR
drop, and M7 carries 3.2% of the signal demand.

=====================  ==========  ==========  =========  =========
``47f1b9c``            SS setup    SS TNS      SS hold    FF hold
=====================  ==========  ==========  =========  =========
after the tree         11.8 ps     0           1.4 ps     -5.3 ps
global route           -33.7 ps    -561.2 ps   -4.2 ps    -13.1 ps
after repair           -2.0 ps     -2.0 ps     10.4 ps    0.3 ps
detailed route         1.8 ps      0           7.9 ps     -4.0 ps
=====================  ==========  ==========  =========  =========

The detailed route ended with no marker after 87 minutes on eight threads
(28.5 GB at its peak): 21,121 markers after iteration 0, then 2,457, 1,687,
23, 3, 2, 2 and 0. It has 562 mm of wire and 790,220 vias, and
``check_antennas`` finds nothing. The routed figures above come from the ECO
stage's extraction; the ECO then mends the FF hold (``eco.rst``).

Release layout
--------------

The release layout (run record *Release runs from a clean checkout*, release 1.0) adds
three changes ahead of detailed routing. The memory grid's top halo is
1.9 um, each ``scan_out`` buffer stands beside its chain's tail, and global
route repairs slew to 10% under the limit and repeats its repair on each new
route until setup and hold hold. On the route of commit ``896d6f9`` the
incremental route after the first repair had moved FF hold from +3.0 to
-22.3 ps, on scan paths between two leaves of one gated tree in
``u_exposure_merge`` that hang 100 um apart on one clock net. A second round
took it back to +3.0 ps.

======================  ==========  ==========  ==========  =========
Release                 SS setup    SS TNS      SS hold     FF hold
======================  ==========  ==========  ==========  =========
global route            -33.6 ps    -582.1 ps   -4.5 ps     -13.2 ps
repair, round 1         1.9 ps      0           not read    -2.0 ps
repair, round 2         1.9 ps      0           13.1 ps     3.0 ps
detailed route          -12.9 ps    -20.9 ps    5.6 ps      -4.4 ps
ECO                     2.0 ps      0           10.4 ps     2.0 ps
======================  ==========  ==========  ==========  =========

Global route has no overflow and uses 25.19% of the tracks. The detailed
route ended with no marker after 89 minutes on eight threads (28.9 GB at
its peak): 21,104 markers after iteration 0, then 2,645, 1,731, 48, 2, 2
and 0. It has 562 mm of wire and 792,402 vias. The detailed-route and ECO
figures come from the ECO stage's extractions.

Detailed route of the frozen placement
--------------------------------------

On the frozen placement the router ended iteration 0 with 20,811 markers
after 23 minutes, most of them on M2, and iteration 1 with 2,575 after
another 32 minutes (27.7 GB at its peak)::

  [INFO DRT-0199]   Number of violations = 20811.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  eolKeepOut           0      0   5583      0    696      0    799      0     96
  Short                0      2   2225     58    513     13    654     30     90
  [INFO DRT-0199]   Number of violations = 2575.

Iterations 2 to 5 took it to 1,813, 37, 9 and 9 markers, and the last marker
stayed through the remaining iterations, about 100 minutes after the start.
The route has 549 mm of wire and 770,254 vias, and ``check_antennas`` finds
nothing. The marker left is at the abutment of the two weight banks, where the
wire to ``u_weight_bank0`` read data bit 0 on M4 is too close to
``u_weight_bank1``::

  violation type: Metal Spacing
  	srcs: net:bank0_read_data\[0\] inst:u_weight_bank1.u_macro
  	bbox = (35.3740, 72.7200) - (35.4100, 72.7680) on Layer M4

The banks abut in the floorplan, which leaves the lowest pin of the upper
bank no room for its access wire. A gap of whole M4 tracks between the banks
would remove it, and this needs a new floorplan.

The flow then reported 84.3 ps of setup slack at SS and hold misses of
48.8 ps at SS and 33.1 ps at FF (TNS -1,276 and -5,825 ps), mostly on scan
inputs. That extraction counted no wire (``eco.rst``), and sign-off read
-15.9 ps of setup on the same layout::

  u_register_port.irq_q$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  202.17  169.04  -33.13 (VIOLATED)

The first detailed route, on the placement of ``d0048c8``, ended iteration 0
with 22,080 markers after 22 minutes (2 h 50 min of processor time, 25 GB)::

  [INFO DRT-0199]   Number of violations = 22080.

Halfway through iteration 1 it stood at 16,846 markers. It was stopped there
to free the cores for the frozen placement, so no marker types were read.
The router now writes its markers after every iteration.

Hand-off
--------

The timing ECO did not run through (``eco.rst``), so fill, the final
database, the GDS and the views were made from the routed database as it is.
``make targets`` on ``6_final.odb`` passes: 72,819 cells, SLVT 4.2%, 95.2% of
the flops behind 301 clock gates, and all 4,832 slice registers at their
sites (worst offset 0.000 um). Its clock figures, measured there on the final
database, are an insertion of 382 to 525 ps (mean 467 ps) and 143 ps of skew
for ``clk``, and 147 to 157 ps for ``cfg_clk``. A full ``signoff run`` was
started on this database. Its netlist checks (rtl, structure, crossings,
equiv) could not read the routed netlist, because the buffer at the ``clk``
pin and its net were both named ``clk_root8415``::

  ERROR: Cannot add cell `\clk_root8415' because a signal with the same name was already created

``flow/clock.tcl`` now gives the buffers and their nets different base names,
which takes effect when the clock stage next runs. The rest of that sign-off
run had not finished when this record was written.
