Setup timing of the RTL at placement
====================================

The first placement of the full RTL missed setup by 75.3 ps at SS, with 56
failing endpoints in three groups of paths. Each group was fixed in the RTL,
by a register stage or by moving a select off the long path, and the placed
design now meets setup with 8.1 ps to spare before the clock tree and any
timing repair. Nothing in the constraints or the flow was changed for it.

How it was measured
-------------------

Every figure below comes from ``make place`` in a separate checkout, followed
by OpenSTA on ``3_place.odb`` with ``constraints/func.sdc``, the SS Liberty
views, placement parasitics and ideal clocks. The constraints give the 5%
derates and the 28 ps setup uncertainty. The report holds ``scan_en`` at 0
with ``set_case_analysis``, because the scan-enable tree is not timed in the
functional mode at sign-off. The ``worst slack`` that ``make place`` prints
leaves ``scan_en`` free and is therefore far worse.

Causes and fixes
----------------

The merge of the requantizer was the worst path. The tap flag masked the
high half of the group sum in front of the 4:2 compressor and the 22-bit
adder, and its fanout of about 60 loads took a four-deep buffer tree:

.. code-block:: text

    0.0    0.0 ^ u_requantizer.g_pipe[2].tree_tap_q$_SDFF_PP0_/CLK
   71.2   71.2 ^ u_requantizer.g_pipe[2].tree_tap_q$_SDFF_PP0_/QN
   38.8  109.9 ^ place8190/Y (BUFx2_ASAP7_75t_L)
   50.9  160.9 ^ place8189/Y (BUFx3_ASAP7_75t_L)
   81.1  241.9 ^ place8188/Y (BUFx2_ASAP7_75t_L)
   93.5  335.5 ^ place8187/Y (BUFx2_ASAP7_75t_L)
   ...
         951.4   data arrival time
         -75.3   slack (VIOLATED)

The high half is now loaded with zero for a channel sum, and channel p + 4
waits in a separate register pair, so the merge reads its four rows without a
mask. With the mask gone the path was still -43 ps, since the 4:2 and the
adder together need more than a period, so the merged rows are registered
and the adder has the next cycle to itself.

The shift and clamp of each requantization pipe fed the tap collect and
feature registers, which sit far from the pipes. The shift-select fanout,
the clamp and about 130 ps of wire gave -24 ps. The shifted low byte is now
registered beside its pipe with the sign and an overflow flag, and the clamp
and negation are done after that register, where the path to the collect
registers has over 200 ps to spare.

These two stages add two cycles from reduction to the taps and features.
Layer-2 features then reach the lanes with no cycle to spare, and one more
cycle anywhere in the requantizer gives wrong taps. The taps and the layer-1
features keep several cycles.

Kernel apply formed the average of pixels 1 and 2 of every neighbour in the
cycle after the apply window's edge multiplexers, whose select flags leave
``u_row_sequencer.flags_q`` with 148 ps of clock-to-output on 17.7 fF and then
pass two buffers. Pixels 1 and 2 of the nine neighbours are now registered on
``start`` and added in the next cycle, when the sample select first reads
them. The ports and the latencies of kernel apply are unchanged.

Once these were fixed, the merge-table read came out worst at -51 ps. The
register port's address register sits at the west edge and the 128-entry
table multiplexer in the north-east, and 160 ps of the path was wire. The
register port now copies the table address into a register of its own every
cycle and performs the access one clk cycle later, so the address crosses
the die in a cycle of its own.

Two smaller changes followed. The lane accumulator selects the first product
after the adder instead of clearing the addend, which takes the select out of
the carry chain. The magnitude adder of the requantizer is 31 bits wide,
because the rounded product stays below 2^31, and its top bit was the worst
endpoint of that stage.

Results
-------

==============  =========  ======================================  ========  ========  =======  ======  ==========
Run             Commit     RTL                                     WNS (ps)  TNS (ps)  Failing  Flops   Cell area
                                                                                       ends             (um2)
==============  =========  ======================================  ========  ========  =======  ======  ==========
place_first     a6cd0a1    as committed                            -75.3     -1,185    56       12,611  10,097
place_timing_1  a6cd0a1    zero high half, result register         -43.3     -61       5        12,839  10,133
place_timing_2  a6cd0a1    merge register, lane, kernel average    -51.4     -194      11       13,127  10,248
place_timing_3  a6cd0a1    kernel pair register, table address     +4.9      0         0        13,251  10,280
place_timing_4  0acf4f8    as committed                            +4.6      0         0        13,252  10,285
place_timing_5  faed8b6    31-bit magnitude adder                  +8.1      0         0        13,244  10,263
==============  =========  ======================================  ========  ========  =======  ======  ==========

Runs 1 to 3 changed the RTL of the network units, kernel apply and the
register port in a checkout of ``a6cd0a1``. Run 2 moved the worst path to the
merge-table read, which run 3 fixed. Run 4 is the committed result of those
steps, with the stream units as they were at ``0acf4f8``. The flop counts are
those of synthesis, and the cell area is that of the placed standard cells
without macros and tap cells. The changes add 633 flops and 1.6% of cell area.

The worst endpoints of run 5 by group are:

==========================================  ==========
Endpoints                                   Slack (ps)
==========================================  ==========
``u_kernel_apply.choice_q``                 +8.1
``u_requantizer.g_pipe[*].low_sum_q``       +21.2
``u_requantizer.g_pipe[*].value_q``         +32.4
Lane accumulators                           +41.1
``u_stream_frontend``                       +43.1
``u_row_sequencer``                         +43.3
``u_requantizer.g_pipe[*].magnitude_q``     +45.6
==========================================  ==========

The kernel-apply path starts at ``u_row_sequencer.position_q`` and runs
through the base-exposure arithmetic of the apply window into the choice
register. Its slack moved between +4.9 and +20.9 ps from one placement to the
next. The tree stage of the requantizer starts at the reduce step from the
network sequencer, whose compare drives the row selects of both halves.

Synthesis target
----------------

ABC's own estimate of the worst combinational path is 767 ps, so ``abc -D
941`` and ``abc -D 800`` give the same netlist, and its adders come out near
870 ps once they are placed. With the RTL of run 3 and ``abc -D 650`` in
``flow/synth.tcl``, the placed WNS was +40.2 ps instead of +4.9 ps, for 0.35%
more cell area and an SLVT share of 8.1% instead of 7.3%. The setting was
tried in the separate checkout only and is not part of the flow.

Checks on the changed RTL
-------------------------

The top-level testbench passed all twelve runs at 265.7 Mpixel/s on the RTL
of runs 3 and 5 (``signoff run signoff/ajloun_hdr.toml --only
lock,design,bench``), and the four-state reset run passed on the RTL of run 3.
Each changed unit was also simulated against the model at unit level, with
gaps of 0 to 5 cycles between slots and with extreme weights, and each of
those simulations was seen to fail on a deliberate error in the changed
logic.

Not run
-------

Hold, the FF corner, the clock tree, routing and timing repair were not run
on these placements. The scan-enable paths were not looked at.
