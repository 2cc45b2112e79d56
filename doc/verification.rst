Verification
============

The top-level testbench, ``tb/ajloun_hdr_tb.sv``, was written from
:doc:`specification` and :doc:`interface` alone, and it knows the design only
by its ports. It drives the raw and weight streams and the register port,
takes the HDR stream, and compares every output quad bit for bit with the
vectors that the reference model writes into ``tests/cases/``. At every clock
edge it also checks the handshake and reset rules at the ports. You choose the
run with ``+test=NAME``. ``+seed=N`` sets the testbench's own random
generator, which gate-level runs cannot reseed.

Running the testbench
---------------------

``make bench`` builds the testbench with Verilator and runs each of the twelve
runs through the sign-off command. To run one of them by hand while you debug,
you can build the testbench yourself. Add a model of the ASAP7 clock gate cell
(``ICGx1_ASAP7_75t_R``) and the two SRAM models in ``rtl/models/``, which the
sign-off command uses as well. The kit's ``fakeram_256x64.v`` cannot stand in
for them, because it ORs a write into the old word and the row memories are
rewritten every slot. The build and a run look like this:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
       --top-module ajloun_hdr_tb <design.json files> tb/ajloun_hdr_tb.sv \
       --Mdir build/tb/obj -o tb
   build/tb/obj/tb +test=core_reset +period_ns=0.941

You can also replay cases of your choice in sequence with
``+test=case +case=narrow,two_rows``. That run is meant for debugging and is
not one of the twelve.

A run prints its steps as it goes. Every failed check prints one ``ERROR``
line with the simulation time, and an output mismatch names the frame, the
quad position and both values. The last line is ``BENCH PASS`` or
``BENCH FAIL``. A run stops after 200 errors, and a watchdog ends it after
400,000 core cycles.

The core clock takes its period from ``+period_ns`` (941 ps by default). The
configuration clock runs at 4 ns with its first edge 1.377 ns into the run, so
its edges drift through every phase of the core clock.

Checks at every edge
--------------------

======================================  ==================================================
Rule                                    How it is checked
======================================  ==================================================
Output data bit-exact                   Each HDR transfer is compared with the next
                                        expected quad, with ``hdr_tuser`` and
                                        ``hdr_tlast``. A beat offered with none expected
                                        fails, so a repeated or stale beat shows, and a
                                        missing one is found when the run ends with quads
                                        still expected.
Output stable while not accepted        Once ``hdr_tvalid`` is 1 without ``hdr_tready``,
                                        the next edge must show the same beat.
Stream ports closed in reset            From the fourth ``clk`` edge after ``rst_n``
                                        falls to the fourth after it rises,
                                        ``raw_tready``, ``wgt_tready`` and ``hdr_tvalid``
                                        must be 0. The three must also close together,
                                        so the window starts earlier when ``wgt_tready``
                                        is seen to fall on the second or third edge.
Weight port open after reset            ``wgt_tready`` must be 1 at the sixth edge after
                                        ``rst_n`` rises.
Register outputs in reset               From the fourth ``cfg_clk`` edge after
                                        ``cfg_rst_n`` falls to the fourth after it rises,
                                        ``reg_ack``, ``reg_err``, ``reg_rdata`` and
                                        ``reg_irq`` must be 0.
Four-phase handshake                    ``reg_ack`` rises only with ``reg_req`` and falls
                                        only after it. ``reg_rdata`` and ``reg_err`` hold
                                        while ``reg_ack`` is 1, and ``reg_rdata`` is 0 on
                                        a write's acknowledge.
======================================  ==================================================

Every DUT input changes on the falling edge of its clock, and every DUT output
is sampled on the rising edge by one process that updates the reset windows
first. Note that Verilator with ``--timing`` lets a task that resumes on a
rising edge make its nonblocking updates visible to other processes at that
same edge, so driving inputs on the rising edge would race the design. The
sources present a beat until it is taken and drive random data while
``tvalid`` is 0, so logic that samples data without ``tvalid`` shows as a
mismatch. Output checks start only once the first reset has acted.

Runs
----

