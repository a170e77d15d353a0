include = ["signoff/ztc.limits.toml", "signoff/timing.toml", "signoff/layout.toml", "signoff/block.toml"]
design = "design.json"

# MODES
# The 1.0 GHz grade: the locked configuration, on the layout built at 833 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# RELEASE 1.1 RECOVERY
# Against release 1.0: 82,361 routed cells, 90.50 mW of workload power at TT,
# of which 52.83 mW in the macros.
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
