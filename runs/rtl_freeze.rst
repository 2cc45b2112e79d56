RTL freeze
==========

The RTL is frozen at commit ``faed8b6``. Later commits change documents,
tests, constraints and the flow, but no file under ``rtl/``. A change to the
frozen RTL from now on is an ECO: the frozen RTL and scripts stay as they are,
and the change is a patch under ``eco/`` that make applies to a copy.

The freeze was taken on these results, from the CI run of commit ``598d992``
(frozen RTL with the synthesis mapping target of 650 ps) in a clean clone:

==============================  ==========================================
Check                           Result
==============================  ==========================================
Bench, twelve runs              16 of 16 items, 265.7 Mpixel/s
Coverage                        99.8% of lines, 99.7% of branches
Mutants                         30 of 30, control 19 of 20
Four-state reset simulation     no unknown control output
Placement                       65,183 cells synthesized, 13,244 flops
Scan shift                      16 chains of 827 or 828 flops
Early sign-off                  sdc, constrained, exceptions and taps pass
Floorplan check                 26 passed, 0 failed
==============================  ==========================================

The surviving control mutant (``rtl/weight_loader.sv``, the completeness mark
of the inactive bank) is discussed in the verification guide. No test at the
ports has been found that shows it.