Each run programs the registers and tables of a frame, writing only what
differs from the pending copy, and sets ``COMMIT``. A frame's raw quads and
its expected output are queued together, and the run waits for the output
with a time limit.

===================  ===================================================  ===============  ==================================
Run                  What it does                                         Review rows      Interface rules
===================  ===================================================  ===============  ==================================
``workload``         One 256 by 4 frame with the input never starved      DR-1             Output rate, frame flags
                     and the output never blocked. Prints
                     ``FIGURE mpixel_per_s`` from the first to the last
                     output beat and ``FIGURE cycles`` from the first
                     input quad to the last output beat, and fails if
                     two output beats are more than 16 cycles apart.
``back_pressure``    The ``phases`` and ``three_frames`` cases with       DR-11            Output hold rule, no beat lost
                     random gaps in both input streams and a ready                         or repeated, rate limits
                     pattern that switches between random ready,
                     one-cycle pulses, long holds and steady ready.
``back_to_back``     A 32 by 16 frame on set 0. While it runs, set 1,     DR-2, DR-5,      Frame start order, commit,
                     new gains, black level, phase and both tables are    DR-18            pending copies
                     written and committed, and the next frame is
                     queued behind it. Checks ``COMMIT`` before and
                     after, ``FRAME_COUNT`` and ``IRQ_STATUS``.
``weight_swap``      Set A, a frame, set B loaded during that frame,      DR-3             Pending flag, bank swap
                     then two frames that must both run on B. Checks
                     ``STATUS`` with B pending and after the swaps.
``edges``            A 2-quad-wide stripe, a 2-row frame, distinct        DR-4, DR-15,     Edge rules of both kinds,
                     values at all four edges and corners, and every      DR-16            frame sizes
                     zigzag phase with pixels below the black level.
                     Then the ``odd`` case, with each frame queued
                     behind the one before while that one runs.
``levels``           Black level above many pixels, all-zero and          DR-15, TR-4      Arithmetic limits,
                     all-4095 frames, saturated long and medium                            requantization
                     exposures, random data that reaches both
                     limits of layers 1 and 2 and of kernel apply,
                     gains up to 4095 on bright and random pixels,
                     the negative limit of every layer-3 tap
                     (``clamp``) and every parameter entry at shifts
                     of 1 to 5 (``shifts``).
``core_reset``       ``rst_n`` alone in mid-frame with a beat held at     DR-7, DR-14,     Core reset at the ports,
                     the output and every port offered a transfer at      DR-17            discard after reset, access
                     every edge. A register read issued in the reset                       during reset
                     must return the reset value, the rest of the old
                     frame must be discarded, and a set whose first
                     beat meets the first cycle after reset must run
                     the next frame bit-exact. A second reset with a
                     frame start waiting must not take that quad.
``config_reset``     ``cfg_rst_n`` alone during a read while two frames   DR-7, DR-14      Configuration reset at the
                     run. The frames and the core registers must be                        ports, abandoned access
                     unaffected, and ``reg_irq`` must come back. A
                     write held through the reset, and a sweep of the
                     reset over 16 points of a read and a write, must
                     all end with the right value.
``handshake_reset``  ``rst_n`` at 20 points from before the request to    DR-12, TR-1      Core reset and an access in
                     after the acknowledge has fallen, for a read and                      flight, both resets together
                     for a write of ``FRAME_HEIGHT``. The value must be
                     the pre-reset one or the reset one, never a mix.
                     An access acknowledged before the reset must give
                     the pre-reset result, and one issued in the reset
                     must be served after it. Then both resets in
                     42 steps, either first, within the window of the
                     interface rule. No acknowledge may follow and
                     every register must read its reset value.
``weight_rules``     Short and long sets, a cut set that clears the       DR-3, DR-13      Every weight-set rule, the set
                     pending flag, a set that overwrites a pending one,                    completion and a new set
                     and a second set started before the first frame,                      meeting a frame start
                     which must hold that frame. Then the last beat of
                     a set is swept over 10 points around a frame
                     start. That frame may run on either set but never
                     a mix, and the next frame must run on the new one.
                     Last, the first beat of a new set is swept over 14
                     cycles around a frame start with a set pending. A
                     frame on the pending set needs exactly one cycle
                     of ``wgt_tready`` at 0, and a frame on the active
                     set none.
