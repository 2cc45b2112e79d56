First sign-off of the routed layout
===================================

The first routed and filled layout of the frozen netlist went through the
sign-off checks before its ECO stage had repaired anything. LVS, DRC,
placement, grid, macros, corners and the constraint checks pass. Timing misses
by a few picoseconds, and one fault of the clock stage stops every check that
reads the routed netlist.

How it was run
--------------

``6_final.odb`` and ``6_final.gds`` as ``make final`` wrote them at 04:01 from
the route of the frozen placement (RTL ``faed8b6``, flow ``e06b236``). The ECO
stage had stopped with ``[ERROR GRT-0232] Routing congestion too high`` in its
incremental global route, so the final stage took the routed database
unrepaired. The files were copied aside and ``signoff run`` was given them
through a configuration that differs from ``signoff/ajloun_hdr.toml`` only in
those two paths. The groups ran side by side, each with its own ``--out``:
``timing``, ``layout``, ``decks``, ``logic`` and ``gatesim``. The bench,
coverage and mutants were not rerun here: they passed in CI on the same RTL
(commit ``598d992``). The checks ``lock``, ``goals`` and ``record`` were not run.

Results
-------

============  =======  ======================================================
Check         Verdict  Figure
============  =======  ======================================================
drc           pass     66 of 330 windows; 37,111 markers in 15 stock rules
lvs           pass     SRAMs as black boxes
placement     pass
grid          pass
macros        pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
routing       fail     1 M4 spacing marker where the weight banks abut
slack         fail     setup -15.9 ps at SS (2 endpoints), hold -10.3 ps at
                       FF (51 endpoints)
clocks        fail     6 clock pins at 74.4 ps slew at TT, limit 60 ps; port
                       skew passes
electrical    fail     35 data pins over 320 ps of slew, worst 683 ps
parasitics    fail     58 nets unrouted
power, ir     error    netlist cannot be read
equiv, rtl    error    netlist cannot be read
structure     error    netlist cannot be read
crossings     error    netlist cannot be read
gatesim       error    12 synthesized-netlist runs pass; routed netlist
                       cannot be read
============  =======  ======================================================

.. code-block:: text

   fail setup/func/SS: -0.015861 ns (at least 0), core_reset_q$_DFF_P_/QN to
     u_exposure_merge.g_pending[61].u_gate_a.u_icg/ENA; 2 of 27650 endpoints miss
   fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: bank0_read_data[0]
     and inst:u_weight_bank1.u_macro at 35.392 72.744 um
   error run: yosys exited with 1: final.v:240505: ERROR: Cannot add cell
     `\clk_root8415' because a signal with the same name was already created

Diagnosis
---------

The clock stage drives the tree from a buffer at the ``clk`` pin, and its
instance and its output net both received the name ``clk_root8415``. Verilog
gives instances and nets one name space, so the netlist that ``signoff``
writes cannot be read back, and every check that starts from it stops. The
same buffer and the branch delay buffers of that stage were also left
without wires, which the parasitics check shows. Both are faults of the flow,
not of the design: the clock stage must name each inserted buffer apart from
every net, and the buffers must exist before global routing.

The timing misses are the ones that the ECO stage exists for. The setup path
starts at the core reset register, whose clock arrives late, and ends on a
merge-table clock-gate enable. The hold misses are on scan inputs at FF. The
slew misses are a group of requantizer carry registers driven across the
lane array.

What is open
------------

Every miss above stands in ``signoff/pending`` with its figure. The ECO stage
has to pass its incremental global route, rename the clock buffers, route the
58 nets and repair setup, hold and slew; then one whole ``signoff run`` with
``--record`` follows.
