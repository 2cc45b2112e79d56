Project checks
==============

Three short scripts cover what the ``signoff`` command does not measure. Each
prints its progress and figures as it runs, ends on one line
``CHECK <name> PASS`` or ``CHECK <name> FAIL: <reason>``, and exits non-zero
on a failure, a missing tool, file or report line, a crash or a time-out.
Figures are printed as ``FIGURE <name> <value>`` lines. You run them with
``make four-state``, ``make scan-shift`` and ``make targets``, or all three
with ``make checks``.

=============  ===========================================  ====================================================
Check          Reads                                        Passes when
=============  ===========================================  ====================================================
four_state     RTL listed in ``design.json``,               ``raw_tready``, ``wgt_tready``, ``hdr_tvalid``,
               ``rtl/models``, the kit's RVT cell models,   ``hdr_tlast``, ``hdr_tuser``, ``reg_ack``, ``reg_err``
               ``tests/four_state_tb.sv``                   and ``reg_irq`` are known at every edge from the
                                                            third edge after each reset falls, through both
                                                            resets together and each alone. ``reg_rdata`` must
                                                            be known with ``reg_ack`` and during the
                                                            configuration reset, ``hdr_tdata`` with
                                                            ``hdr_tvalid``.
scan_shift     netlist written from the latest of           Each chain reproduces a 96-bit random burst from
               ``6_final``, ``5_route``, ``4_cts`` and      ``scan_in[i]`` at ``scan_out[i]`` with a polarity
               ``3_place.odb`` (or ``SCAN_DB``),            equal to the parity of its length, and the 16
               ``tests/scan_shift_tb.sv``                   lengths add up to the netlist's scan flops.
targets        latest database, ``3_1_slices.odb``,         Cells within the ceiling of 100,000 (50,000
               ``6_final.odb``, ``4_cts.odb``               planned), SLVT at most 35% of cells, every slice
                                                            register within one row (0.270 um in x and in y)
                                                            of its place in ``3_1_slices.odb``. Clock gating
                                                            share, insertion delay and skew are reported.
=============  ===========================================  ====================================================

The four-state bench drives every data, ``tuser`` and ``tlast`` input to X
while its valid or request is low. After the resets it reads ``VERSION``,
``STATUS`` and an unlisted address, enables every interrupt and offers one
stray quad, so that ``RAW_DISCARD`` sets ``reg_irq``. It then resets each
domain alone. Both resets fall 300 ps after time zero, because a reset that
is low from time zero has no falling edge and the reset synchronizers then
clear one edge late.

The scan bench shifts both clocks in phase at 100 MHz with ``scan_en`` at 1.
The kit ships RVT models only, so the script makes run-time LVT and SLVT copies
under ``build/checks/scan_shift/cells``. In those copies every flop and latch
output has 20 ps of delay, because with zero delays a clock behind buffers and
clock gates reaches a flop after the data it should capture. The burst is
framed by zeros, which leaves the chains static between its bits and keeps a
run of the full netlist under a minute.

Floorplan utilization, die aspect and the traced chain structure are checked
by ``scripts/check_floorplan.tcl`` and are not repeated here.

Results on the current build
----------------------------

The physical figures below come from a placement of the full RTL made with
the flow at commit ``d0048c8``, read in place. The placement in
``build/ajloun_hdr`` was still the earlier interim top when these runs were
made. The four-state run used the RTL at commit ``1ec26a8``.

=============  ===========================  ===========================  ======================
Check          Figure                       Value                        Verdict
=============  ===========================  ===========================  ======================
four_state     unknown output samples       0 (1,042 core, 243 cfg)      PASS
scan_shift     chain lengths                787 to 788, 12,598 flops     PASS (56 s)
targets        ``placed_cells``             65,742 and 7 SRAMs           ok (ceiling 100,000)
targets        ``slvt_pct``                 3.6                          ok (limit 35)
targets        ``clock_gated_flops_pct``    95.3 (292 clock gates)       reported
targets        slice sites                  4,832 registers, none moved  ok at placement only
targets        clock latency and skew       no clock tree database       FAIL, missing
                                                                         ``4_cts.odb``
=============  ===========================  ===========================  ======================

The slice figure compares ``3_1_slices.odb`` with ``3_place.odb``, because no
routed database exists yet. The clock tree item was tried once on a tree that
``clock_tree_synthesis`` built on the interim placement under
``build/checks/trial``. It reported 6,358 ``clk`` sinks with 373 to 524 ps of
insertion (skew 151 ps) and 81 ``cfg_clk`` sinks with 99 to 107 ps, which
shows that the item reads a built tree. These are not figures of the design.

Seen failing
------------

Each check was run once on a bad input. The scan and target cases used copies
of ``3_place.odb`` edited in OpenROAD under ``build/checks/bad``.

=============  ====================================  ===============================================================
Check          Bad input and command                 Failing line
=============  ====================================  ===============================================================
four_state     RTL at ``HEAD`` before the flat       ``CHECK four_state FAIL: iverilog exit 4, see
               ``FIELD_*`` vectors of                .../compile.log`` (``sorry: unpacked array parameters are not
               ``register_port``, as                 supported yet``)
               ``PROJECT_ROOT=<copy>
               scripts/four_state_sim``
four_state     ``stream_frontend.sv`` of commit      ``four_state: 2820 ps hdr_tlast is unknown``, then
               ``fe74894`` (``hdr_tlast`` and        ``CHECK four_state FAIL: 2084 unknown output samples``
               ``hdr_tuser`` without reset), same
               command
scan_shift     first flop of chain 3 fed from        ``CHECK scan_shift FAIL: chain 3 FAIL no delay up to 900 cycles
               ``scan_in[4]``, as ``SCAN_DB=<copy>   reproduces scan_in at scan_out``
               scripts/scan_shift_sim``
targets        ``u_lane_array.g_lane[5]``            ``targets: slice_sites FAIL (2496 registers, worst offset
               ``.u_lane.acc_q[7]`` moved two rows   0.540 um (2.00 rows), 1 beyond one row ...)`` and
               north, as ``ROUTED_DB=<copy> make     ``CHECK targets FAIL: 1 of 6 targets``
               targets``
=============  ====================================  ===============================================================

Not covered
-----------

No HDR beat is sent in the four-state run, so ``hdr_tdata`` is never held to
a value there. Random start states of the netlists are left to the sign-off
gate simulation. The scan bench simulates shift only, without capture and
without the clock tree's delays, so shift hold is left to the timing sign-off.
The requirements give no figure for clock gating, insertion delay or skew,
so those are reported and not judged. The clock tree and slice-site items
have not run on a real database yet.
