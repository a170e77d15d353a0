# METAL REVISION 0x01: STATUS bit 5 SPECIAL
# Release 1.3's routed layout with one change made in metal alone: SPECIAL in
# the core and its copy on the ring side, from spare cells, and the metal
# revision's bit 0 moved so that ID reads 0x5A7C0101. The design is the
# patched copy of the RTL and bench that make eco-rtl writes; the layout is
# the change's variant of the base's work folder.
include = ["signoff/ztc.limits.toml", "signoff/timing.toml"]
name = "ztc_1200"
design = "build/eco/rev-01/design.json"

# MODES
# The 1.2 GHz grade, as in signoff/ztc_1200.toml
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[files]
synth = "build/eco/rev-01/synth/ztc.v"
def = "build/flow/results/asap7/ztc/eco-rev-01/6_final.def"
gds = "build/flow/results/asap7/ztc/eco-rev-01/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# SCAN
# The chains are release 1.3's; SPECIAL's two flops are spares and stay off them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 17 chains are stitched after the first global placement, so the RTL ties scan_out low and leaves scan_in unread"

# POWER
# The workload runs at the grade's period, as in signoff/ztc_1200.toml.
[power]
workload = "test=workload +period_ns=0.833"

# GOALS
# Release 1.3's goals of the grade: the metal change adds no cell and keeps
# the power and timing of the grade.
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

# VIEWS
# make eco-views writes them from the changed database: the LEF must be
# release 1.3's file, and make eco-views-update copies the Liberty views here.
[[rebuilt]]
committed = "views/ztc.lef"
built = "build/eco/rev-01/views/ztc.lef"

[[rebuilt]]
committed = "eco/rev-01/views/ztc_ss.lib"
built = "build/eco/rev-01/views/ztc_ss.lib"

[[rebuilt]]
committed = "eco/rev-01/views/ztc_ff.lib"
built = "build/eco/rev-01/views/ztc_ff.lib"

# METAL ONLY
# The rebuilt base's routed DEF is the start; make stops unless it is release
# 1.3's byte for byte. No cell of the base layers may be added, removed,
# resized or moved, and the pins, their order and the outline stay. The
# change may use M1 to M7 and the vias between them; the grid's V7 to M9
# must stay as they are.
[frozen]
start = "build/flow/results/asap7/ztc/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
