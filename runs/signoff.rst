Sign-off of the second routed layout
====================================

One whole ``signoff run signoff/ajloun_hdr.toml --record -j 6`` on the layout
made by ``make views ECO=none`` (floorplan ``ab52aa1``, flow ``ea68be3``, RTL
``faed8b6``): routed with no marker, filled and streamed, with no ECO. It wrote
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, because seven rows of
``signoff/pending`` no longer had anything failing under them; those rows have
been removed since. A second whole run with the new pending list and the same
layout ended SIGNOFF OPEN: 23 checks pass, and rtl, ir, slack, clocks and
electrical are open, each under its pending row.

============  =======  ======================================================
Check         Verdict  Figure
============  =======  ======================================================
lock, design  pass
bench         pass     265.7 Mpixel/s
coverage      pass
mutants       pass
gatesim       pass     synthesized and final netlists (only the stale row
                       failed)
size          pass     65,183 cells synthesized
structure     pass     (only the stale row failed)
crossings     pass     (only the stale row failed)
equiv         pass     final netlist equal to the synthesized one, scan_en 0
rtl           open     2,758 of 13,612 registers unmatched or not proved
placement     pass
grid          pass
macros        pass
routing       pass     no marker (only the stale row failed)
drc           pass     66 of 330 windows
lvs           pass     SRAMs as black boxes
parasitics    pass     every loaded net annotated (only the stale row failed)
power         pass     53.3 mW (only the stale row failed)
ir            open     VDD 3.006% against 3%
corners, sdc  pass
constrained   pass
exceptions    pass
slack         open     setup +6.9 ps at SS; hold -24.0 ps at SS (1 endpoint),
                       -13.7 ps at FF (24 endpoints), scan inputs
clocks        open     15 clock pins up to 74.4 ps at TT (limit 60); port
                       skew 52.4 ps against 47.1 ps on one register
electrical    open     27 pins over 320 ps, all on one tie net
goals         pass
record        written  15 figures
============  =======  ======================================================

Not run or not judged: frozen, rebuilt, levels and faults (nothing is listed
for them), antenna (the kit has no antenna rules).

The rtl check lists 2,757 registers as unmatched, among them
``u_kernel_apply.estimate_q`` and ``u_lane_array.g_group[1].distribution_q``,
and one (``u_weight_loader.load_index_q[0]``) whose next state differs. equiv
proves the same final netlist equal to the synthesized one, so the difference
lies between the RTL as the check reads it and synthesis. Its cause has not
been found; it stays open in ``signoff/pending``.
