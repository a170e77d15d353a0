kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.5              # single-port
fakeram_256x64 = 2.5               # single-port
fakeregfile_64x64 = 1.0            # two-port

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs, within one core_clk period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["rop_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]            # rop_ready: the partition's 500 ps output convention

[[timing.port]]
name = ["l2_credit"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[goal]]
figure = "bench_tile_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_credit_starved_pct"
min = 20.0

# OUTLINE
# The upright derivative: release 1.3's cell area at the same 54% starting
# utilization, about 1:1.6 with the long edges east and west, on the site and
# row grid (145.26 x 230.31 um).
[[goal]]
figure = "die_area_um2"
max = 33480.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.5
max = 1.7
