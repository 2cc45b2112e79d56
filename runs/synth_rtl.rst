Register names against the RTL
===============================

On the second routed layout the ``rtl`` check of ``signoff`` left 2,758 of
13,612 registers unmatched or unproved, while ``equiv`` proved the same
netlist equal to the synthesized one. The fault therefore lay between the
RTL and synthesis. Two synthesis steps caused it. Both are fixed in
``flow/synth.tcl``, and the RTL is unchanged.

Runs
----

Each run is ``signoff run --only rtl`` with a configuration that differs from
``signoff/ajloun_hdr.toml`` only in its ``[files]`` paths, pointed at a
database of the flow's own stages (outside the repository). A run takes
about four minutes.

==================================  ===========  ======================================
Netlist                             Registers    rtl check
==================================  ===========  ======================================
``3_place.odb``, synthesis before   13,612       FAIL: 2,758 differ, 46 RTL registers
                                                 without partner
``2_floorplan.odb``, ``-keepdc``    13,665       FAIL: 1,124 differ, 4 RTL registers
                                                 without partner
``2_2_tapcell.odb``, ``-keepdc``    13,665       PASS (6 of 6 items)
and ``memory_collect``
==================================  ===========  ======================================

Causes
------

Yosys merged registers whose inputs are equal and dropped registers whose
input is constant. Group 1's enables in the network sequencer (its
``valid_q`` bits and ``group_busy[1]``) were merged with group 0's, and low
sum bits such as
``u_kernel_apply.kernel_sum_q[0]`` and ``u_exposure_merge.blend_sum_q[0]``
became constants. Both steps are legal only from a reset state. The check
compares next states from any matching start state, so an RTL register
without a partner is free there, and every register that it feeds differs.
The first report named 46 such registers, and the differences spread from
them through the lanes of group 1 and the kernel path. Every ``opt``,
``opt_expr`` and ``wreduce`` step of the synthesis now runs with
``-keepdc``, which keeps those registers.

The second run left ``u_weight_loader.load_index_q``, a two-word array.
``memory -nomap`` widened its two write ports into one 8-bit word named
``load_index_q[0]``, while the check reads the words as
``load_index_q[0]`` and ``load_index_q[1]``. Its loads, the requantizer's
parameter registers, then differed (1,123 registers). Arrays are now only
collected into memories (``memory_collect``) before they are mapped to
registers.

Cost
----

The netlist holds 421 more flops and 1,595 more cells (66,778 against
65,183), and the floorplan grows from 217.080 x 144.720 um to
218.700 x 145.800 um at the same 53% starting utilization. Placement then
ties 378 constant register inputs low and 6 high, each with a tie cell of its
own.

Not yet run
-----------

The check has passed only on the floorplan netlist. It is judged on the
final netlist in the whole ``signoff`` run of the layout built from this
synthesis (``runs/signoff.rst``).
