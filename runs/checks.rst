Project checks
==============

Three short scripts cover what the ``signoff`` command does not measure, and
``make tree-chains`` runs the floorplan and chain check again after the
clock tree. Each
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
               ``3_place.odb`` (or ``SCAN_DB``),            equal to the parity of its length, the 16 lengths
               ``tests/scan_shift_tb.sv``                   add up to the netlist's scan flops, and no two
                                                            lengths differ by more than one flop.
targets        ``ROUTED_DB`` or else the latest database    Cells within the ceiling of 100,000 (50,000
               and ``6_final.odb``, ``3_1_slices.odb``,     planned), SLVT at most 35% of cells, at least 95% of
               extracted again at SS and FF in a session    flops behind a clock gate and the rest on a clock
               of its own                                   port, every slice register within one row (0.270 um
                                                            in x and in y) of its place in ``3_1_slices.odb``.
                                                            Insertion delay, register skew (free-running and
                                                            gated apart), clock-gate and SRAM lead, and the
                                                            worst slack of SRAM paths are reported.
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
under ``build/checks/GRADE/scan_shift/cells``. In those copies every flop and latch
output has 20 ps of delay, because with zero delays a clock behind buffers and
clock gates reaches a flop after the data it should capture. The burst is
framed by zeros, which leaves the chains static between its bits and keeps a
run of the full netlist under a minute.

The frozen outline, the utilization on it, the die aspect, the pins, the
supply layers, the via stacks along every rail and the traced chain structure
are checked by ``scripts/check_floorplan.tcl`` (``make check-floorplan``, in
CI) and are not repeated here.

Results of the release run
--------------------------

``make signoff`` runs the three checks beside the ``signoff run``. The
figures below are those of the release run (run record *Release run from a
clean checkout*), on its ``6_final.odb``.

=============  ===================================  ===================================  ========
Check          Figure                               Value                                Verdict
=============  ===================================  ===================================  ========
four_state     unknown output samples               0 (1,050 core, 245 cfg, 27           PASS
                                                    ``reg_rdata``)
scan_shift     chain lengths                        853 to 854, 13,661 flops, 1,908      PASS
                                                    shift cycles
targets        ``placed_cells``                     75,225 and 7 SRAMs                   ok
targets        ``slvt_pct``                         4.0                                  ok
targets        ``clock_gated_flops_pct``            95.2 (301 clock gates)               ok
targets        slice sites                          4,992 registers, worst offset 0      ok
targets        ``clk`` insertion, SS and FF         407.9 and 242.7 ps                   reported
targets        ``clk`` skew, free-running, SS       30.5 ps over 623 registers           reported
targets        ``clk`` skew, gated, SS              98.3 ps over 12,956 registers        reported
targets        clock-gate lead, SS                  83.7 ps (39.4 to 182.4)              reported
targets        SRAM lead, SS (planned 100 ps)       43.5 to 88.4 ps                      reported
targets        SRAM paths, SS                       setup +216.0 ps, hold +51.1 ps       reported
targets        other paths, SS                      setup +2.0 ps, hold +10.4 ps         reported
targets        SRAM paths, FF                       setup +547.9 ps, hold +4.4 ps        reported
targets        other paths, FF                      setup +245.7 ps, hold +2.0 ps        reported
=============  ===================================  ===================================  ========

The worst slacks apart from the SRAMs equal those of the sign-off run. The
SRAM paths rest on typical-only views with the SDC's 10% derate, so their
slacks are estimates. The requirements give no figure for insertion delay,
skew or the SRAM lead, so these are reported and not judged.

Results of release 1.1
----------------------

``make checks`` now also runs ``tree-chains``, which traces the chains again
on ``4_cts.odb`` because the clock stage reorders them. The figures below
come from ``make checks`` on the release 1.1 build (trial 5, the flow of
commit ``b6bcbae``) in the project checkout, beside its whole
``signoff run --record`` (run record *Timing margin of release 1.1*). The
first release 1.1 layout (``9521d3c``) gave the same figures except where a
second value is given in brackets.

=============  ===================================  ===================================  ========
Check          Figure                               Value                                Verdict
=============  ===================================  ===================================  ========
four_state     unknown output samples               0                                    PASS
scan_shift     chain lengths                        853 to 854, 13,661 flops, 1,908      PASS
                                                    shift cycles
tree_chains    chains on ``4_cts.odb``              16 chains, 853 to 854, 13,661 flops  PASS
targets        ``placed_cells``                     75,104 and 7 SRAMs                   ok
targets        ``slvt_pct``                         1.3 (4.8)                            ok
targets        ``clock_gated_flops_pct``            95.2 (301 clock gates)               ok
targets        slice sites                          4,992 registers, worst offset 0      ok
targets        hold cells                           4,069                                reported
targets        ``clk`` insertion, SS and FF         335.2 and 203.4 ps                   reported
targets        ``clk`` skew, all registers, SS      81.7 ps (26.7 free-running)          reported
targets        ``clk`` skew, all registers, FF      68.4 ps (22.3 free-running)          reported
targets        clock-gate lead, SS                  89.4 ps (63.8 to 123.0)              reported
targets        SRAM lead, SS (planned 150 ps)       55.7 to 115.7 ps                     reported
targets        SRAM paths, SS                       setup +183.1 ps, hold +16.1 ps       reported
                                                    (+203.0 and +16.8 ps)
