# Ajloun-HDR

Ajloun-HDR reconstructs linear HDR from a quad-Bayer sensor stream in which
three exposures are interleaved in a fixed zigzag. For every 2x2 quad a small
INT8 network on 32 multiply-accumulate lanes predicts eighteen interpolation
taps, a kernel-apply unit estimates the two exposures that each pixel lacks,
and the exposure merge blends the three into four 20-bit linear pixels. The
block takes one quad every 16 cycles of a 941 ps clock (265.7 Mpixel/s) and
is built as one flat ASAP7 macro, `ajloun_hdr`, of 218.700 x 145.800 um with
seven SRAMs.

<img src="runs/layout_final.png" alt="Routed layout of release 1.1" width="480">

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and stream rules are in [doc/interface.rst](doc/interface.rst),
and [doc/integration.rst](doc/integration.rst) says how to connect, time and
power the macro. The views that a parent design builds against are in
[views/](views/README.rst).

## Speed grades

The block comes in two speed grades, each a sign-off level of its own, with
the same RTL (`faed8b6`), outline, pins, supply pins and SRAM placement
([doc/specification.rst](doc/specification.rst), *Speed grades*). Build
either with make: without `GRADE` a target builds the base grade; `make
GRADE=ajloun_hdr_1200 TARGET` builds the 1200 MHz grade into
`build/ajloun_hdr_1200/`, with its views in `views/1200/`.

| Grade | Level | `clk` | Throughput | Setup at SS | Hold at FF | Power (workload, SS) | Status |
|---|---|---|---|---|---|---|---|
| base | `ajloun_hdr` | 941 ps | 265.7 Mpixel/s | +25.97 ps | +9.98 ps | 53.756 mW | signed off, release 1.2 |
| 1200 MHz | `ajloun_hdr_1200` | 833 ps | 300.1 Mpixel/s | +21.34 ps | **-29.35 ps on 2 endpoints** | 58.635 mW (limit 66) | **not signed off**: 27 checks pass; hold at FF, one port register's skew (59.0 ps against 41.65) and the clock-pin slew of two registers (85.1 ps at TT against 60) stand open in `signoff/pending` |

The base grade's figures are release 1.2's, whose layout the checkout
rebuilt at `c66823e` and signed off again with the views of `da23a90`
(`signoff run --release`, SIGNOFF PASS, 30 checks). The grade's figures come
from the whole `signoff run --record` of its layout as rebuilt on a new
machine by the flow of `c66823e`, with the views of `da23a90`
([runs/grade_1200.rst](runs/grade_1200.rst), *Rebuild on a new machine*).
That layout differs from the grade's first build at the clock stage. Its
views in `views/1200/` are built from that layout, which is **not signed
off**. Its abstract equals the base grade's in size, pins and supply pins
(`make GRADE=ajloun_hdr_1200 lef-match`). The grade closes setup with useful
skew on 42 gated branches at the clock stage and the base grade's repair;
the study, the three attempts and the open items are in
[runs/grade_1200.rst](runs/grade_1200.rst), and its routed layout in
[runs/layout_1200.png](runs/layout_1200.png). Release 1.3, which makes both
grades from a fresh clone in series, has not been run.

## Releases

| Release | Commit | Layout built by | Run that built it |
|---|---|---|---|
| 1.2 | `e30fe17` (tag `v1.2`); its records end at the commit that adds this row | the flow of `b6bcbae`, unchanged | `make signoff` in a fresh clone of `e30fe17` ([runs/release.rst](runs/release.rst), *Release 1.2*) |
| 1.1 | `b6bcbae` for the flow and views; its records end at the commit tagged `v1.1` | the flow of `b6bcbae` | `make signoff` in a fresh clone of `b6bcbae` ([runs/release.rst](runs/release.rst), *Release 1.1*) |
| 1.0 | `4018336` (tag `v1.0`) | the flow of `3dad5c3` | `make signoff` in a fresh clone of `4fb0439`, again from the ECO stage at `3dad5c3` ([runs/release.rst](runs/release.rst), *Release 1.0*) |

