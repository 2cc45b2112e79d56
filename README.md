# Ajloun-HDR

Ajloun-HDR reconstructs linear HDR from a quad-Bayer sensor stream in which
three exposures are interleaved in a fixed zigzag. For every 2x2 quad a small
INT8 network on 32 multiply-accumulate lanes predicts eighteen interpolation
taps, a kernel-apply unit estimates the two exposures that each pixel lacks,
and the exposure merge blends the three into four 20-bit linear pixels. The
block takes one quad every 16 cycles of a 941 ps clock (265.7 Mpixel/s) and
is built as one flat ASAP7 macro, `ajloun_hdr`, with seven SRAMs.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Placed layout](runs/layout_place.png)

## Status

The design is not signed off. See "Targets" below for what is met, and
`signoff/pending` for every open item with its figure and cause.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench, workload) | at least 265 Mpixel/s | | |
| Core clock, setup at SS | 941 ps, WNS at least 0 | | |
| Hold at FF | at least 0 | | |
| Placed cells | about 50,000 (ceiling 100,000) | | |
| SLVT share | at most 35% | | |
| Utilization at floorplan | 53% | | |
| Die aspect | 1.5:1, long edge north | | |
| Scan chains | 16, balanced within one flop | | |
| Static IR drop at SS | at most 3% per rail | | |
| Slice registers after routing | within one row of site | | |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design and bench, synthesis through placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/ajloun_hdr/` |
| `make checks` | the project's own checks: four-state reset simulation, scan shift simulation, targets that `signoff` does not measure |
| `make cases` | rewrites the test vectors in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.

## Required tools

`signoff` (the project's sign-off command; only SIGNOFF PASS signs the design
off), Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts' ASAP7 platform
at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and
jq.