``registers``        Reset values, every field, refused accesses          DR-5, DR-18,     Register map, refusals, W1C,
                     (unlisted addresses, read-only writes, values out    TR-2             interrupt level, commit, handshake
                     of range), ignored bits, all 128 table entries,
                     W1C and the interrupt level, an event against its
                     clear, ``ENABLE`` holding a frame, ``COMMIT``
                     standing through a write of 0, updates without a
                     commit, a commit written while idle, and accesses
                     with ``reg_req`` held 0 to 3 cycles after
                     ``reg_ack``. Last, an idle frame start is swept
                     over a ``COMMIT`` write in 32 steps of one ``clk``
                     cycle. A frame on the new gains must leave
                     ``COMMIT`` at 0, and one on the old gains at 1.
``stream_errors``    Stray quads before any frame and between frames,     DR-17            Framing errors, discard
                     a second ``raw_tuser``, a ``raw_tlast`` on the
                     wrong column and two missing ones. Every frame
                     must still be bit-exact.
===================  ===================================================  ===============  ==================================

DR-6, DR-8, DR-9 and DR-10 concern the layout and are covered by the flow's
runs, not by the testbench.

Items of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification lists what the testbench must show (*What the testbench
must show*). The table gives the runs and cases that show each item. The
specification names taps and parameter entries, while the requantizer works
them in four pipes. Pipe ``p`` takes entries ``p``, ``p + 4``, ``p + 8`` and
``p + 12`` of layers 1 and 2, and the taps below, so taps 0 and 17 are each
formed in two pipes.

===============  ================================================  ===================================
Item             Runs and cases                                    Pipes
===============  ================================================  ===================================
Frame sizes      ``edges`` (``narrow``, ``two_rows``, ``odd``
                 queued), ``workload`` (256 wide),
                 ``back_to_back`` (32 by 16)
Edges            ``edges`` (``edge_colors``, ``phases``)
Layer limits     ``levels`` (``levels``, ``noise`` and ``gains``   Taps 0, 3, 7, 11, 15 in pipe 0.
                 for layers 1 and 2, ``clamp`` for each tap        Taps 0, 4, 8, 12, 16 in pipe 1.
                 alone)                                            Taps 1, 5, 9, 13, 17 in pipe 2.
                                                                   Taps 2, 6, 10, 14, 17 in pipe 3
Requantization   ``levels`` (``shifts``)                           every entry, so every pipe at
                                                                   shifts 1 to 5
Kernel apply     ``levels`` (``levels``, ``noise``, ``gains``)
and merge
Weight sets      ``weight_rules``, ``weight_swap``,
                 ``back_to_back``
Register port    ``registers``, ``config_reset``
Resets           ``core_reset``, ``config_reset``,
                 ``handshake_reset`` (both resets together)
Throughput       ``workload``
===============  ================================================  ===================================

Results
-------

The release 1.2 testbench was run through the sign-off command with
``--only lock,design,bench,coverage`` on the frozen RTL of commit
``faed8b6``. The ``bench`` check passes 16 of 16 items, and the twelve runs
take 5.2 s of simulation together. The table below gives each run's result
there, with the figures of the ``workload`` run and the outcomes that each
sweep reached. The ``workload`` run and its case are unchanged from release
1.0, and its figures are the same.

===================  ======  =========================================================
Run                  Result  Figures and notes
===================  ======  =========================================================
``workload``         pass    ``FIGURE mpixel_per_s 265.7``, ``FIGURE cycles 24725``,
                             output beats exactly 16 cycles apart
``back_pressure``    pass    seed 1
``back_to_back``     pass
``weight_swap``      pass
``edges``            pass    ``odd`` with each frame queued behind the one before
``levels``           pass    ``levels``, ``noise``, ``gains``, ``clamp`` and ``shifts``
                             cases, 92,296 cycles
``core_reset``       pass
``config_reset``     pass
``handshake_reset``  pass    32 accesses served before the reset and 8 after. Both
                             resets: 42 accesses abandoned, none acknowledged before
                             the configuration reset
