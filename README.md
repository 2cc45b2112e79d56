# Ajloun-HDR

Ajloun-HDR reconstructs linear HDR from a quad-Bayer sensor stream in which
three exposures are interleaved in a fixed zigzag. For every 2x2 quad a small
INT8 network on 32 multiply-accumulate lanes predicts eighteen interpolation
taps, a kernel-apply unit estimates the two exposures that each pixel lacks,
and the exposure merge blends the three into four 20-bit linear pixels. The
block takes one quad every 16 cycles of a 941 ps clock (265.7 Mpixel/s) and
is built as one flat ASAP7 macro, `ajloun_hdr`, with seven SRAMs.

![Routed layout, commit ccabec6](runs/layout_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and stream rules are in [doc/interface.rst](doc/interface.rst),
and [doc/integration.rst](doc/integration.rst) says how to connect the macro.

## Status

The design is **signed off**: one whole `signoff run` with `--record` on
the layout of commit `ccabec6` ended SIGNOFF PASS, with 28 checks passed and
an empty `signoff/pending` ([runs/signoff.rst](runs/signoff.rst)). The RTL is
frozen at commit `faed8b6` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
That layout was synthesized so that every RTL register keeps a register of
its own ([runs/synth_rtl.rst](runs/synth_rtl.rst)), routed with no marker
([runs/route.rst](runs/route.rst)), mended by threshold-flavour swaps in the
ECO stage ([runs/eco.rst](runs/eco.rst)), filled and streamed. The
testbench, coverage, mutants, the four-state and scan checks, and the flow
through placement run in CI.

The SRAMs have typical timing views only, so paths and power through them
are estimates. DRC ran on 66 of the die's 330 windows, as `signoff` draws
them.

## Targets

Figures come from the whole `signoff` run on the layout of commit `ccabec6`,
from `make targets` on its `6_final.odb`, from `make check-floorplan` and
`make place` on the synthesis of commit `ee59432`, or from the CI run of
commit `598d992`, as the run column says. The RTL is the same in all of
them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench, workload) | at least 265 Mpixel/s | 265.7 Mpixel/s | `signoff`, `ccabec6` |
| Routed setup at SS | at least 0 | +1.8 ps | `signoff`, `ccabec6` |
| Routed hold | at least 0 | +2.0 ps | `signoff`, `ccabec6` |
| Cells | about 50,000 planned, ceiling 100,000 | 66,778 synthesized, 75,166 placed after the clock tree, repair and ECO | `signoff`; `make targets`, `ccabec6` |
| SLVT share | at most 35% of cells | 4.0% | `make targets`, `ccabec6` |
| Utilization at floorplan | 53% | 53.08% | `make check-floorplan`, `ee59432` |
| Die aspect | 1.5:1, long edge north | 218.700 x 145.800 um, 1.5000:1 | `make check-floorplan`, `ee59432` |
| Scan chains | 16, balanced within one flop | 16 chains of 853 or 854 flops, each shifted through | `make scan-shift`, `ccabec6` |
| Slice registers after routing | within one row of site | 4,992 registers, all on their sites | `make targets`, `ccabec6` |
| Clock tree, clk | no limit given | 481.9 ps mean insertion, 183.4 ps skew at SS | `make targets`, `ccabec6` |
| Clock-pin slew and port skew | 60 ps at TT, 47.1 ps | 45.3 ps, 37.8 ps at SS | `signoff`, `ccabec6` |
| Clock gating | every enabled register group | 95.2% of flops behind 301 ICGs | `make targets`, `ccabec6` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | `signoff`, `ccabec6` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff`, `ccabec6` |
| DRC and LVS | no error beyond a stock block's | pass, and no router marker | `signoff`, `ccabec6` |
| Static IR drop | at most 3% per rail | VDD 0.73%, VSS 0.64% | `signoff`, `ccabec6` |
| Power | none given | 53.9 mW on the workload at SS | `signoff`, `ccabec6` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, synthesis through placement, the floorplan and scan check, the scan shift simulation and the early sign-off run |
| `make place` | synthesis, floorplan, power grid and placement into `build/ajloun_hdr/` |
| `make clock route detail-route eco final` | clock tree, global and detailed routing, the ECO stage, fill and GDS (`ECO=none` hands the route on unrepaired) |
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
