include = ["signoff/ztc_w.limits.toml", "signoff/timing.toml", "signoff/ztc_w_block.toml"]
name = "ztc_w_1200"

# The 1.2 GHz grade, on the same layout, with core_clk at 833 ps in
# functional mode
# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# POWER
# The workload runs at the grade's period, since the power check wants the
# constraints' period within 1%.
[power]
workload = "test=workload +period_ns=0.833"

# GOALS
# At no slower clock and no looser crossing bound than the grade's, with
# ztc_1200's cells and power
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "max_delays_ns"
max = 0.833

[[goal]]
figure = "placed_cells"
max = 66000.0

[[goal]]
figure = "power_mw"
max = 100.8

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 37.2
