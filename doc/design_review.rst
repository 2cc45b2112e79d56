Design review
=============

The specification was reviewed against the requirements alone, before any RTL
was written, by working concrete cases through it. A second reading added
cases DR-13 to DR-18. Each fix is now in the specification, and the last
column gives the testbench run or layout run that covers the case. Testbench
runs are named by their ``+test`` argument and are described in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a broadcast activation in layer 3, eight channels of 18 taps need
       24 group-cycles, but a slot has 19, so the slot grows to 18 cycles
       (236 Mpixel/s).
     - serious
     - Layers 2 and 3 take one channel per lane, and an eight-input adder per
       group makes one tap per group-cycle. 18 of 19 group-cycles are used.
     - ``workload``, with ``FIGURE mpixel_per_s`` at least 265 and every beat
       bit-exact.
   * - DR-2
     - In back-to-back frames the next frame's first quad enters while the
       last quads of the old one are still in the pipeline, so banks and gains
       switch under them. A last frame with no successor never leaves the
       pipeline once the block gates off.
     - serious
     - Two virtual-column slots and a drain end every frame. The swap, the
       parameter and table switch and the bias copy happen at the next frame
       start, after the drain.
     - ``back_to_back``, with back-to-back frames and a new set and new gains
       between them. Every run ends on a single frame whose last beat must
       carry ``hdr_tlast``.
   * - DR-3
     - Swapping whenever the inactive bank holds a complete set swaps back to
       the first set at the third frame.
     - serious
     - A pending flag is set by a complete set and cleared by a swap or by the
       first beat of a new set. Banks swap only when it is set.
     - ``weight_swap``, with three frames and a second set loaded after the
       first.
   * - DR-4
     - Replicating the edge quad takes a quad of the other color, so kernel
       apply mixes colors at every stripe edge. A model written from the same
       rule would agree with the RTL.
     - serious
     - Kernel apply replaces an outside neighbour by the nearest index of the
       same parity. The network keeps replication. Stripes are at least
       2 x 2 quads.
     - ``edges``, with distinct colors at all four edges, a 2-quad-wide stripe
       and a 2-row frame, and the model tests of the edge rules.
   * - DR-5
     - Refusing merge-table writes during a frame makes every write fail with
       back-to-back frames.
     - minor
     - Frame registers and both tables have pending copies, which ``COMMIT``
       makes active at the next frame start.
     - ``back_to_back`` and ``registers``, with a table and gain change
       between frames.
   * - DR-6
     - M6 and M8 are both horizontal, so M6 straps never meet the M8 and M9
       mesh, and the supply pins on M9 do not reach the rails.
     - serious
     - Vertical M7 straps join M6 and M8, with via cut pitches that meet the
       spacing rules.
     - ``check_power_grid`` at the floorplan finds every shape of VDD and VSS
       connected (``make floorplan``, commit ``598d992``). With M7 straps at
       10.8 um the second routed layout read 3.006% on VDD at SS. That drop
       lay on a rail over the south SRAMs that the memory grid's halo left
       43 um without a via stack (run record *Static IR drop of the second
       and third layouts*). With a top halo of 1.9 um every rail point lies
       within 5.21 um of a stack (``make check-floorplan``), and the release
       run reads 0.74% on VDD and 0.64% on VSS (run record *Release run
       from a clean checkout*).
   * - DR-7
     - With synchronous clears alone, the handshake outputs stay high for one
       to three edges after ``rst_n`` falls, so beats are accepted while the
       logic is in reset and lost.
     - serious
     - The handshake outputs are cleared by the same synchronous reset as the
       logic behind them, so a port closes on the edge on which its logic
       enters reset (see DR-14).
     - ``core_reset`` and ``config_reset``, each with its reset alone in
       mid-traffic, a beat offered at every edge and an access in the first
       cycle after reset.
   * - DR-8
     - Each weight bank has 521 pins on one M4 side, and the lanes were drawn
       right against the banks. Both banks face one way, and the south row
       has an odd macro.
     - serious
     - A channel of about 16 um east of the banks holds the read and write
       registers and the bank multiplexer. Every pin side faces a channel.
     - Global route of the release layout has no overflow and 25.19%
       usage. The congestion map peaks in the channel east of the banks and
       stays below overflow (run record *Routing*).
   * - DR-9
     - Every SRAM input needs 25 to 45 ps of hold at FF, about 4,500 buffers
       on 898 pins, which takes the whole buffer allowance.
     - minor
     - Hold repair uses the kit's delay cells. The cell estimate was raised
       after the first synthesis to about 64,000 synthesized and 66,000
       placed cells, within the ceiling of 100,000.
     - The frozen placement has 65,183 cells at synthesis and 72,561 after the
       clock tree, with 3,984 hold cells (run record *Clock tree*). The kit's
       hold-buffer delay cells took the hold cells from 10,984 to 4,667 on an
       earlier placement. The release layout has 66,778 cells at synthesis
       and 75,225 after the tree, repair and ECO (``make targets``).
   * - DR-10
     - The 1.5:1 ratio was applied to the core, so the die with its margins
       is 1.486:1.
     - minor
     - The die is 1.5:1 and the core is derived from it.
     - The outline is frozen at 218.700 x 145.800 um, and the floorplan
       check in CI reads it at 1.5000:1 with 53.08% utilization
       (``make check-floorplan``).
   * - DR-11
     - With ``hdr_tready`` registered at the pin, the output register cannot
       load the next beat in the cycle after a transfer, so a beat is sent
       twice or lost.
     - serious
     - ``hdr_tready`` drives the output register's load enable directly. It
       is the one port that is not registered.
     - ``back_pressure``, with one-cycle ready pulses, long holds and random
       ready.
   * - DR-12
     - A core reset just after the core raises the register acknowledge
       clears the read data while the acknowledge crosses, so a read returns
       a wrong value and a write lands by chance.
     - serious
     - The core side of the handshake is cleared only once the synchronized
       request is low.
     - ``handshake_reset``, with a core reset in each phase of the handshake
       for a read and a write.
   * - DR-13
     - A second weight set starts before the first frame. Its first beat
       clears the pending flag, so no swap happens, and the first frame runs
       on the never-loaded bank 0 because some bank once held a set.
     - serious
     - Completeness is kept for each bank. After the swap decision a frame
       starts only if the active bank holds a complete set, and otherwise
       waits until a set has been swapped in.
     - ``weight_rules``, with a second set started before the first frame.
   * - DR-14
     - The reset synchronizer's asynchronous assertion gates the handshake
       outputs at any time, so ``wgt_tready`` or ``reg_ack`` can change
       inside the neighbour's setup window. Timing and zero-delay simulation
       cannot show it.
     - serious
     - Two plain flops follow each reset synchronizer. Ports and logic enter
       reset together on a clock edge of their own domain.
     - ``core_reset`` and ``config_reset``. Constraints time the handshake
       outputs as ordinary registered outputs.
   * - DR-15
     - The black level is subtracted after interpolation. Taps that do not sum
       to exactly 1.0 leave a residue in black areas that varies from quad to
       quad, and a model written from the same specification agrees.
     - serious
     - The black level is subtracted once, as a quad enters, clamped at zero.
       The merge no longer subtracts it.
     - Model tests with black areas and taps that do not sum to 1.0, and
       ``edges`` and ``levels`` with a black level above some pixels.
   * - DR-16
     - Padding of layer 2 was left open. Features outside the stripe cannot be
       computed at the side edges, and at the bottom a recomputed row differs
       from a copied one.
     - minor
     - Each layer replicates its own input at all four edges. Features
       outside the stripe are never computed.
     - Model tests of the network edge rule, and ``edges``.
   * - DR-17
     - After a core reset in mid-frame the source keeps sending the old frame,
       and the specification did not say what happens to quads without
       ``raw_tuser``.
     - serious
     - While no frame is active, quads without ``raw_tuser`` are accepted and
       discarded (``RAW_DISCARD``). A quad with it is held until a frame can
       start.
     - ``core_reset`` and ``stream_errors``.
   * - DR-18
     - The frame boundary was undefined while idle, so updates written in
       blanking could apply a frame late.
     - serious
     - The boundary is the start of each frame, the first after reset
       included. Pending weights and committed registers apply when the
       ``raw_tuser`` quad is waiting, before it is taken.
     - ``registers`` and ``back_to_back``, in which updates written while
       idle apply to the next frame.

