include = ["signoff/ztc.limits.toml", "signoff/timing.toml", "signoff/layout.toml", "signoff/block.toml"]
name = "ztc_1200"
design = "design.json"

# The 1.2 GHz grade: the same layout as the locked configuration, with core_clk
# at 833 ps in functional mode. The locked limits stand unchanged; the
# crossing bound follows the period in the constraints.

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
# The bench takes its period from design.json's first clock (1.0 ns) unless a
# run names its own, so the workload runs at the grade's 0.833 ns; the power
# check wants the SDC's period within 1%.
[power]
workload = "test=workload +period_ns=0.833"

# GRADE
# Judged at no slower clock and no looser crossing bound than the grade's
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "max_delays_ns"
max = 0.833

# Goals of release 1.1: the same cells, and power scaled by the clock (the
# same energy per tile: 84 and 31 mW at 1.0 GHz, times 1.2)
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