targets        other paths, SS                      setup +26.0 ps, hold +12.7 ps        reported
                                                    (+25.8 and +11.8 ps)
targets        SRAM paths, FF                       setup +528.7 ps, hold +23.2 ps       reported
                                                    (+534.1 ps setup)
targets        other paths, FF                      setup +239.0 ps, hold +10.0 ps       reported
=============  ===================================  ===================================  ========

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

The new parts of the targets check and the rail check of
``scripts/check_floorplan.tcl`` were each run once on a bad input:

=============  ====================================  ===============================================================
Check          Bad input and command                 Failing line
=============  ====================================  ===============================================================
targets        copy of ``6_final.odb`` with          ``CHECK targets FAIL: no clk latency at
               ``u_weight_bank0.u_macro/clk``        u_weight_bank0.u_macro/clk at SS``
               disconnected, as ``ROUTED_DB=<copy>
               make targets``
targets        an unrouted database (``4_cts.odb``)  ``CHECK targets FAIL: extraction of ... failed``
               as ``ROUTED_DB``                      (``RCX-0107 Nothing is extracted``)
targets        copy with the wire of                 ``CHECK targets FAIL: 1 drivers without parasitics in
               ``clknet_leaf_5_clk`` removed         .../routed.spef, first clkbuf_leaf_5_clk/Y``
tree_chains    copy of release 1.1's ``4_cts.odb``   ``check: scan_chains FAIL (lengths 854 854 854 100 0 854 ...,
               with the 101st flop of chain 3 fed    12053 of 13661 scan flops chain 3 branches after 100 flops,
               from ``scan_in[4]``, as               chain 4 branches after 0 flops)``, exit 1
               ``PLACE_DB=<copy>
               scripts/check_floorplan.tcl``
floorplan      the grid of commit ``ccabec6``        ``check: rail_stacks/VDD FAIL (505 rails, 7730 stacks, worst
               (memory halo of 2 um), as             point 21.60 um from a stack (limit 5.40) on the rail at y
               ``FLOORPLAN_DB=... PLACE_DB=...       46.170 um ...)`` and the same for VSS at 38.10 um
               scripts/check_floorplan.tcl``
=============  ====================================  ===============================================================

The allowance of unread inputs, the clock gating target and the chain balance
were tightened and then run once on a bad input each, again on copies under
``build/checks/bad``. The checks as they were passed every one of these
copies. On the unmodified layout of the same build, ``structure`` and
``targets`` pass (95.2% gated), and both chain checks pass on ``4_cts.odb``
with lengths of 853 and 854.

=============  ====================================  ===============================================================
Check          Bad input and command                 Failing line
=============  ====================================  ===============================================================
structure      copy of ``6_final.odb`` with the      ``fail unread_input: 1 unread inputs not listed under [[allow]]
               load of ``reg_wdata[2]`` moved to     what = "unread_input": reg_wdata[2]``. The allowance with
               ``reg_wdata[3]``, as ``signoff run    ``reg_wdata[2*]`` and ``reg_wdata[3*]`` gave ``pass
               signoff/ajloun_hdr.toml --only        unread_input: 0 unlisted unread inputs``.
               structure -D
               grade=checks/bad/unread_wdata2``
targets        copy of ``6_final.odb`` with the      ``targets: clock_gating FAIL (12434 of 13665 flops behind 301
               576 flops behind ``u_icg`` of         clock gates, 91.0%, limit 95%, 0 traced to no clock port)`` and
               ``u_feature_window.u_window_gate``    ``CHECK targets FAIL: 1 of 4 targets``
               moved to the gate's clock input net,
               with a short wire so that the moved
               pin stays extracted, as
               ``ROUTED_DB=<copy> make targets``
tree_chains    copy of ``4_cts.odb`` with the last   ``check: scan_chains FAIL (lengths 854 854 ... 854 851, spread
               two flops of chain 15 moved to the    3, 13661 of 13661 scan flops)``, exit 1
               tails of chains 13 and 14, as
               ``PLACE_DB=<copy>
               scripts/check_floorplan.tcl``
scan_shift     the same copy, as ``SCAN_DB=<copy>    ``CHECK scan_shift FAIL: chain lengths 851 to 854 spread by
               scripts/scan_shift_sim``              more than one flop (854 854 ... 854 851)``
=============  ====================================  ===============================================================

Not covered
-----------

No HDR beat is sent in the four-state run, so ``hdr_tdata`` is never held to
a value there. Random start states of the netlists are left to the sign-off
gate simulation. The scan bench simulates shift only, without capture and
without the clock tree's delays, so shift hold is left to the timing sign-off.
The targets check times the functional mode only and reads one extraction
for both corners, as the flow does.
