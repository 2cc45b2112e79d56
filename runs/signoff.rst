Sign-off of the third routed layout
===================================

``signoff run signoff/ajloun_hdr.toml --record -j 10`` on the layout of
commit ``ccabec6`` (RTL ``faed8b6``, synthesis of ``ee59432``, flow
``47f1b9c`` to detailed routing, ECO of ``ccabec6``), built by
``make views``, ended::

  SIGNOFF PASS ajloun_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, and ``signoff/pending`` is empty. The
released layout is a later one, built from a clean checkout, and its
sign-off is in the run record *Release runs from a clean checkout*, release 1.0, whose
``--record`` run renewed ``runs/signoff.csv``.

============  =======  ======================================================
Check         Verdict  Figure
============  =======  ======================================================
lock, design  pass
bench         pass     265.7 Mpixel/s, 12 runs
coverage      pass     99.8% of lines, 99.7% of branches
mutants       pass     30 of 30, and 19 of 20 in control (1 proved equivalent)
gatesim       pass     four start states a netlist
size          pass     63,658 cells, buffers and ties aside (66,778 synthesized)
structure     pass
crossings     pass
equiv         pass     final netlist equal to the synthesized one, scan_en 0
rtl           pass     every register matched and proved, scan_en 0
placement     pass
grid          pass
macros        pass
routing       pass     76,179 signal nets, no open, short or marker
drc           pass     no marker in a judged rule, on 66 of 330 windows
lvs           pass     SRAMs as black boxes, metal and vias traced
parasitics    pass
power         pass     53.9 mW on the workload at SS
ir            pass     VDD 0.73% (4.62 mV), VSS 0.64%
corners, sdc  pass
constrained   pass
exceptions    pass
slack         pass     setup +1.8 ps at SS, hold +2.0 ps
clocks        pass     clock-pin slew 45.3 ps at TT (limit 60); port skew
                       37.8 ps at SS against 47.1
electrical    pass     worst slew 312 ps against 320
goals         pass
record        written  15 figures
============  =======  ======================================================

Not judged: frozen, rebuilt, levels and faults (nothing is listed for them),
antenna (the kit has no antenna rules). The SRAMs have typical views only, so
every path and every power figure through them is an estimate, as the run's
notes say.

Before this run
---------------

A first whole run on the same route, with the ECO as committed in
``c1ec0bb`` (hold swaps only), ended SIGNOFF FAIL. Setup, hold, slew, IR drop
and rtl passed, which left five pending rows with nothing under them, and
two checks failed:

- structure: the ``constant_output`` allowance for ``reg_rdata[17]`` and up
  matched nothing, because the kept read-data registers now drive those
  outputs. The allowance is removed.
- clocks: port skew of 56.3 ps at SS (48.6 ps at TT) against 47.1 ps, on
  the 64 ``u_weight_loader.data_q`` registers and ``last_q``. The ECO's
  clock step (``eco.rst``) brought them to 37.8 ps.

What changed from the second layout
-----------------------------------

===========  ==============================  ===============================
Check        Second layout (``ea68be3``)     Third layout (``ccabec6``)
===========  ==============================  ===============================
rtl          2,758 registers unmatched       pass
slack        hold -24.0 ps (SS), -13.7 (FF)  setup +1.8 ps, hold +2.0 ps
electrical   27 pins over, on one tie net    pass
clocks       74.4 ps slew at TT, skew 52.4   45.3 ps, skew 37.8 ps
ir           VDD 3.006%                      VDD 0.73%
===========  ==============================  ===============================

The fixes are in ``runs/synth_rtl.rst`` (rtl), ``runs/route.rst`` (tie
cells, clock-slew buffers, input-port hold margin, M7 straps) and
``runs/eco.rst`` (threshold swaps). The drop on VDD fell further than a
static analysis in OpenROAD on the placed database had suggested for the
M7 straps alone (3.33% to 2.74% there, with the flow's own layer
resistances); that analysis is not part of the flow and was not repeated on
the routed layout.