``weight_rules``     pass    last beat: 6 of 10 sweep points took the new set, 4 the
                             old. First beat: 12 of 14 frames swapped, 2 kept the
                             active set, and 2 beats met the cycle of a swap
``registers``        pass    ``COMMIT`` sweep: 23 of 32 frames on the new gains, 9 on
                             the old
``stream_errors``    pass
===================  ======  =========================================================

The release 1.1 testbench passed the same 16 items in the release run (run
record *Release runs from a clean checkout*, release 1.0) in 6.1 s.

Earlier RTL broke one interface rule, which was fixed in ``569d482``. A
frame start that had to wait (``ENABLE`` at 0, or no complete set) was taken
at the raw port instead of being held with ``raw_tready`` low. A core reset
during the wait then lost that quad, and the next frame never started. A
weight beat reported as taken on the fourth ``clk`` edge after ``rst_n`` rose
was a testbench fault instead, because the weight source read the reset
window before it was updated for that edge.

The testbench is shown to fail on bad input. A missing case folder, a
``raw.hex`` cut short and one flipped bit in ``hdr.hex`` each end the run in
``BENCH FAIL`` with a line that names the file or the quad.

Each check added in release 1.2 was seen to fail once on a bad input, outside
the committed tree. The mutants are those of the seeded draws in *Other
draws*. Two testbench copies and two RTL copies were edited by hand and
built with Verilator beside the repository.

=============================================  ===========================================================
Check                                          Bad input on which it failed
=============================================  ===========================================================
``COMMIT`` sweep, frame on the new values      Mutant 11/22 (steps 9 to 11), and a testbench copy with the
with ``COMMIT`` still 1                        two gain settings swapped in the expectation
``COMMIT`` sweep, frame on the old values      The same testbench copy (20 steps)
with ``COMMIT`` at 0
Both resets, register holds its reset value    Mutant 12/105 (``FRAME_HEIGHT`` kept 123)
Both resets, no acknowledge after the          The same testbench copy with the sampled ``reg_ack``
configuration reset                            inverted
``reg_req`` held after ``reg_ack``             Mutant 15/101
Queued ``odd`` frames: ``COMMIT`` applied,     Mutant 12/108
frame still running when the next is queued
``clamp`` and ``shifts`` cases (output         Mutants 13/27 and 13/29
compared bit for bit)
First-beat sweep, frame on the pending set     Mutant 15/97 (steps 2 to 13), whose run also counted no beat
with no swap cycle, and no beat at a swap      at a swap
First-beat sweep, swap cycle seen but frame    The same testbench copy with the pending and active sets
on the active set                              swapped in the expectation (12 steps)
``wgt_tready`` at 0 for a second cycle         An RTL copy whose weight port stays closed for two cycles
                                               after a swap, in ``weight_swap``, ``back_to_back`` and
                                               ``weight_rules``
At most one swap for one frame                 An RTL copy whose weight port closes again two cycles after
                                               a swap (12 steps)
Both outcomes reached in the ``COMMIT`` and    A testbench copy with each sweep cut to one step, which
first-beat sweeps, and a beat met a swap       also offered no beat at a swap
=============================================  ===========================================================


Mutants
~~~~~~~

The mutant check was run with the sign-off command's default draw (no
``--seed``), together with the testbench and coverage, before and after the
``gains`` case was added. Mutant numbers are those of the default draw.

===========  ============  ============  ==========  ====================
Commit       General draw  Control draw  Survivors   Coverage
===========  ============  ============  ==========  ====================
``6cd6d81``  29 of 30      19 of 20      2, 102      99.8% lines,
                                                     99.7% branches
``3f46ed2``  30 of 30      19 of 20      102         99.8% lines,
                                                     99.7% branches
release      30 of 30      19 of 20      107 (102)   99.8% lines,
                                                     99.7% branches
1.2 tests    30 of 30      19 of 20      107         100% lines,
                                                     100% branches
===========  ============  ============  ==========  ====================

