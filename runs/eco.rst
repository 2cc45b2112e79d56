Timing ECO
==========

``flow/eco.tcl`` repairs the routed database: it reads the routed wires'
parasitics, repairs, legalizes only the new and resized cells, removes the
wires of every net whose pins changed, gives those nets guides of their own
and routes again. Two attempts have been made. Neither produced a repaired
routed database, so the hand-off is made with ``make final ECO=none``, which
passes ``5_route.odb`` on unrepaired and records its timing all the same.

First attempt: incremental global route
---------------------------------------

On the first routed layout (floorplan with abutted weight banks, flow
``e06b236``) the script opened an incremental global route before the
repair. Hold repair stopped in it::

  [WARNING GRT-0304] Fail to restore routing segments from guides for net _011571_. ...
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With ``-allow_congestion`` on both ends the repair went through and touched
541 nets, but the detailed router started from 916,905 markers and was
stopped at 30 GB. That trial is not committed.

The flow's routed timing had no wires
-------------------------------------

The routed slack that the flow reported on that layout (+84.3 ps of setup at
SS, hold -33.1 ps at FF) did not agree with sign-off's (-15.9 ps and
-10.3 ps). Three scratch sessions on that routed database (scripts not
committed) found why:

=========================================================  ==========  =========
Session                                                    SS setup    FF hold
=========================================================  ==========  =========
two corners, ``extract_parasitics`` in the session          (not read)  -33.1 ps
two corners, cut resistance set, one SPEF read per corner   -15.9 ps    -11.4 ps
one corner (FF), sign-off's own SPEF                        (not read)  -10.3 ps
=========================================================  ==========  =========

The technology LEF gives the cut layers no resistance, and
``extract_parasitics`` in a session with two corners annotated neither. The
flow now extracts in a session of its own (``flow/extract.tcl``, with
``flow/rc.tcl``): every cut layer takes the platform's via resistance from
its wire model, and the SPEF file is read into each corner by name. The setup
slack then equals sign-off's, and the FF hold slack is 1.1 ps more
pessimistic. The detailed-route stage no longer reports timing, since an
extraction drops the router's patches from the database that it reads; the
ECO stage's first step extracts ``5_route.odb``.

Second attempt: own guides for the changed nets
-----------------------------------------------

On the second routed layout (banks 0.48 um apart, flow ``ab52aa1``) the
script ran as committed then, without an incremental global route:

1. Extracted timing before the repair (``eco_before``)::

     eco_before: SS setup 6.9 ps (tns 0.0), hold -23.2 ps (tns -23.2)
     eco_before: FF setup 209.1 ps (tns 0.0), hold -12.6 ps (tns -41.1)
     eco_before: 27 slew and capacitance violations

2. One tie cell for each load (``repair_tie_fanout``): 47 TIELO and 6 TIEHI.
   Synthesis ties every constant to one cell, whose net crossed the die, and
   the slew misses at the requantizer and network-sequencer registers are
   all on that net (up to 727 ps at SS on the first layout).
3. A buffer at the centre of the loads of each clock net that gives a
   register more than 55 ps of slew at SS: four nets.
4. ``repair_design`` (5 buffers on 3 nets), setup repair (nothing to do at a
   5 ps margin) and hold repair at a 3 ps margin (177 hold cells).
5. Legalization of the 239 new and resized cells with all others locked,
   and new guides, from M1 to M7 over each net's pins, for the 423 nets
   whose pins changed.

The detailed router then took every tile again. Iteration 0 ended with 2,179
markers after 25 minutes, iteration 1 with 1,506 after another 25 minutes
(30 GB at the peak), and iteration 2 stopped::

  [ERROR DRT-1231] Pin u_exposure_merge.active_b\[288\]$_DFF_P_/D does not have access point

That register was not among the changed cells. The script now keeps one
site clear on each side of every new or resized cell while it legalizes
them, so that no new cell abuts a routed register; that version has not run
yet. At 25 minutes a router iteration, an ECO round costs more than an hour
on this block, which did not fit in the session that made the hand-off.

Open
----

- The ECO has not produced a routed database. The hand-off therefore
  carries the routed misses that ``signoff/pending`` lists.
- Repairing the tie nets and clock slew before detailed routing (in the
  placement and clock stages) would take them out of the ECO altogether; the
  flow does not do that yet.
