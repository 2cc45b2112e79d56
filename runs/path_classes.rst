Path classes of the release layout
==================================

The release layout meets setup at SS and hold at FF by 2.0 ps. This record
sorts its worst paths by kind, so that you can see where that margin goes.
``scripts/path_classes.tcl`` reads a routed database at both corners with the
flow's functional constraints and takes four sets of paths, one per endpoint:
the 50 worst setup paths at SS, the 50 worst hold paths at FF, and the 20
worst of each among paths that start or end at an SRAM. Every path is put in
the first class of this table that matches it.

======================  =========================================================
Class                   Path
======================  =========================================================
clock-gate enable       ends on a pin of an ICG cell, or is a gating check
into SRAM               ends on a ``fakeram_256x64`` or ``fakeram7_64x256``
out of SRAM             starts at one of the SRAMs
scan input              ends on the ``SI`` pin of a scan flop
port                    starts at an input or ends at an output
register to register    any other path
======================  =========================================================

For the worst path of each class the script prints the launch and capture
clock arrival, each counted from its own clock edge, and the data delay from
the launch clock pin to the endpoint. An input port launches at the register
that its input delay refers to, so its data delay contains the budget.

You run it with ``make path-classes``. By default it reads
``build/ajloun_hdr/6_final.odb`` with the parasitics of the sign-off run
(``build/signoff/GRADE/parasitics/SS.spef`` into SS and ``FF.spef`` into FF;
the release runs recorded here wrote them under ``build/signoff/full``).
``PATH_DB`` and ``PATH_SPEF`` name another database and its SPEF, which then
serves both corners unless ``PATH_SPEF_FF`` names a second one for FF. The script fails on a missing database, SPEF or Liberty
file, a SPEF older than its database, a driver without parasitics and an
empty set.

Run
---

The script was run on release 1.0 twice. The first run read ``6_final.odb``
with the sign-off parasitics, which sign-off extracts once and writes for
every corner because the kit has one set of extraction rules. The second read
``5_2_eco.odb`` with the flow's own ``5_2_eco.spef``. Both printed the same
tables and worst paths, line for line. Their worst setup and hold slack agree
with the sign-off figures (+1.992 ps and +1.988 ps).

=====================  ==============  ==============  ==============  ==============
Paths (worst, ps)      Setup at SS     Hold at FF      SRAM setup, SS  SRAM hold, FF
=====================  ==============  ==============  ==============  ==============
clock-gate enable      0               0               0               0
into SRAM              0               0               20 (216.0)      20 (4.4)
out of SRAM            0               0               0               0
scan input             0               35 (2.0)        0               0
port                   19 (4.0)        0               0               0
register to register   31 (2.0)        15 (2.0)        0               0
slack of the set       2.0 to 17.0     2.0 to 2.7      216.0 to 426.1  4.4 to 8.6
=====================  ==============  ==============  ==============  ==============

.. code-block:: text

   path_classes:   worst register to register: u_network_sequencer.step_q[23]$_DFF_P_/QN to u_requantizer.g_pipe[1].low_carry_q[9]$_DFF_P_/D, slack 2.0 ps, launch clock 433.8 ps, capture clock 366.5 ps, data 829.8 ps
   path_classes:   capture minus launch clock over 50 clocked paths: mean -54.9 ps, -70.7 to -33.1 ps
   path_classes:   worst scan input: u_lane_array.g_group[0].distribution_q[22]$_DFF_P_/QN to u_weight_loader.count_q[8]$_SDFFE_PP0P_/SI, slack 2.0 ps, launch clock 240.4 ps, capture clock 266.5 ps, data 38.9 ps
   path_classes:   capture minus launch clock over 50 clocked paths: mean 32.8 ps, 17.4 to 48.7 ps
   path_classes:   worst into SRAM: u_row_sequencer.column_q[134]$_DFF_P_/QN to u_raw_rows2.u_macro/wd_in[6], slack 4.4 ps, launch clock 223.5 ps, capture clock 230.8 ps, data 52.4 ps
   path_classes:   worst path out of an SRAM 116.0 ps, into an SRAM 4.4 ps

Where the margin goes
---------------------

Skew costs setup on all 50 of the worst setup paths. Their capture clock
arrives 33.1 to 70.7 ps before the launch clock (54.9 ps on average), within
the 98.3 ps spread of the gated register clock pins at SS that
``make targets`` reports. On the worst path the register behind
``u_requantizer.g_pipe[1].u_tree_gate`` is clocked 67.3 ps ahead of
``u_network_sequencer.step_q[23]``, so its 829.8 ps of data has 67.3 ps less
of the 941 ps period. The worst port path, ``wgt_tdata[10]``
against its 470 ps budget, loses 34.8 ps the same way. It also passes three
hold cells that hold repair put there:

.. code-block:: text

   104.5 1012.7 v hold13181/Y (HB4xp67_ASAP7_75t_R)
   109.7 1122.4 v hold9245/Y (HB4xp67_ASAP7_75t_R)
   129.9 1283.4 v hold9246/Y (HB4xp67_ASAP7_75t_R)

