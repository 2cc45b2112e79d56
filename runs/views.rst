Hand-off views readback
=======================

``make views`` writes the hand-off set of ``ajloun_hdr`` from the signed-off
``6_final.odb``, as the Views section of *Integration notes* lists it. Each
view is now read back in a fresh session of the tool that takes it, and the
rule stops with a non-zero exit when a reader reports an error or a warning
that is not listed, or when a view misses one of the expectations below. A failed readback deletes ``ajloun_hdr_FF.lib``, the
rule's target, so the next ``make views`` builds and checks again. You find
each session's lines in ``logs/7_readback_abstract.log``,
``logs/7_readback_netlist.log`` and ``logs/7_readback_gds.log`` of the
build folder. Every result line starts with ``readback:`` and ends in ``ok``
or ``FAIL`` with its figures. ``make view-timing`` adds one timing session for
each mode and corner after sign-off (``logs/7_readback_timing_MODECORNER.log``,
section *Constraint views against sign-off*).

Readback sessions
-----------------

==========  ==============================================  ===================================================
Session     Reads                                           Passes when
==========  ==============================================  ===================================================
abstract    OpenROAD: the kit's technology LEF,             The macro is 218.700 x 145.800 um. Every port of
            ``ajloun_hdr.lef``, ``ajloun_hdr_SS.lib``,      the Ports table of *Ajloun-HDR interface* is a pin
            ``ajloun_hdr_FF.lib`` and a wrapper netlist     with its direction, edge and layer, and no other
            written from the abstract's pins, linked        signal pin exists. ``VDD`` is a power and ``VSS``
                                                            a ground pin on M9. Every pin of the wrapped macro
                                                            has a Liberty port. Both Liberty views have the
                                                            table's ports and directions, ``VDD`` and ``VSS``
                                                            as supply pins, and exactly the arcs below, each
                                                            on the rising clock edge.
netlist     OpenROAD: technology LEF, the kit's LVT, RVT    The ports equal the Ports table, the inputs
            and SLVT cell LEFs, both SRAM LEFs, the SS      without a load are exactly ``reg_wdata[31:12]``,
            cell and SRAM Liberty views,                    every instance but fillers and taps has a timing
            ``ajloun_hdr.v``, linked                        view, and the seven SRAMs are present.
gds         KLayout (Python module): ``ajloun_hdr.gds``,    The only top cell is ``ajloun_hdr``, its bounding
            ``ajloun_hdr.lef`` and the kit's layer map      box equals the abstract's SIZE at its origin, and
                                                            every label on a label layer names a pin of the
                                                            abstract, lies on one of that pin's layers, inside
                                                            its rectangle and on a pin shape of the layout.
                                                            Every pin of the abstract has a label.
==========  ==============================================  ===================================================

Warnings that the readback accepts, each only with the text given:

=========  ======================================================  ==============================================
Message    Text                                                    Reason
=========  ======================================================  ==============================================
STA-1212   timing group from output port (10 in each SIMPLE        The kit's cell views give some output pins a
           cell view)                                              timing group of their own, which the reader
                                                                   drops.
ORD-2011   LEF master FILLER, FILLERxp5 or TAPCELL of any          Fillers and taps are physical only and have
           flavour has no liberty cell                             no timing view in the kit.
=========  ======================================================  ==============================================

Arcs at the ports
-----------------

Both Liberty views are functional-mode models. A port whose Clock column in
the Ports table names ``clk`` or ``cfg_clk`` is registered at its pin: an
input must carry a setup and a hold arc and an output a clock-to-output
(``rising_edge``) arc, each against that clock alone. The other ports carry
what the table below gives, and the readback holds them to it.

======================  =====================================  ===================================================
Ports                   Arcs in both views                     Why
======================  =====================================  ===================================================
``clk``, ``cfg_clk``    minimum and maximum clock tree path    The model gives the insertion delay of each tree.
``rst_n``               setup to ``clk``, rising edge only     The reset is timed for recovery against a
``cfg_rst_n``           setup to ``cfg_clk``, rising edge      ``set_max_delay`` of 941 ps. The constraints cut
                        only                                   hold at both reset ports, so no hold arc exists.
``scan_en``             none                                   The views hold it at 0 in functional mode.
``scan_in[14:0]``       setup and hold to ``clk``              Budget of half the period. The kit's scan
                                                               flops check SI without a condition on SE.
``scan_in[15]``         setup and hold to ``cfg_clk``          Chain 15 starts with the configuration flops.
``scan_out[15:0]``      clock-to-output from ``clk``           Every chain ends on a core flop.
``reg_wdata[31:12]``    none                                   No register field reaches above bit 11, so these
                                                               inputs end at their pins.
``hdr_tready``          setup and hold to ``clk``              Setup arc at SS -0.024 ns, at FF -0.033 ns.
======================  =====================================  ===================================================

No Liberty view exists for scan shift, so shift timing of a parent rests on
the functional models. Note that *Ajloun-HDR interface* says every input is
registered at its pin. ``reg_wdata[31:12]`` are not, because no field uses
them, and the readback treats them as the only exception.