The views on `main` from commit `da23a90` on differ from the tagged release
1.2 in the `scan_en` condition of the SDC and Liberty views and in the SDC
views' names (one for each mode and corner). The layout is release 1.2's.

All three releases share the frozen RTL of commit `faed8b6`, the outline,
the pins, the SRAM placement and the slice sites, and release 1.2 has the
layout of release 1.1. A fresh clone carries no tags, so this table names the
commits. Releases 1.0 and 1.1 stay buildable from their commits. The locked
files change between releases (release 1.2 left the testbench out of them),
so you re-run an earlier release against the locked files of its time, or in
a clone outside the folder that holds them, where `signoff`'s `lock` check
does not apply.

Release 1.2 changes only the tests and the documents. The interface now
states what both resets together do: within a window (`reg_req` lowered
during the configuration reset, `rst_n` still low at the sixth `cfg_clk` edge
after `cfg_rst_n` falls) no register keeps an abandoned write and no
acknowledge follows. The specification lists what the testbench must show.
Four model cases were added (odd frame sizes queued behind each other, the
negative limit of each of the 18 taps alone, every parameter entry at shifts
of 1 to 5, and one frame under two sets of gains), and the testbench gained a
`COMMIT` sweep against an idle frame start, a first-beat sweep around a bank
swap, a master that holds `reg_req` after `reg_ack`, and 42 two-reset steps,
within its twelve runs and 5.2 s. Coverage rose to 100% of lines and
branches. All seven mutants of the seeded draws that lacked a test are now
caught, and each new check was seen failing on a bad input
([doc/verification.rst](doc/verification.rst)). No new test failed on the
frozen RTL.

## Targets

Release 1.2 has the layout of release 1.1, and its figures come from the
whole `signoff run --record` of commit `b086f9e` in the project checkout on
a rebuilt layout, and from `make targets` and `make path-classes` on the
same build
([runs/release.rst](runs/release.rst), *Release 1.2*). Every figure that both
runs measure is equal.
Every figure of release 1.1 comes from the whole `signoff run --record` of the release 1.1 layout
(trial 5 of [runs/margin.rst](runs/margin.rst), commit `b6bcbae`) in the
project checkout, and from `make checks` and `make path-classes` on the same
build. The fresh-clone `make signoff` of `b6bcbae` is in
[runs/release.rst](runs/release.rst). Release 1.0's figures come from its
release run, apart from the skew over all registers and the hold cells,
which `make targets` read from the same release 1.0 build (run record *Path
classes of the release layout*).

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Throughput (testbench, workload) | at least 265 Mpixel/s | 265.7 Mpixel/s | 265.7 Mpixel/s | 265.7 Mpixel/s |
| Setup slack at SS, every path | at least 0; release 1.1 at least +20 ps | +2.0 ps | +26.0 ps (25.97) | +26.0 ps (25.97) |
| Hold slack at FF, every path | at least 0; release 1.1 at least +10 ps | +2.0 ps | +9.98 ps, **missed by 0.02 ps** | +9.98 ps, **missed by 0.02 ps** |
| Hold slack at FF, paths that start or end at an SRAM | release 1.1 at least +25 ps (typical-only view, an estimate) | +4.4 ps | +23.2 ps, **missed** | +23.2 ps, **missed** |
| Mean register insertion of `clk` at SS | release 1.1 at most 350 ps | 407.9 ps | 335.2 ps | 335.2 ps |
| Power on the workload at SS | release 1.1 no higher than release 1.0 | 53.9 mW (53.915) | 53.8 mW (53.756) | 53.8 mW (53.756) |
| Cells, final | ceiling 100,000; release 1.1 no higher than release 1.0 | 75,225 | 75,104 | 75,104 |
| SLVT share | at most 35% of cells | 4.0% | 1.3% | 1.3% |
| Outline | 218.700 x 145.800 um, at most 31,887 um2 | 218.700 x 145.800 um, 31,886 um2 | the same | the same |
| Scan chains | 16, balanced within one flop, each shifted through | 853 or 854 flops | 853 or 854 flops, reordered after the tree | 853 or 854 flops, reordered after the tree |
| Slice registers after routing | within one row of their sites | 4,992 on their sites | 4,992 on their sites | 4,992 on their sites |
| Clock gating | at least 95% of flops | 95.2% behind 301 ICGs | 95.2% behind 301 ICGs | 95.2% behind 301 ICGs |
| Clock-pin slew | 60 ps at TT | 45.4 ps | 51.6 ps | 51.6 ps |
| Port-register skew | 47.05 ps | 36.2 ps at SS | 22.7 ps at SS (22.66, the same layout as release 1.2) | 22.7 ps at SS (22.66, clock report of the record run) |
| Data slew | 320 ps, no pin within 10% | 287.6 ps at SS | 287.5 ps at SS | 287.5 ps at SS |
| Static IR drop | at most 3% per rail | VDD 0.74%, VSS 0.64% | VDD 0.87%, VSS 0.82% | VDD 0.87%, VSS 0.82% |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | 99.8% and 99.7% | 100% and 100% |
| Mutants, release draw | 85% overall, 70% in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (seeds 11 to 15 in doc/verification.rst) |
| DRC and LVS | no error beyond a stock block's | pass, no router marker | pass, no router marker | pass, no router marker |