Hold has no margin to spare. The 50 worst hold paths all lie between 2.0 and
2.7 ps, and 35 of them (70%) are scan inputs, where the ``QN`` of a flop
feeds the next flop of its chain. Their capture clock arrives 17.4 to 48.7 ps
after the launch clock, which takes most of their short data delay. On the
worst one, 26.1 ps of skew and 8 ps of uncertainty stand against 38.9 ps of
data. The other 15 are short functional hops such as the apply window's
column shift, with 37.4 ps of data against 37.5 ps of skew.

The SRAM paths lose hold only on the way in. The 20 worst SRAM hold paths all
end on SRAM inputs, the worst at 4.4 ps on ``wd_in[6]`` of ``u_raw_rows2``,
while the worst path out of an SRAM holds by 116.0 ps. On these 20 paths the
SRAM clock pin arrives 7.3 to 10.0 ps after the launching register, although
each SRAM leads the mean register at FF by 12.1 to 46.7 ps (``make
targets``). The 4.4 ps is short of the 25 ps that the ECO stage aims at on
SRAM paths. Setup into the SRAMs pays 100.3 to 121.8 ps of skew for the SRAM
lead and still keeps 216.0 ps. Every SRAM figure rests on the typical-only
SRAM views, so it is an estimate.

No clock-gate enable is among the worst paths of any set.

Failure and limits
------------------

To show the failure, the script was run once with ``PATH_SPEF`` naming
``build/ajloun_hdr/6_final.spef``, which the flow does not write. It stopped
before reading the database, and make returned an error:

.. code-block:: text

   CHECK path_classes FAIL: missing /var/cache/ajloun_hdr/clean3/build/ajloun_hdr/6_final.spef
   make: *** [scripts/checks.mk:38: path-classes] Error 1

Only the functional mode was examined, with the flow's constraints, in which
``scan_en`` is free and its paths are multicycle. Shift mode and the sign-off
constraints (``scan_en`` held at 0) were not run through the script. Paths
outside the four sets were not classed.

Release 1.1
-----------

The same script read the layout of release 1.1 (``6_final.odb`` of the flow
of commit ``b6bcbae``, with the parasitics of its whole
``signoff run --record``).

=====================  ==============  ==============  ==============  ==============
Paths (worst, ps)      Setup at SS     Hold at FF      SRAM setup, SS  SRAM hold, FF
=====================  ==============  ==============  ==============  ==============
clock-gate enable      1 (52.6)        0               0               0
into SRAM              0               0               20 (183.1)      20 (23.2)
out of SRAM            0               0               0               0
scan input             0               45 (10.0)       0               0
port                   0               0               0               0
register to register   49 (26.0)       5 (11.0)        0               0
slack of the set       26.0 to 53.7    10.0 to 11.2    183.1 to 416.7  23.2 to 26.6
=====================  ==============  ==============  ==============  ==============

.. code-block:: text

   path_classes:   worst register to register: u_network_sequencer.step_q[23]$_DFF_P_/QN to u_requantizer.g_pipe[1].low_sum_q[9]$_DFF_P_/D, slack 26.0 ps, launch clock 347.7 ps, capture clock 295.6 ps, data 810.6 ps
   path_classes:   capture minus launch clock over 50 clocked paths: mean -51.2 ps, -132.1 to -38.5 ps
   path_classes:   worst scan input: u_exposure_merge.active_b[280]$_DFF_P_/QN to u_exposure_merge.g_pending[44].entry_b_q[0]$_DFF_P_/SI, slack 10.0 ps, launch clock 189.8 ps, capture clock 221.4 ps, data 40.3 ps
   path_classes:   worst into SRAM: u_weight_loader.g_part[0].part_q[28]$_DFF_P_/QN to u_weight_bank0.u_macro/wd_in[28], slack 23.2 ps, launch clock 182.3 ps, capture clock 187.2 ps, data 76.5 ps

The worst setup path starts at the same register as in release 1.0, and its
capture clock still arrives 52.1 ps before the launch clock (295.6 against
347.7 ps at SS). Skew still costs every one of the 50 worst setup paths
38.5 to 132.1 ps, and port paths have left the set. Why these branches
stay apart was not traced further. The hold set is still mostly scan inputs
(45 of 50), with the worst at the ECO's 10 ps and the capture clock 10.1 to
49.0 ps after the launch clock. The SRAM hold set ends on the weight banks,
whose clock arrives between 3.5 ps before and 4.9 ps after the registers
that write them, so the planned lead is absent there. Setup into the SRAMs
fell from 203.0 ps on the first release 1.1 layout (``9521d3c``) to
183.1 ps, because the ECO returned SLVT cells to LVT where setup had room.
The first layout's sets were otherwise alike: 39 scan inputs in the hold
set, all at 10.0 to 10.2 ps.
