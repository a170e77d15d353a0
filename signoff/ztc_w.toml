include = ["signoff/ztc_w.limits.toml", "signoff/timing.toml", "signoff/ztc_w_block.toml"]

# The 1.0 GHz grade, on the layout built at 833 ps
# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# GOALS
# ztc's goals of the grade
[[goal]]
figure = "placed_cells"
max = 66000.0

[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 31.0