Margin release
--------------

The plan for release 1.1 (more setup and hold margin at 941 ps from the
clock tree, repair and ECO, on the RTL, outline, pins and SRAM placement of
release 1.0) was read against the release 1.0 records and scripts. Each case
was settled before the work began, and the last column gives the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - ``make signoff`` compares its figures with the committed record, which
       allows 2% (18.8 ps of slack). A layout with 20 ps more setup, or power,
       area or wire moved by over 2%, fails the record check of a fresh
       clone.
     - serious
     - A whole ``signoff run --record`` of the release 1.1 layout renews
       ``runs/signoff.csv`` before the fresh-clone run.
     - The fresh-clone ``make signoff`` of release 1.1, record check
       included (run record *Release runs*).
   * - MR-2
     - The ECO mended hold to 2 ps and setup to 0 ps and let each repair take
       the other down to 5 ps or 0 ps, so no tree or margin change could show
       at sign-off.
     - serious
     - The ECO's targets and guards are the release targets: 20 ps of setup,
       10 ps of hold and 25 ps on paths that start or end at an SRAM. No swap
       may take the other side below its target, or further below it. Each
       target is aimed 1 ps higher, since sign-off read FF hold 0.02 ps below
       the flow on the first release 1.1 layout.
     - ECO log and sign-off slack of the release 1.1 run (run record
       *Timing margin of release 1.1*).
   * - MR-3
     - Routed slack moved by 5 to 15 ps between global and detailed routing,
       as much as the margin sought, and power and the final cell count are
       known only after the ECO.
     - serious
     - Ideas are screened at the tree and global route and judged after
       detailed routing and the ECO, with release 1.0's flow as the
       baseline.
     - Trial rows in ``runs/runs.csv`` with routed and ECO figures.
   * - MR-4
     - The records gave no one count of release 1.0's hold cells (the tool's
       "hold buffers" lines of each stage disagree with the 4,344 cells of
       the final netlist), so a hold-cell target had no baseline and pulls
       against the hold target.
     - serious
     - The hold cells are counted by one stated rule (instances of
       ``HB?xp67_ASAP7_75t_*``) for both releases and reported, not judged.
       Power and the final cell count, which are judged, bound them.
     - ``make targets`` on release 1.0's netlist and on release 1.1.
   * - MR-5
     - Reordering chains after the tree can move a chain tail (a port
       register through ``scan_out``), break chain 15's configuration head
       and lockup latch, or end a chain on a synchronizer's first stage, and
       the chains were checked on the placement only.
     - serious
     - The reorder stays inside each chain and keeps its members, head, tail,
       ``scan_out`` buffer, chain 15's ``cfg_clk`` flops and lockup latch.
       ``make tree-chains`` traces the chains on ``4_cts.odb``.
     - ``make tree-chains``, the scan shift simulation on ``4_cts.odb`` and
       on the final netlist, and port skew in sign-off.

