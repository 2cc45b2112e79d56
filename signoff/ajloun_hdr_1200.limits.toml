# Ajloun-HDR sign-off limits, speed grade 1200 MHz
# The same block as ajloun_hdr (RTL, outline, pins, SRAMs) closed at 833 ps.

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# Crossings and asynchronous inputs, one core period
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Functional port budgets by interface: the base grade's shares of the cycle
# (raw 40.4%, HDR 44.6%, weights 49.9%) at 833 ps
[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Other ports in func: scan pins and the like
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# Throughput: one quad every 16 cycles at 833 ps
[[goal]]
figure = "bench_mpixel_per_s"
min = 300

# Power on the workload at SS: 60.7 mW from the frequency, about 9% for faster cells and repair
[[goal]]
figure = "power_mw"
max = 66

# Outline: the base grade's 218.700 x 145.800 um
[[goal]]
figure = "die_area_um2"
max = 31887