The timing model writes ``VDD`` and ``VSS`` as signal inputs, which a parent's
tools would take for floating logic inputs. ``flow/views.tcl`` now rewrites
them as ``pg_pin`` groups with a ``voltage_map`` at the library's own voltage
(0.63 V at SS, 0.77 V at FF). Before that change the readback stopped on::

   readback: liberty_SS/ports FAIL (2 faults, first: VSS (input) is not in the Ports table)

Liberty figures against sign-off
--------------------------------

The table below is written by ``scripts/view_ports.py`` from the
functional-mode timing of the whole sign-off run of this layout at SS and FF
(``sta.tsv`` and ``effective.sdc``), the port budgets of the sign-off limits
and the two Liberty views. With ``SIGNOFF`` as the output folder of that run
and ``VIEWS`` as the folder of the views::

   python3 scripts/view_ports.py $SIGNOFF $VIEWS runs/views_ports.rst

For each port and check the script predicts the sign-off slack from the
Liberty figure and the same budget. The external delays of sign-off count
from the clock arrival R of one reference register near the mean (0.4079 ns
for ``clk`` and 0.1383 ns for ``cfg_clk`` at SS, 0.2427 ns and 0.0797 ns at
FF, as ``sta.tsv`` lists them), while the Liberty figures count from the
macro's clock pin. With period T, uncertainty U and external delays D:

============  =====================================
Check         Predicted slack
============  =====================================
input setup   T - U - R - D(max) - Liberty setup
input hold    R + D(min) - U - Liberty hold
output setup  T - U + R - D(max) - clock-to-output
output hold   clock-to-output - R + D(min) - U
============  =====================================

Liberty checks take the larger of the rise and fall values. Clock-to-output
is read at the 6 fF load of the budgets, the larger edge for setup and the
smaller for hold. Each row gives the worst sign-off slack of a group of ports
and the range of ``slack - predicted`` over the group, in ns.

.. include:: views_ports.rst

The differences have these causes:

* The Liberty views carry no on-chip variation. A model written with the
  5% derates of the constraints and one written with them set to 1 were
  identical (a diagnostic session on ``6_final.odb``). Sign-off takes the
  capture clock early and the data late in setup, and the other way in hold,
  so it finds less slack than the model predicts. At the ``clk`` inputs that
  is 40 to 54 ps in setup and 73 to 82 ps in hold at SS, 24 to 31 ps and 38
  to 43 ps at FF. The ``cfg_clk`` inputs, behind a tree of about 130 ps
  instead of about 470 ps (maximum clock tree paths of the SS view), lose 11
  to 17 ps and 38 to 42 ps at SS.
* In hold, the external delay counts from the reference register's early
  arrival, and the prediction uses the late one that ``sta.tsv`` lists. A
  path report of ``raw_tdata[3]`` with the same constraints at SS starts its
  external delay at 365.7 ps, where the same register's late arrival is
  422.7 ps. The session chose another reference register than sign-off did,
  so the figure shows the size of the gap (about 50 ps), not sign-off's own.
* Each output has one clock-to-output table per edge. At ``hdr_tvalid`` the
  latest path starts at the register ``core_reset_q`` and passes an AND gate
  ahead of the output buffer (path report at SS). The table lies above the
  earliest change that sign-off's hold slack implies, by up to 171 ps at
  the ``hdr_*`` outputs and 248 ps at the ``reg_*`` outputs at SS, so a parent's hold
  check at these outputs is optimistic with these views. The ``reg_*``
  outputs were compared, not traced.
* Output setup differs by 2 to 22 ps, less than the 5% derate on the
  clock-to-output would give. The cause was not isolated.
* ``hdr_tready`` is the only input where sign-off finds more hold slack than
  predicted (29 ps at SS, 26 ps at FF). Its worst hold endpoint is the enable of the
  output clock gate (an ICG cell). The cause was not traced.

Sign-off gives no figure for ``scan_en``, which it holds at 0 in functional
mode, for ``reg_wdata[31:12]``, which drive nothing, and for the hold of
``reg_req``, whose endpoint's worst hold path starts elsewhere (``sta.tsv``
keeps one path per endpoint). The resets have no external delay in
sign-off and were not compared.

The readback failing once
-------------------------

A copy of the views was made in a scratch folder ``SCRATCH`` outside the
repository, with the abstract's pin ``hdr_tready`` renamed to
``hdr_tready_n`` and the other views linked unchanged. The readback of that
copy::

   BUILD_DIR=$SCRATCH VIEW_CHECK=abstract openroad -exit -no_init -threads 4 flow/view_check.tcl
   $PYTHON_EXE flow/view_check.py ajloun_hdr $SCRATCH/views/ajloun_hdr.gds $SCRATCH/views/ajloun_hdr.lef

