# TRIAL ECO 1
# STATUS bit 4 EVER_DROPPED and metal revision 0x01, made in metal alone on
# the routed database of the build. Not released: the RTL and bench of the
# block stay as they are, and the change's own RTL and bench are patched
# copies under build/eco/trial-1 (make eco-rtl).
include = ["signoff/ztc.limits.toml", "signoff/timing.toml"]
design = "build/eco/trial-1/design.json"

# MODES
# The 1.0 GHz grade, as in signoff/ztc.toml
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[files]
synth = "build/eco/trial-1/synth/ztc.v"
def = "build/flow/results/asap7/ztc/eco-trial-1/6_final.def"
gds = "build/flow/results/asap7/ztc/eco-trial-1/6_final.gds"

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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 17 chains are stitched after the first global placement, so the RTL ties scan_out low and leaves scan_in unread"

# GOALS OF THE RELEASE
# As in signoff/ztc.toml, so that the run measures every figure that the
# release's record holds.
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

# METAL ONLY
# The routed DEF of the build is the start: no cell of the base layers may be
# added, removed, resized or moved, and the pins and outline stay. The change
# may use M1 to M7 and the vias between them, the layers that the router
# uses; the layers named here, the grid's V7 to M9, must stay as they are.
[frozen]
start = "build/flow/results/asap7/ztc/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
