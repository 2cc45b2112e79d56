# Ajloun-HDR

Ajloun-HDR reconstructs linear HDR from a quad-Bayer sensor stream in which
three exposures are interleaved in a fixed zigzag. For every 2x2 quad a small
INT8 network on 32 multiply-accumulate lanes predicts eighteen interpolation
taps, a kernel-apply unit estimates the two exposures that each pixel lacks,
and the exposure merge blends the three into four 20-bit linear pixels. The
block takes one quad every 16 cycles of a 941 ps clock (265.7 Mpixel/s) and
is built as one flat ASAP7 macro, `ajloun_hdr`, with seven SRAMs.

![Routed layout of the frozen netlist, flow ea68be3](runs/layout_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and stream rules are in [doc/interface.rst](doc/interface.rst),
and [doc/integration.rst](doc/integration.rst) says how to connect the macro.

## Status

The design is **not signed off**. The RTL is frozen at commit `faed8b6`
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The testbench, coverage,
mutants, the four-state and scan checks, and the flow through placement pass
in CI. The frozen netlist has been routed with no marker, filled and streamed
(flow `ea68be3`, `make views ECO=none`), and one whole `signoff` run with
`--record` has been made on it ([runs/signoff.rst](runs/signoff.rst)).
Setup, DRC, LVS, routing, equivalence with the synthesized netlist, power,
crossings, structure and gate-level simulation pass. Open, each in
`signoff/pending` with its figure: hold on 25 scan inputs (-24.0 ps at SS,
-13.7 ps at FF), 27 pins over the slew limit on one tie net, 15 clock pins
over 60 ps of slew at TT and one port register's skew, IR drop on VDD at
3.006% against 3%, and the rtl check's 2,758 unmatched or unproved registers.
The ECO stage meant for the first four ([runs/eco.rst](runs/eco.rst)) stopped
in detailed routing (DRT-1231) and the layout is handed on unrepaired. That
run's verdict was SIGNOFF FAIL only because seven pending rows had nothing
left under them; they are removed, and a second whole run on the same layout
ends SIGNOFF OPEN (23 passed; open: rtl, ir, slack, clocks, electrical).

## Targets

Figures come from the CI run of commit `598d992` (frozen RTL), from
`make place` at that commit, from `make targets` on the first routed layout
([runs/signoff_first.rst](runs/signoff_first.rst)), or from the whole
`signoff` run on the second routed layout, flow `ea68be3`
([runs/signoff.rst](runs/signoff.rst)), as the run column says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench, workload) | at least 265 Mpixel/s | 265.7 Mpixel/s | CI, `598d992` |
| Placed setup at SS | WNS no worse than -47 ps | +37.5 ps, TNS 0 (scan_en at 0, ideal clock) | `make place`, `598d992` |
| Routed setup at SS | at least 0 | +6.9 ps | `signoff`, `ea68be3` |
| Routed hold | at least 0 | -13.7 ps at FF on 24 endpoints, -24.0 ps at SS on 1 | `signoff`, `ea68be3` |
| Cells | about 50,000 planned, ceiling 100,000 | 65,183 synthesized, 72,819 placed after the clock tree and repair | CI; `make targets`, routed |
| SLVT share | at most 35% of cells | 4.2% | `make targets`, routed |
| Utilization at floorplan | 53% | 52.96% | CI, `598d992` |
| Die aspect | 1.5:1, long edge north | 217.080 x 144.720 um, 1.5000:1 | CI, `598d992` |
| Scan chains | 16, balanced within one flop | 16 chains of 827 or 828 flops | CI, `598d992` |
| Slice registers after routing | within one row of site | 4,832 registers, all on their sites | `make targets`, routed |
| Clock tree, clk | no limit given | 466.7 ps insertion, 142.8 ps skew at SS | `make targets`, routed |
| Clock gating | every enabled register group | 95.2% of flops behind 301 ICGs | `make targets`, routed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | CI, `598d992` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI, `598d992` |
| DRC and LVS | no error beyond a stock block's | pass, and no router marker | `signoff`, `ea68be3` |
| Static IR drop | at most 3% per rail | VDD 3.006%, VSS within | `signoff`, `ea68be3` |
| Power | none given | 53.3 mW on the workload | `signoff`, `ea68be3` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, synthesis through placement, the floorplan and scan check, the scan shift simulation and the early sign-off run |
| `make place` | synthesis, floorplan, power grid and placement into `build/ajloun_hdr/` |
| `make clock route detail-route eco final` | clock tree, global and detailed routing, the ECO stage, fill and GDS (`ECO=none` hands the route on unrepaired, as for the current layout) |
| `make views` | hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | everything from a clean checkout to GDS, then the full `signoff` run and `make checks` (hours, outside CI) |
| `make checks` | the project's own checks: four-state reset simulation, scan shift simulation, targets that `signoff` does not measure |
| `make cases` | rewrites the test vectors in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed. A stage reruns
when the content of its inputs changes.

## Required tools

`signoff` is the project's sign-off command, and only its SIGNOFF PASS signs
the design off. The flow and checks also need Yosys with `read_slang`,
OpenROAD, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, ImageMagick (for `make picture`),
Python 3 and GNU make.
