First synthesis of the full RTL
===============================

The first synthesis of the whole block, with all 32 lanes, gave 64,230
cells against the 50,000 that the plan estimated, so the planned size is
corrected to about 64,000 synthesized and 66,000 placed cells. Nothing was cut
or added to reach either figure. The locked ceiling of 100,000 cells still
holds with room for the clock tree and the hold buffers.

Run
---

``make synth`` (Yosys with ``read_slang``, flattened, ABC for delay against
941 ps at SS, LVT first with RVT and SLVT allowed), on the RTL of commit
``569d482``, then ``make place`` on the same netlist.

.. code-block:: text

   synth: 21 source files
   synth: 64230 cells, 12612 flops, SLVT 7.1%
   floorplan: cells 8988 um2, macros 6623 um2
   floorplan: die 215.460 x 143.640 um, core 29416 um2, utilization 53.07%

Where the difference lies
-------------------------

Each unit was also synthesized alone, with ``abc -D 941`` against the RVT SS
libraries, while it was written:

==========================  ==========  ==========
Unit                        Plan        Alone
==========================  ==========  ==========
Lane array (32 lanes)       20,000      20,550
Requantizer                 4,000       15,447
Kernel apply                4,500       6,072
Exposure merge              5,500       8,976
Feature and raw windows     6,000       3,442
Weight loader               1,500       1,843
Network sequencer           500         844
==========================  ==========  ==========

The lane array is on plan. The requantizer holds the 34 parameter entries
that are copied from the weight bank at each frame start (1,122 flops), four
requantization pipes (a 22-bit magnitude times an 8-bit multiplier, the
rounding shift and the clamp) and the four eight-input group trees. The plan
counted the parameter registers and the pipes at a quarter of that. The merge
keeps a pending and an active copy of both 64-entry tables, 2,048 flops with
their clock gates, which the plan's figure did not include. The 12,612 flops
of the block are a fifth of its cells, and scan replacement makes each of them
a scan flop.

What follows
------------

The die is sized from this netlist for 53% starting utilization, which gives
215.46 x 143.64 um at 1.5:1. The placed count is 66,018 cells before the
clock tree and hold repair (``make place``, commit ``a6cd0a1``).