Reported, not judged (`make targets`, extracted parasitics of the final
layout):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| `clk` skew at SS: free-running, gated, all registers | 30.5, 98.3, 98.3 ps | 26.7, 81.7, 81.7 ps |
| `clk` skew at FF: free-running, gated, all registers | 25.9, 64.3, 64.3 ps | 22.3, 68.4, 68.4 ps |
| Mean register insertion of `clk` at FF | 242.7 ps | 203.4 ps |
| SRAM lead over the mean register at SS | 43.5 to 88.4 ps (planned 100) | 55.7 to 115.7 ps (planned 150) |
| Hold cells (instances of `HB?xp67_ASAP7_75t_*`) | 4,344 | 4,069 |
| Wire length | 562 mm | 581 mm |

IR maps: [release 1.0](runs/ir_map_1_0.png) and [release 1.1](runs/ir_map_1_1.png).
The margin work is recorded in [runs/margin.rst](runs/margin.rst), and the
paths that limit each release in [runs/path_classes.rst](runs/path_classes.rst).

## Status

**Hand-off views** of both grades hold `scan_en` at each mode's value (0 in
functional mode, 1 in scan shift), as sign-off times the block. The SDC
views are one for each mode at SS and at FF, and the Liberty views are
modelled with `scan_en` at 0, so `scan_en` carries no arc in them
([doc/integration.rst](doc/integration.rst), *Views*). `make view-timing`
times the routed netlist and SPEF against each SDC view and compares with
the grade's sign-off report: on the layouts of both grades named under
*Speed grades* all eight worst slacks (setup and hold, both modes, SS and
FF) lie within 0.01 ps of sign-off's ([runs/views.rst](runs/views.rst)). The
base layout is release 1.2's: its final DEF and netlist have release 1.2's
SHA-256 sums, and its Liberty views differ from release 1.2's only in the
four `scan_en` arcs.