The row *1.2 tests* is the default draw run alone on the release 1.2
testbench, with the coverage of the run in *Results*. Its survivor 107 is the
weight loader's mark of the inactive bank, discussed below. Coverage rose to
every line (958) and branch (388). Which of the new checks reached the last
few was not traced.

Mutants 17 (``hdr_tvalid`` without its reset gate) and 90 (no reset on the
front end's output valid flop) survived an earlier draw. Both are caught by
``core_reset`` in both runs, because that run requires the three stream ports
to close on one edge and flags a beat offered with no frame expected.

Mutant 2 inverts one operand bit in a carry term of the long and short gain
multiplier in ``exposure_merge``. It changes the result only when the gain is
2048 or more, and no earlier case had a long or short gain that large. The
``gains`` case (a bright scene with long and short gains of 2048 or more,
then random pixels with large, random and all-ones gains) changes 247 of its
512 merged pixels under this mutant, and ``levels`` now catches it.

The whole sign-off runs on the layout of ``ccabec6`` and of the release
drew a different control set, in which mutant 102 is number 107. Each caught
30 of 30 general and 19 of 20 control mutants. One further control mutant
(94, a carry select in a lane's accumulator adder) was proved equal to the
design and is not counted among the 20. The survivor in both is 107.

Mutant 102 (107 in that draw) stays open, because no sequence at the ports
can show it. It inverts the condition under which the weight loader marks the
inactive bank as holding a complete set, so that the mark is set in every
cycle that carries neither the first beat nor the completion of a set. The
mark of the inactive bank reaches the ports only after a swap has made that
bank active (``STATUS.ACTIVE_VALID``, and step 3 of the frame start). A swap
needs the pending flag, which only a completed set sets, and which the first
beat of a set, a swap and a core reset clear. Whenever a swap can take place,
the last event on the inactive bank was therefore a completion, and the mark
is 1 with or without the mutant. The two designs differ only while no set is
pending (after a reset, while a set loads, and after a cut or long set), and
from those states no swap can happen until a completed set has set the mark
again. The testbench passes through each of these states in
``weight_rules`` and ``core_reset``, and the mutant changes none of their
outputs. Note that the
same reasoning makes the inactive bank's mark redundant with the pending
flag wherever it is read, so the survivor marks redundant logic rather than
a missing test.

Other draws
^^^^^^^^^^^

The default draw is one sample of the RTL, and you can draw another with
``--seed N``. The mutant check was run alone for seeds 11 to 15 on the frozen
RTL of commit ``faed8b6``, one seed at a time, first with the release 1.1
testbench and then with the release 1.2 testbench:

.. code-block:: text

   signoff run signoff/ajloun_hdr.toml --only mutants --seed N -j 3 -v --out DIR

The ``mutants`` check passed both bars in every run, and each run ended in
``SIGNOFF PARTIAL`` because ``--only`` leaves the other checks out. A run took
about 5 minutes. Mutant numbers belong to each draw, so 97 and 101 name
different mutants in different seeds. The new testbench draws the same
mutants, because the draw depends on the RTL alone. These draws exercised the
RTL with the testbench only. The DRC sampling of the layout under the same
seeds is not part of them. It passed on all five seeds, on the first release
1.1 layout and again on the released one (run record *Release runs from a
clean checkout*).

====  ==================  =========  ============  ============  ===================
Seed  Replaced (proved,   Testbench  General draw  Control draw  Survivors
      set aside)
====  ==================  =========  ============  ============  ===================
11    5, 4                1.1        28 of 30      19 of 20      20, 22, 97
\                         1.2        29 of 30      19 of 20      20, 97
12    1, 1                1.1        30 of 30      18 of 20      105, 108
\                         1.2        30 of 30      20 of 20      none
13    2, 1                1.1        26 of 30      19 of 20      0, 26, 27, 29, 97
\                         1.2        28 of 30      19 of 20      0, 26, 97
14    3, 3                1.1        29 of 30      17 of 20      9, 93, 95, 101
\                         1.2        29 of 30      17 of 20      9, 93, 95, 101
15    1, 0                1.1        28 of 30      18 of 20      13, 14, 97, 101
\                         1.2        28 of 30      20 of 20      13, 14
====  ==================  =========  ============  ============  ===================

With the release 1.2 testbench the general figures are 93.3 to 100% against a
bar of 85%, and the control figures 85 to 100% against 70%. Every survivor was
read against the RTL and the testbench. The seven that lacked a test are now
caught, each by the check written for its rule, and the runs' own error lines
name the check.

======  ======================================  ==============================================  =============
Mutant  Change                                  Caught by (run: first error line)               Kind
======  ======================================  ==============================================  =============
11/20   ``command_write_q`` stuck at 1 at       Survives                                        Equivalence
        ``we_in`` of ``u_raw_rows1``                                                            argument
11/22   ``~busy_q`` stuck at 1 in ``capture``   ``registers``: the frame ran on the committed   Caught
                                                values, but ``COMMIT`` still reads 1 (steps 9
                                                to 11 of the sweep)
11/97   Lost reset of                           Survives                                        Equivalence
        ``u_weight_loader.load_delay_q``                                                        argument
12/105  ``reset`` stuck at 0 in                 ``handshake_reset``: ``FRAME_HEIGHT`` reads     Caught
        ``handshake_clear``                     the abandoned write (123) after both resets,
                                                expected 438
12/108  Bit 9 of ``input_row_q`` inverted on    ``edges``: frame 1 of ``odd`` never applies     Caught
        every counted quad                      its ``COMMIT``, and 44 output quads are
                                                missing
13/0    ``g_collect[1].hits[0]`` stuck at 0 in  Survives                                        Equivalence
        ``|hits``                                                                               argument
13/26   Sign bit of the select index in         Survives                                        Equivalence
        ``centre[12*pixel +: 12]`` inverted                                                     in simulation
13/27   ``|result_q[6:0]`` stuck at 0 in the    ``levels``: the ``clamp`` frame of tap 2        Caught
        clamp of pipe 3                         mismatches from its first quad
13/29   ``a[5]`` stuck at 0 in a carry-select   ``levels``: frame 0 of ``shifts`` mismatches    Caught
        block of pipe 0's magnitude adder       from its first quad
13/97   ``frame_count_q[9]`` stuck at 0         Survives (512 frames after a core reset)        Long counter
14/9    Bit 41 of the zero row in ``column_q``  Survives                                        Equivalence
        set                                                                                     argument
14/93   ``layer3_in_frame_q`` held at 1         Survives                                        Equivalence
        between slot ends                                                                       argument
14/95   ``raw_column_valid`` stuck at 1 out of  Survives                                        Equivalence
        reset                                                                                   argument
14/101  ``frame_count_q[9]`` stuck at 0 at the  Survives (513 frames after a core reset)        Long counter
        incrementer input
15/13   ``u_feature_window.write_q`` stuck at   Survives                                        Equivalence
        1, at both feature-row macros                                                           argument
15/14   The same at ``we_in`` of                Survives                                        Equivalence
        ``u_feature_rows1`` alone                                                               argument
15/97   ``wgt_tready`` stuck at 1 in            ``weight_rules``: the frame ran on the pending  Caught
        ``loader_wgt_tready & ~core_reset_q``   set with no cycle of ``wgt_tready`` at 0
                                                (step 2 of the first-beat sweep on)
15/101  ``~req_pin_q`` stuck at 1 in            ``registers``: ``reg_ack`` fell with            Caught
        ``release_ack``                         ``reg_req`` held after the access to
                                                ``BLACK_LEVEL``
======  ======================================  ==============================================  =============

Each new check follows a rule of :doc:`specification` or :doc:`interface`
rather than the mutant. Mutant 11/22 repeats every access three ``clk``
cycles after the first. A repeated ``IRQ_STATUS`` clear cannot be told from a
later clear, because the interface fixes no core cycle for the clear within
the access. A repeated ``COMMIT`` write can, because a frame that starts
between the two writes runs on the new values and leaves ``COMMIT`` set.
Mutant 12/105 keeps an access that ``cfg_rst_n`` abandoned pending through a
core reset, so that its write lands after the reset, which the two-reset rule
of the interface forbids within its window. Mutant 15/101 lowers ``reg_ack``
one ``cfg_clk`` cycle after raising it, which a master that holds
``reg_req`` meets. Mutant 12/108 makes ``input_row_q`` carry the parity of
the counted quads in bit 9, which shows only when a frame holds an odd number
of quads. Mutant 15/97 shows ``wgt_tready`` high in the cycle after a bank
swap, so that a beat offered then is counted by the source and dropped by the
loader. Mutants 13/27 and 13/29 need the ``clamp`` and ``shifts`` cases, in
which each tap reaches -128 from -150 to -214 and each parameter entry runs
at shifts of 1 to 5.

Mutants 13/97 and 14/101 sit in ``FRAME_COUNT`` bit 9, which is first set by
frame 512, and 14/101 shows only from frame 513. The runs read ``FRAME_COUNT``
up to 5.

The remaining nine cannot change any port sequence. What follows are
arguments, not formal proofs, and the three on the SRAMs (11/20, 15/13 and
15/14) rest on the SRAM model returning the old word during a write.

* 11/20, 15/13 and 15/14. A row memory is read and, two cycles later,
  written at the same address, and the address and the data to be written
  hold until the next slot. With the mutant the read edge also writes (15/13
  writes at every edge), but the model returns the old word, so the data taken
  at the read is unchanged. The last write before the address moves stores
  what the design's own write stores. A different word stays only where the
  design writes nothing (a feature row outside the frame, or a core reset
  between the read and the write), and that word is read next only as a row
  outside the frame, which the edge rules replace with a row inside it.
* 11/97. After a core reset the mutant finishes up to two parameter loads that
  the reset cut off. The parameter registers are read only during a frame, and
  every frame start copies all nine words again before its first slot.
* 13/0. Taps 3 to 6 come from the four pipes in the same cycle, because all
  four groups issue step 12 under the same condition and the pipes have equal
  depth. The OR of the four hits therefore equals each of them.
* 13/26. Yosys builds the select with a signed 7-bit index, and the mutant
  inverts its sign bit. Verilator keeps only the index bits that address 48
  bits, so the simulated select is unchanged. A Verilator probe of the mutated
  expression, run outside the repository with the check's options, returned
  the same pixel with the bit set and clear.
* 14/9. Slots below the frame put a row of zeros into the raw column, and the
  mutant sets one bit of it. That row, in the column and in the raw row
  memories, is used only as a neighbour below the last row or above the next
  frame's first row, where layer 1 and kernel apply take a row inside the
  frame instead.
* 14/93. With the mutant, layer 3 runs and the taps are loaded in every slot.
  In the middle of a frame the design does that anyway, so each output quad
  reads the taps loaded in the slot before it, and those are its own. The extra
  loads fall in slots whose collected centre lies outside the frame, and no
  output quad follows them.
* 14/95. With the mutant, the layer-1 window shifts at every window update,
  not only after a column read. Only the last slots of a frame read no column,
  and their layer-1 centres lie below the frame, so layer 1 does not run. The
  next frame's first centre inside the frame runs after at least four of its
  own columns have been shifted through the three-column window.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

The gate-level check of the release run passes 24 of 24 items. Each of the
twelve runs passes on the synthesized netlist and on the routed netlist of
the release layout, each from three random start states and from all ones.
This shows no testbench check that judges an output before reset has acted,
and no dependence of the design on uninitialized state.

Limitations
-----------

This testbench does not simulate scan shift. To keep all runs within the
testbench's time budget, ``FRAME_COUNT`` is not taken through its wrap at
65,536 frames, and frame heights above 16 rows and widths between 32 and 256
other than the workload's are not run. Every run keeps ``cfg_clk`` at the
specified 4 ns, so a configuration clock faster than the core clock is not
exercised, and the six-cycle window of the two-reset rule is shown at the
specified clock periods only. The positive limit of layer 3 (127) is reached
by taps 4, 9, 10 and 17 alone, all in the ``noise`` case, by the reference
model. The other fourteen taps never exceed 127 before the clamp in any case.
In the ``clamp`` case, 8 of the 864 estimates of the kernels under test still
fall below 0 and clamp there. Every pixel of that case changes under a
wrapped tap, so each frame still shows its tap's clamp.
