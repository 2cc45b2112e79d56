Release runs from a clean checkout
==================================

Each released layout was built by ``make signoff`` in a fresh clone of
``main``, with ``build/`` linked to an empty folder under ``/var/cache`` and
an empty ``HOME``. OpenROAD ran on four threads in every stage but the
detailed route. Nothing was done by hand between the stages.

Release 1.2
-----------

Release 1.2 changes the testbench, the model cases and the documents, and
keeps the RTL, the flow and the views of release 1.1. On a new machine the
project checkout at commit ``b086f9e`` rebuilt the layout with ``make``
(``6_final.gds`` and the views, about 2 h 15 min) and then ran the whole
``signoff run --record -j 10``, in 17 min 40 s with a peak of 11.1 GB. It
ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 518 s
  PASS  mutants      2 of 2 items passed, 1038 s
  PASS  gatesim      24 of 24 items passed, 881 s
  figures: ... wire_length_um=5.8078e+05 power_mw=53.756 period_ns=0.941 setup_slack_ns=0.025966 hold_slack_ns=0.00998 ...
  SIGNOFF PASS ajloun_hdr: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv`` with every figure equal to release 1.1's, so
the file did not change. The committed LEF is equal to the build's byte for
byte, and both Liberty views are equal apart from their header comment. The
clock report gives the port-register skew of this layout as 22.66 ps at SS
for ``clk`` (limit 47.05 ps, ``u_stream_frontend.output_q[61]`` earliest,
mean arrival 335.2 ps), 16.0 ps at TT and 14.4 ps at FF, and 4.2 ps at SS
for ``cfg_clk``.

The release 1.1 build is not on this machine, so its DEF and netlist were
not compared file to file. The checkout's final DEF from its ``DESIGN``
line on and its final netlist have these SHA-256 sums::

  60f997880d816fa586dc9da0a94c241aef0cddf925965358e58bb46e870464be  6_final.def (from DESIGN on)
  4c70c7cba10a065f4b953e72115470ee64c535b828e3be2c584c49c2520a223d  6_final.v

``make signoff`` then ran in a fresh clone of commit ``e30fe17`` placed
beside the project checkout, so its ``lock`` check compared the locked
files, with ``build/`` linked to an empty folder under ``/var/cache`` and an
empty ``HOME``. The detailed route ran on twelve threads. It took
2 h 23 min 14 s, its largest process peaked at 30,981,276 kB of resident
memory (``/usr/bin/time -v``), and ``make`` exited 0. It ended::

  eco: 2636 SLVT cells returned to LVT
  timing: SS setup 26.0 ps (tns 0.0), hold 12.7 ps (tns 0.0)
  timing: FF setup 245.6 ps (tns 0.0), hold 10.0 ps (tns 0.0)
  CHECK four_state PASS
  CHECK scan_shift PASS
  CHECK targets PASS
  29 passed, 0 failed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 133 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ajloun_hdr: 30 passed; not applicable: frozen, antenna, levels, faults

(``29 passed, 0 failed`` is the chain check on ``4_cts.odb``.) Its figures
equal those of the checkout's record run (setup +25.97 ps, hold +9.98 ps,
53.756 mW, 580,779 um of wire), and its final DEF from the ``DESIGN`` line on
and its final netlist have the SHA-256 sums above, so they equal the
checkout's build byte for byte. This is the release run of release 1.2.

Release 1.0
-----------

The detailed route ran on eight threads. The first run, at commit
``4fb0439``, ended SIGNOFF PASS with ``make checks``
passing after 2 h 13 min. On its layout one register input still lay within
10% of the slew limit (293.1 ps against 320 ps at SS, run record *Nets near
the slew limit*), so the ECO stage was given a slew step (commit
``3dad5c3``). ``make signoff`` was then run again in the same clone at that
commit. The stage stamps of synthesis to detailed routing were unchanged, so
it rebuilt from the ECO stage on, and ended:

.. code-block:: text

   eco: 1 pins at 288 ps of slew or more, 1 driver swaps, worst of them now 269.7 ps
   timing: SS setup 2.0 ps (tns 0.0), hold 10.4 ps (tns 0.0)
   timing: FF setup 243.2 ps (tns 0.0), hold 2.0 ps (tns 0.0)
   readback: abstract 19 passed, 0 failed
   readback: netlist 29 passed, 0 failed
   readback: gds 3 passed, 0 failed
   CHECK four_state PASS
   CHECK scan_shift PASS
   CHECK targets PASS
   SIGNOFF PASS ajloun_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The second ``make signoff`` took 23 min 21 s.

Every figure of the release below comes from this second run. Nothing that
the flow builds from has changed after ``3dad5c3``, because later commits
touch only documents and run records. Between the two runs, commit
``be9c957`` changed only ``scripts/check_floorplan.tcl``, which no stage
reads.

Stages
~~~~~~

Start and end are the times at which each stage wrote its input stamp and
closed its log. Memory is the largest resident size of the stage's tool,
sampled every 15 s.

==================  ==========  ===========  ===========  ======================================
Stage               Commit      Time         Peak memory  Summary
==================  ==========  ===========  ===========  ======================================
synthesis           4fb0439     1.3 min      2.1 GB       66,778 cells, 13,665 flops
floorplan, scan     4fb0439     0.1 min      0.9 GB       53.08% on the frozen outline
power grid          4fb0439     0.8 min      0.9 GB       every shape of VDD and VSS connected
placement           4fb0439     7.6 min      2.2 GB       4,992 slice registers, 16 chains
clock tree          4fb0439     5.2 min      2.0 GB       clk 402.4 to 500.0 ps at SS
global route        4fb0439     5.7 min      2.5 GB       no overflow, 25.19% of the tracks
detailed route      4fb0439     89.3 min     28.0 GB      0 markers after 7 iterations
ECO                 3dad5c3     4.8 min      2.7 GB       46 hold, 4 setup, 1 slew swap
fill and GDS        3dad5c3     1.5 min      1.6 GB
views and readback  3dad5c3     4.8 min      1.7 GB       abstract 19, netlist 29, GDS 3 passed
sign-off, checks    3dad5c3     11.9 min     9.3 GB       SIGNOFF PASS, checks PASS
==================  ==========  ===========  ===========  ======================================

The first run took 2 h 12 min 42 s of wall time, and its largest process
(the detailed router) peaked at 28.3 GB (``/usr/bin/time -v``).

Global route repaired setup and hold twice. The first round left FF hold at
-2.0 ps after the incremental route, and the second took it to +3.0 ps with
108 more hold cells. Setup at SS was +1.9 ps after repair. The router's
markers fell from 21,104 after iteration 0 to 2,645, 1,731, 48, 2, 2 and 0.

Against the layout of ccabec6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==============  ==============
Figure                         ``ccabec6``     Release
=============================  ==============  ==============
setup slack, SS                +1.8 ps         +2.0 ps
hold slack, FF                 +2.0 ps         +2.0 ps
hold slack, SS                 +3.2 ps         +10.4 ps
port skew, clk at SS           37.8 ps         36.2 ps
clock-pin slew, TT             45.3 ps         45.4 ps
worst data slew, SS            312.0 ps        287.6 ps
static IR drop, VDD / VSS      0.73% / 0.64%   0.74% / 0.64%
power on the workload, SS      53.9 mW         53.9 mW
cells, synthesized             66,778          66,778
cells without buffers, ties    63,658          63,658
cells, final                   75,166          75,225
wire length                    562 mm          562 mm
=============================  ==============  ==============

The differences come from four changes to the flow, each made for a finding
on the layout of ``ccabec6``:

- The memory grid's top halo is 1.9 um, so the first rail over each SRAM
  has its via stacks (run record *Static IR drop of the second and third
  layouts*). The placement and clock-tree reports read the same with the
  old halo (commit ``896d6f9``) as with the new one.
- Each ``scan_out`` buffer is placed beside its chain's tail, and global
  route repairs slew to 10% under the limit (run record *Nets near the slew
  limit*).
