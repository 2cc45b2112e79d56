Timing ECO
==========

``flow/eco.tcl`` is meant to repair the last misses on the routed database:
it extracts the wires, repairs setup and hold, legalizes only the new and
resized cells, removes the wires of every net whose pins changed and routes
those nets again. On the frozen placement the routed design met setup
(+84.3 ps at SS) and missed hold on 1,206 endpoints, so the ECO had to add
hold cells. Neither of two attempts produced a routed database.

The committed script opens an incremental global route before the repair.
Hold repair then stopped in it, because the routed wires count as blockages
there::

  [WARNING GRT-0304] Fail to restore routing segments from guides for net _011571_. ...
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A trial with ``-allow_congestion`` on both ends of the incremental route got
through the repair, which left some hold checks open and touched 541 nets::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  eco: 541 nets routed again

The detailed router, however, started from 916,905 markers and had reached
40% of its first iteration after 9 minutes and 30 GB, so it was stopped.
That trial is not committed.

The final database, GDS and views of the frozen placement were therefore made
from ``5_route.odb``, copied by hand to ``5_2_eco.odb``, and carry the routed
hold misses (-48.8 ps at SS and -33.1 ps at FF). The next attempt should
follow the known recipe for a routed block: read the database without an
incremental global route, repair hold with the extracted parasitics, keep the
unchanged cells locked, remove the wires of the touched nets, and give the
detailed router fresh guides only for those nets.
