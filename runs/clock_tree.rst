Clock tree
==========

The core tree is built from ``BUFx12_ASAP7_75t_L`` with the clock wires
estimated as M5. Before the tree is built, ``flow/clock.tcl`` moves each of
the 292 clock gates to the centre of the registers that it clocks and takes
the seven SRAM clock pins off ``clk``. After the tree it drives the tree from
a buffer at the ``clk`` pin, hangs each SRAM on the free-running register
tree about 100 ps ahead of the registers at SS, and delays the gated branches
that arrive early. Setup is then repaired with a 10 ps margin and hold with a
3 ps margin, at SS and FF together. A trial tree and three builds decided
these steps. The trial and build 1 ran on the placement of commit
``d0048c8`` in ``build/route-dev``, builds 2 and 3 on the placement made by
the flow at ``a6cd0a1``. Build 4 is the frozen placement (RTL ``faed8b6``).

SRAMs on their nearest leaf
---------------------------

In the trial tree each SRAM took the leaf of the free-running tree nearest
its clock pin. The SRAMs were then clocked 20 to 50 ps after the mean
register, and every SRAM input missed hold at FF before repair::

  u_weight_bank0.u_macro/wd_in[228] (fakeram7_64x256)  371.92  280.76  -91.16 (VIOLATED)

The SRAM's hold is 50 ps (55 ps with the SDC's 10% derate), while a read
takes 218 ps from the clock, so an SRAM clocked early loses nothing on its
outputs. The script now picks, among the free-running tree nets whose driver
lies within 50 um of the pin, the one whose arrival is closest to the mean
register latency less 100 ps.

==============================  ==========  ============
SRAM clock                      misses      total (ps)
==============================  ==========  ============
nearest leaf                    857         -34,779
100 ps ahead of the registers   12          -35
==============================  ==========  ============

Gated branches
--------------

With the tree builder's ``-balance_levels`` the register spread at SS grew
from 115 to 133 ps, and the option was dropped. The spread comes from the
gated branches. Grouped by their gate, registers saw the clock from 390 ps
(``u_kernel_apply`` gates) to 471 ps (``u_requantizer`` feature gates), and
the free-running registers from 414 to 471 ps. Each branch whose mean is more
than 15 ps ahead of the free-running registers now gets a ``BUFx2`` in front
of its gate, one a round, for up to four rounds.

The tree builder also needed two workarounds. It stopped with
``[ERROR CTS-0118] No phyiscal master cell found for dummy cell
CKINVDCx11_ASAP7_75t_SL.`` once both corners were loaded, so the tree is
built with ``-dont_use_dummy_load``. Hold repair stopped with
``[ERROR RSZ-3009] insert_buffer failed on drvr_pin ...entry_bias_q[3]$_DFF_P_/QN``
when the slice registers were marked dont_touch, because that flop drives the
scan input of a slice register. The slice registers are now protected by
barring ``SDFHx2``, ``SDFHx3`` and ``SDFHx4`` after placement instead, so
that no fixed flop can grow into its neighbour.

Hold repair
-----------

A balanced tree alone did not reduce hold repair. Most misses are on scan
inputs (2,805 of 3,711 endpoints at FF before repair in build 2), and with a
10 ps margin repair also took every path with less than 10 ps of slack. The kit's ``HB`` delay
cells, which the platform bars with every ``*xp*`` cell, are now allowed for
hold, and the margin is 3 ps at the tree and at global route.

=====  ====================  ==============  ==============  =========  ============  ===========
Build  Tree                  SS latency      FF latency      Hold       Hold cells    Cells after
                             (spread), ps    (spread), ps    endpoints  inserted      the tree
=====  ====================  ==============  ==============  =========  ============  ===========
1      balance levels        377-508 (130)   216-288 (72)    5,926      5,913         78,246
2      branches delayed      436-499 (63)    255-294 (39)    7,181      10,984        not kept
3      as 2, HB cells, 3 ps  471-524 (52)    274-319 (44)    5,045      4,667         72,955
4      as 3, frozen          388-480 (92)    228-282 (54)    4,180      3,984         72,561
=====  ====================  ==============  ==============  =========  ============  ===========

Figures are at placement parasitics after repair, from the ``clock:`` lines
of each log and the tool's own ``RSZ-0046`` and ``RSZ-0032`` lines. Build 3
ends at 7.8 ps of setup slack at SS and -1.9 ps of hold at FF, which global
route repairs.

Not settled
-----------

Only early branches are delayed. On the frozen placement a few gated
branches arrive late (480 ps against a mean of 417 ps at SS), and the spread
is 92 ps there. Delaying the early branches raised the mean insertion delay
at SS from 437 to 487 ps on the ``a6cd0a1`` placement. The clock gates' enable checks see the largest skew of the block,
because a gate's clock pin is reached about 250 ps before the registers that
drive its enable (``253.8 setup skew`` in build 2), and they were not looked
at separately. The tree builder puts the 292 gates on a tree of their own
(``Clock net "clk" for macros has 290 sinks``), which was not changed.