Test release
------------

The plan for release 1.2 (tests for the surviving mutants of the seeded
draws and a rule for both resets together, on the RTL and layout of release
1.1) was read against the interface, the testbench and the mutant records.
Each case was settled before the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - A rule that an abandoned access never takes effect cannot hold. A
       write in flight when ``cfg_rst_n`` falls two cycles into a core reset
       is served in the first cycle after the core reset, before the
       configuration reset has crossed, as the interface requires of an
       access that arrives during a core reset.
     - serious
     - The rule is stated within a window. The master lowers ``reg_req``
       during the configuration reset, and ``rst_n`` is still low at the
       sixth ``cfg_clk`` edge after ``cfg_rst_n`` falls. Outside it, each
       reset's own rule applies.
     - ``handshake_reset``, 42 accesses with both resets in either order,
       which catches mutant 12/105.
   * - TR-2
     - An ``IRQ_STATUS`` clear swept across an event cannot fail on a design
       that clears three cycles later, and a checker strict enough to fail
       it also fails the frozen RTL.
     - serious
     - The repeated access is shown through ``COMMIT``. An idle frame start
       is swept over the write, and the frame's values and the read-back of
       ``COMMIT`` must agree.
     - ``registers``, 32 frame starts one ``clk`` cycle apart, which catches
       mutant 11/22.
   * - TR-3
     - Keeping a failing test in ``tb/`` and its fix in ``eco/`` fails the
       frozen configuration's testbench and gate-level checks on every
       landing, and one set of committed views cannot match two layouts.
     - serious
     - A test that fails on the frozen RTL goes, with its fix, into patches
       in ``eco/`` only. ``tb/`` keeps the testbench that passes the frozen
       RTL, and an ECO layout is a job of its own.
     - No new test failed on the frozen RTL, so ``eco/`` was not needed.
   * - TR-4
     - Weight sets that drive every layer-3 tap below -128 clamp each
       estimate to 0, so a wrong clamp on one tap does not reach the output,
       and magnitudes of 256 and above never reach the clamp term under
       test.
     - serious
     - One tap per frame rounds to -150 to -214 while the rest of its kernel
       keeps the estimate in range. The case generator fails unless the
       output changes when that tap wraps instead of saturating.
     - The ``clamp`` case in ``levels``, which catches mutant 13/27.
   * - TR-5
     - The lock still held release 1.1's testbench, so any testbench change
       failed the lock check, and a relock with the new testbench makes a
       fresh-clone run of an earlier release fail its lock check.
     - serious
     - The testbench is left out of the locked files for this release.
       An earlier release is re-run against the locked files of its time,
       or outside the parent folder of the lock.
     - The fresh-clone ``make signoff`` of release 1.2, and the release
       notes in the README.
   * - GR-1
     - Synthesis mapped at 833 ps gives ABC's unconstrained netlist (its own
       worst path 767 ps), which placed at +4.9 ps against +40.2 ps for the
       base's 650 ps mapping, so the grade would start about 35 ps worse.
     - serious
     - The grade keeps the 650 ps mapping, which is not a source of time; a
       tighter mapping only if placed slack improves and utilization stays
       within its check.
     - The grade's ``1_synth.v`` equals the base grade's byte for byte, and
       its first placement, in runs/grade_1200.rst (*Attempts*).
   * - GR-2
     - ``make path-classes`` needs a SPEF per corner, which the flow writes
       only after detailed routing, so a study ordered before detailed
       routing cannot run.
     - serious
     - ``scripts/path_classes.tcl`` takes ``PATH_PARASITICS=placement`` or
       ``global_route`` for unrouted databases, and the study timed release
       1.2's routed database at 833 ps first.
     - The study in runs/grade_1200.rst, on the routed, global-route and
       tree databases of release 1.2.
   * - GR-3
     - CI checks only the grade's bench, so a grade SDC that keeps a 941 ps
       bound, a wrong limits include or a moved SRAM is first caught after
       about 2.5 h of flow.
     - serious
     - CI adds the grade's synthesis, floorplan with scan, the early sign-off
       run with the lock, and the floorplan and scan check against the base
       grade's floorplan.
     - ``make ci`` (``ci-grade``); the check failed on a copy of the grade's
       floorplan with one SRAM moved by 0.432 um (runs/grade_1200.rst).
   * - GR-4
     - A grade that cannot close fails ``make signoff`` under ``--release``,
       so the release cannot be tagged and, built first, blocks the base;
       with no attempt inside the 2% gate there is no routed layout or views.
     - serious
     - ``make signoff`` builds the base first, always with ``--release``,
       then the grade with its own flag; a grade that does not close is
       routed from its best attempt and taken through the ECO.
     - ``make signoff`` and the grade's flag (``GRADE_RELEASE``) in the
       Makefile; the release run of both grades is not yet made.
   * - GR-5
     - The 66 mW ceiling was derived by scaling the SRAMs' fixed 13.5 mW and
       the leakage with the clock.
     - moderate
     - Only switching power scales: about 58.7 mW expected, 12% left; the
       fixed SRAM figure is stated as an estimate.
     - The grade's sign-off run (power), and the speed-grade section of
       :doc:`specification` and :doc:`integration`.
   * - GR-6
     - Two builds in parallel need about 62 GB against the machine's 47 GB,
       and staggered peaks still overlap in detailed routing.
     - serious
     - The release run builds the two grades in series and records the
       grade's own peak.
     - ``make signoff`` runs the grades in series; the grade's detailed
       route here ran after the base's had ended.
   * - GR-7
     - Faster cells and useful skew shorten the scan hops that set hold at
       FF, and the routed-database ECO refuses setup swaps that break hold.
     - serious
     - Hold is repaired at the tree and at global route after each change,
       and skew is settled before the chains are reordered.
     - runs/grade_1200.rst, hold at FF after the tree and global route of
       each attempt.
   * - GR-8
     - The zero-skew data limit of the worst path is 781 ps, not 790, and a
       whole-file DEF hash differs in its header between builds.
     - minor
     - Figures corrected; the DEF is hashed from the DESIGN line on.
     - runs/grade_1200.rst (the study) and runs/release.rst.