ended with exit 1 from both, on these lines::

   readback: read/liberty_SS FAIL ([WARNING ORD-2002] Liberty cell ajloun_hdr pin hdr_tready_n missing from LEF macro.)
   readback: lef/ports FAIL (2 mismatches, first: hdr_tready missing)
   readback: read/link FAIL ([WARNING STA-0201] .../ajloun_hdr_wrapper.v line 31, instance u_macro port hdr_tready_n not found.)
   readback: link/pins FAIL (1 pins without a timing view, first u_macro/hdr_tready_n)
   readback: abstract 15 passed, 4 failed
   readback: gds/labels FAIL (2 faults, first: label hdr_tready on M5 names no pin of the abstract)
   readback: gds 2 passed, 1 failed

Constraint views against sign-off
---------------------------------

The mode files hold ``scan_en`` only where sign-off reads them, because the
flow times both of its values. The SDC views of the earlier
``flow/views.tcl`` (commit ``c66823e``) were written without that condition,
one for each mode at SS, and the Liberty views were modelled with
``scan_en`` free. ``make view-timing`` now reads ``ajloun_hdr.v`` and
``ajloun_hdr.spef`` in OpenROAD with one corner's cell views, sources one SDC
view, and compares ``sta::worst_slack`` in each direction with the figures
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of the
grade's sign-off report, allowing 0.5 ps.

On the base layout of this build (final DEF and netlist with the SHA-256
sums of release 1.2), against the report of ``signoff run
signoff/ajloun_hdr.toml --only slack``, the views of ``c66823e`` (written by
that commit's ``flow/views.tcl`` into a scratch build folder) and the views
of commit ``da23a90`` gave, in ps:

================  ==========  ======================  ====================
Check             Sign-off    Views of ``c66823e``    Views of ``da23a90``
================  ==========  ======================  ====================
setup, func SS    +25.97      -447.83 **FAIL**        +25.97
hold, func SS     +12.66      +12.66                  +12.66
setup, func FF    +238.21     -77.79 **FAIL**         +238.21
hold, func FF     +9.98       +9.98                   +9.98
setup, shift SS   +722.11     -4977.33 **FAIL**       +722.12
hold, shift SS    +12.66      +12.66                  +12.66
setup, shift FF   +830.20     -4607.29 **FAIL**       +830.20
hold, shift FF    +9.98       +9.98                   +9.98
================  ==========  ======================  ====================

With ``scan_en`` free, its worst paths end at the scan enables of the
register port's pin registers (``u_register_port.wdata_pin_q[1]/SE`` and
the like), which the views time at half the ``clk`` period into
``cfg_clk`` flops. The first form of the mend held ``scan_en`` but still
wrote one SDC view for each mode at SS, and failed setup at func FF by
2.47 ps (+235.74 against +238.21, ``scan_in[14]`` to
``u_register_port.address_q[2]/SI``). Its input delay counts from the
register nearest the mean arrival, which sign-off picks in each corner's
session, so the views are now written one for each mode and corner.

The shift sessions read copies of the sequential cell views without the
clock gates' open condition. With the kit's views as shipped, the shift SS
session gave hold +35.34 ps against +12.66 at sign-off (a diagnostic run of
the same script with the copies left out), because the registers behind the
gates were not timed.

The Liberty views of ``da23a90`` differ from those of release 1.2 only in
the four ``scan_en`` arcs that they no longer carry. The LEF is unchanged.

After the whole sign-off run of each grade (base: ``signoff run --release``,
SIGNOFF PASS; grade 1200: ``signoff run --record``, run record *Speed grade
1200 MHz*, *Rebuild on a new machine*), ``make view-timing`` passed for both
grades with every figure within 0.01 ps of sign-off's:

================  ==================  ==================
Check             Base grade          Grade 1200
================  ==================  ==================
setup, func SS    +25.97              +21.34
hold, func SS     +12.66              +5.00
setup, func FF    +238.21             +164.50
hold, func FF     +9.98               -29.35
setup, shift SS   +722.12             +633.00
hold, shift SS    +12.66              +5.00
setup, shift FF   +830.20             +730.93
hold, shift FF    +9.98               -29.35
================  ==================  ==================

What was run
------------

In the release run (run record *Release runs from a clean checkout*, release 1.0),
``make views`` wrote all eight views from the release layout and passed
every readback: abstract 19 passed, netlist 29 passed, gds 3 passed. The
table above was then written from that run's sign-off timing and views.
Before that, the rule ran on the layout of ``ccabec6`` in a build folder
outside the repository, with the same result, and the failing copy above was
made from those views.

The following were not run or not checked:

* The rule's failure path (deleting the target) was not run through make.
  The failing copy above was read back by the two scripts directly.
* The SPEF and the SDC views are read back by ``make view-timing`` only,
  after sign-off, and only their worst setup and hold slack of each mode and
  corner are compared.
* The routed netlist is linked against the SS cell views only.
* The SRAM cells in the GDS are empty, because the kit has no layout for
  them. The layout readback covers the top cell, its outline and its pin
  labels, not the contents.
* The diagnostic sessions (the derate test and the path reports) ran on
  the layout of ``ccabec6``, outside the repository, and are not part of the
  flow.
