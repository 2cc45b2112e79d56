# Ajloun-HDR

Ajloun-HDR reconstructs linear HDR from a quad-Bayer sensor stream in which
three exposures are interleaved in a fixed zigzag. For every 2x2 quad a small
INT8 network on 32 multiply-accumulate lanes predicts eighteen interpolation
taps, a kernel-apply unit estimates the two exposures that each pixel lacks,
and the exposure merge blends the three into four 20-bit linear pixels. The
block takes one quad every 16 cycles of a 941 ps clock (265.7 Mpixel/s) and
is built as one flat ASAP7 macro, `ajloun_hdr`, with seven SRAMs.

![Routed layout of the frozen netlist](runs/layout_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and stream rules are in [doc/interface.rst](doc/interface.rst),
and [doc/integration.rst](doc/integration.rst) says how to connect the macro.

## Status

The design is **not signed off**. The RTL is frozen at commit `faed8b6`
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The testbench, coverage,
mutants, the four-state and scan checks, and the flow through placement pass
in CI. The frozen netlist has been routed and filled, and its GDS passes
`signoff`'s DRC and LVS, but the ECO stage that repairs the routed database
has not yet run to the end. The first sign-off of the routed layout
([runs/signoff_first.rst](runs/signoff_first.rst)) misses setup by 15.9 ps
and hold by 10.3 ps, and a clock buffer named like its own net stops every
check that reads the routed netlist (power, IR drop, equivalence, crossings,
gate-level simulation and the scan shift check on the routed netlist). The
clock stage now names its buffers apart from their nets, but the routed
layout predates that change and has to be rebuilt from the clock stage.
`signoff/pending` lists every open item with its figure.

## Targets

Figures come from the CI run of commit `598d992` (frozen RTL), from
`make place` at that commit, or from the routed layout of
[runs/signoff_first.rst](runs/signoff_first.rst) (`make targets` and
`signoff` on `6_final` before its ECO), as the run column says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench, workload) | at least 265 Mpixel/s | 265.7 Mpixel/s | CI, `598d992` |
| Placed setup at SS | WNS no worse than -47 ps | +37.5 ps, TNS 0 (scan_en at 0, ideal clock) | `make place`, `598d992` |
| Routed setup at SS | at least 0 | -15.9 ps on 2 endpoints | routed, before ECO |
| Routed hold at FF | at least 0 | -10.3 ps on 51 endpoints | routed, before ECO |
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
| DRC and LVS | no error beyond a stock block's | pass | routed, before ECO |
| Static IR drop at SS | at most 3% per rail | not measured: the routed netlist cannot be read | routed, before ECO |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, synthesis through placement, the floorplan and scan check, the scan shift simulation and the early sign-off run |
| `make place` | synthesis, floorplan, power grid and placement into `build/ajloun_hdr/` |
| `make clock route detail-route eco final` | clock tree, global and detailed routing, the ECO stage, fill and GDS |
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