- Global route repeats its repair until setup and hold hold on the new
  route, because the incremental route after the first repair moved FF hold
  by 25 ps.
- The ECO stage brings any pin within 10% of the slew limit back under it by
  a faster flavour of its driver.

Notes
~~~~~

The clone lay outside the project's parent folder, so ``signoff`` found no
locked limits to compare there, and its ``lock`` check read N/A. The lock
was compared by ``signoff run --only lock`` from the project's checkout,
which passed 2 of 2 items, and by the whole ``--record`` run below.

The whole ``signoff run signoff/ajloun_hdr.toml --record -j 10`` was then
run from the project's checkout on the release build, and ended::

  SIGNOFF PASS ajloun_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``lock`` check passed 2 of 2 items, and every figure it wrote to
``runs/signoff.csv`` equals the release run's (setup +1.992 ps, hold
+1.988 ps, 53.92 mW, 562,367 um of wire).

Release 1.1
-----------

``make signoff`` ran in a fresh clone of commit ``b6bcbae`` placed beside
the project checkout, so its ``lock`` check compared the locked files, with
``build/`` linked to an empty folder under ``/var/cache`` and an empty
``HOME``. The detailed route ran on twelve threads. It took 2 h 05 min 08 s,
its largest process peaked at 31,114,968 kB of resident memory
(``/usr/bin/time -v``), and ``make`` exited 0. It ended::

  eco: 2636 SLVT cells returned to LVT
  timing: SS setup 26.0 ps (tns 0.0), hold 12.7 ps (tns 0.0)
  timing: FF setup 245.6 ps (tns 0.0), hold 10.0 ps (tns 0.0)
  CHECK four_state PASS
  CHECK scan_shift PASS
  CHECK targets PASS
  29 passed, 0 failed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ajloun_hdr: 30 passed; not applicable: frozen, antenna, levels, faults

(``29 passed, 0 failed`` is the chain check on ``4_cts.odb``.) Every
figure equals that of the whole ``signoff run --record`` of trial 5 in the
project checkout (setup +25.97 ps, hold +9.98 ps, 53.756 mW, 580,779 um of
wire). The clone's final DEF, apart from its header lines, and its final
netlist are equal byte for byte to those of the checkout's build. This is
the release run of release 1.1.

Five more DRC draws (``signoff run --only drc --seed N -j 2``, seeds 11 to
15) on the checkout's build of this layout each passed, in 18 to 23 min
each, with no judged marker.

First layout of release 1.1
---------------------------

``make signoff`` ran in a fresh clone of commit ``9521d3c`` placed beside
the project checkout, so its ``lock`` check compared the locked files, with
``build/`` linked to an empty folder and an empty ``HOME``. The detailed
route ran on twelve threads. It took 1 h 50 min 51 s, and its largest
process peaked at 30.5 GB (``/usr/bin/time -v``). It ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL ajloun_hdr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

with ``make checks`` passing. Every figure equals that of the whole
``signoff run --record`` of trial 4 (setup +25.82 ps, hold +9.98 ps,
53.961 mW, 580,779 um of wire). The ``rebuilt`` check failed on the FF
Liberty view alone::

  fail views/ajloun_hdr_FF.lib: 12 entries differ from build/ajloun_hdr/views/ajloun_hdr_FF.lib: ajloun_hdr/scan_en/timing/related_pin (cfg_clk against clk), ...

Both views hold the same four ``scan_en`` arcs, two to ``clk`` and two to
``cfg_clk`` with equal figures, but the model writer put them in a
different order in the two runs, and the check compares the entries in
order. ``flow/views.tcl`` now sorts the timing groups of each pin by related
pin and timing type (commit ``e0886e9``); sorted, the clone's FF view and
the committed one are equal byte for byte. The sort was seen failing on a
view cut inside a timing group.

Five more DRC draws (``signoff run --only drc --seed N``, seeds 11 to 15)
on this layout each passed 3 of 3 items, in 17 to 19 min each.