**Own checks.** The unread-input allowance names `reg_wdata[12]` to
`reg_wdata[31]` one by one, `make targets` requires 95% of flops behind a
clock gate, and the chain checks judge the balance of all 16 chains
([runs/checks.rst](runs/checks.rst)). On the layouts of both grades named
under *Speed grades*, `structure` (in each grade's whole sign-off run) and
`make checks` pass: 95.2% of flops gated, chains of 853 and 854 flops.

**Grade 1200** (`ajloun_hdr_1200`, 833 ps) is built and routed but **not
signed off**. The whole sign-off run of its rebuilt layout passed 27 checks
(bench 16 of 16 at 300.1 Mpixel/s, setup +21.34 ps at SS, power 58.635 mW,
LVS, DRC on sampled windows, `rebuilt` with its views) and failed two, whose
misses stand as rows of `ajloun_hdr_1200` in `signoff/pending`: hold at FF
-29.35 ps on two endpoints inside `u_exposure_merge`, whose capture clock
below `u_active_gate_a` arrives later than the launch clock, the skew of one
port register on the same branch, 59.0 ps at SS against 41.65 ps, and the
clock-pin slew of two registers below `g_pending[42].entry_clock_a`, 85.1 ps
at TT against 60 ps, which the grade's first build did not have (50.7 ps).
The ECO swaps flavours only, and those cells are already at their limit;
hold cells ahead of the two pins with their nets routed again, and a faster
branch below `u_active_gate_a`, are the next steps. The grade's layout does
not rebuild exactly from its commit: its clock stage differed between the
two builds, and the cause was not found. The project's own aim of keeping
data pins 10% under the slew limit was missed on the first build (a pin at
308.7 ps against 288 ps, by the flow's extraction) and was not measured on
the rebuild. `make GRADE=ajloun_hdr_1200 checks` passed. Release 1.3 (both
grades from a fresh clone, tag `v1.3`) was not made.

**Release 1.2** has the layout of release 1.1 and a new testbench. The whole
`signoff run --record` of commit `b086f9e` in the project checkout, on the
layout rebuilt on a new machine, ended SIGNOFF PASS with 29 checks passed,
the lock compared, bench 16 of 16, coverage 100% and mutants 30 of 30 and 19
of 20, and every recorded figure equal to release 1.1's
([runs/release.rst](runs/release.rst)). A fresh clone of `e30fe17` rebuilt
it with `make signoff` (build/ empty, beside the project checkout) in
2 h 23 min and ended SIGNOFF PASS with 30 checks passed, the lock, the record
and the committed views among them, and `make checks` passing. Its final DEF
and netlist equal the checkout's. Its two missed hold targets are
those of release 1.1 below. What the new tests leave open is listed in
*Limitations* of [doc/verification.rst](doc/verification.rst): the
positive limit of layer 3 is reached by four taps only, 8 of the 864
estimates of the `clamp` case still clamp at 0, the two-reset window is shown
at the specified clock periods only, and eleven mutants of the seeded draws
survive as equivalence arguments or long counters.

**Release 1.1** is signed off. Its layout passed the whole `signoff run --record`
with 29 checks in the functional and scan shift modes at SS, TT and FF, the
lock compared, and `make checks` passed; `signoff/pending` is empty.
A fresh clone of `b6bcbae` rebuilt it with `make signoff` (build/ empty,
beside the project checkout) in 2 h 05 min and ended SIGNOFF PASS with 30
checks passed, the lock, the record and the committed views among them,
and `make checks` passing ([runs/release.rst](runs/release.rst)).
It buys margin over release 1.0 with the same RTL, outline, pins and SRAM
placement: setup at SS went from +2.0 to +26.0 ps,
the mean insertion of `clk` from 407.9 to 335.2 ps at SS, power from 53.915
to 53.756 mW, and the cells from 75,225 to 75,104.

Two of its own targets are missed:

- Hold at FF is +9.98 ps against +10 ps. The ECO aims at 11 ps but stops at
  10.0 ps by the flow's timing on scan hops whose launching flop is already
  at the slowest flavour, and sign-off reads 0.02 ps less. Three attempts
  (ECO targets of 10 and 11 ps, chains reordered by clock arrival) ended
  there; a hold cell on the scan input or a faster balancing buffer on the
  capture branch was not tried ([runs/margin.rst](runs/margin.rst), *Hold
  at FF*).
- Hold at FF on paths into the SRAMs is +23.2 ps against +25 ps (an
  estimate on typical-only views). The weight banks find no tree net early
  enough within 50 um of their clock pins and lead the registers that write
  them by almost nothing. Three attempts reached 16.0, 23.9 and 23.2 ps
  ([runs/margin.rst](runs/margin.rst)).

The first release 1.1 layout (flow of `9521d3c`) was signed off in the
project checkout with 53.961 mW, 0.046 mW over release 1.0, and its
fresh-clone run failed `rebuilt` because the view writer wrote the two
clocks' `scan_en` arcs in either order. The views now sort each pin's
timing groups, and the ECO returns SLVT cells with room to LVT
(2,636 cells).

What stays open or rests on estimates, in both releases:

- The SRAMs have typical timing and power views only, so paths and power
  through them are estimates.
- DRC ran on 66 of the die's 330 windows in each sign-off run, as `signoff`
  draws them. Five more draws on release 1.1 are listed in
  [doc/verification.rst](doc/verification.rst). LVS takes the SRAMs as black
  boxes.
- The worst data slew, 287.5 ps at a scan input of `u_exposure_merge`, lies
  only 0.5 ps under 288 ps, 10% under the limit.
- Mutant 107 of the release draw survives, as do the survivors of other
  draws, each listed in doc/verification.rst with what would catch it.
- The Liberty views carry no OCV and one clock-to-output per output, and
  there is no Liberty view for scan shift (doc/integration.rst).
- The cell count exceeds the first estimate of 50,000 ([runs/synth_first.rst](runs/synth_first.rst)).

**Release 1.0** is signed off with +2.0 ps of setup at SS and +2.0 ps of
hold at FF ([runs/release.rst](runs/release.rst)).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, 17 to 20 min: for the base grade model tests, `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, synthesis through placement, the floorplan and scan check, the scan shift simulation and the early sign-off run; beside it, for the 1200 MHz grade, its bench at 833 ps, synthesis and the floorplan with scan, the early sign-off run on that floorplan and the floorplan and scan check against the base grade's floorplan |
| `make GRADE=ajloun_hdr_1200 TARGET` | any target below for the 1200 MHz grade, into `build/ajloun_hdr_1200/` (its views into `views/1200/`); without `GRADE` a target builds the base grade, `ajloun_hdr` |
| `make place` | synthesis, floorplan, power grid and placement into `build/ajloun_hdr/` |
| `make clock route detail-route eco final` | clock tree, global and detailed routing, the ECO stage, fill and GDS (`ECO=none` hands the route on unrepaired) |
| `make views` | hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, and SDC for each mode at SS and FF), each read back in the tool that takes it |
| `make view-timing` | times the routed netlist and SPEF against each SDC view at its corner and fails when a worst setup or hold slack differs from the grade's sign-off report by more than 0.5 ps (`make signoff-grade` runs it after sign-off) |
| `make release-views` | copies the LEF and both Liberty views of the build into `views/`, where sign-off's `rebuilt` check holds them to the layout |
| `make signoff` | both grades in series, base first: everything from a clean checkout to GDS and views, then the full `signoff` run, `make checks` and `make view-timing`; the base grade with the release bars, the 1200 MHz grade with its own flag (`GRADE_RELEASE` in the Makefile) (about 2 h each, outside CI) |
| `make signoff-grade` | the same for one grade, `GRADE` |
| `make checks` | the project's own checks: four-state reset simulation, scan shift simulation, targets that `signoff` does not measure, and the chains traced on the clock-tree database; for the 1200 MHz grade also `lef-match`, its abstract against the base grade's released one |
| `make path-classes` | sorts the worst setup and hold paths of the final layout by class, and traces the clock of the worst setup paths to the cell where launch and capture part; `PATH_PARASITICS=placement` or `global_route` times an unrouted database on estimated parasitics |
| `make cases` | rewrites the test vectors in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed. A stage reruns
when the content of its inputs changes. OpenROAD runs on four threads and the
detailed router on twelve, so a run repeats exactly.

## Required tools

`signoff` is the project's sign-off command, and only its SIGNOFF PASS signs
the design off. The flow and checks also need Yosys with `read_slang`,
OpenROAD, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout (with its Python module at `$PYTHON_EXE`
for the view readback), ImageMagick (for `make picture`), Python 3 and GNU
make.
