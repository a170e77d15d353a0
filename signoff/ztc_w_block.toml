# Level ztc_w's files, macros, scan ports and views, the same in both of its
# grades' configurations. The design is the patched copy that make ztc_w-rtl
# writes; the layout is the hold repair's variant of ztc_w's work folder.
design = "build/ztc_w/design.json"

# The hold repair after routing reads the sign-off's extraction of the
# routed layout before it, which -D stage=base names.
[vars]
stage = "hold"

[files]
synth = "build/ztc_w/synth/ztc.v"
def = "build/ztc_w/flow/results/asap7/ztc/$stage/6_final.def"
gds = "build/ztc_w/flow/results/asap7/ztc/$stage/6_final.gds"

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

# FAULTS
# ztc's planted hazards, each a patch of the RTL that ztc_w's patched copy is
# made from again. The crossing fault writes its synthesized netlist as the
# DEF that this configuration reads.
[[fault]]
patch = "tests/faults/late_freeze.patch"
build = "make ztc_w-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_17.patch"
build = "make ztc_w-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_wrong_tile.patch"
build = "make ztc_w-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/one_flop_sync.patch"
build = "make ztc_w-level-fault-def"
fails = "crossings"

# VIEWS
# make ztc_w-views writes them from the routed database, and make
# ztc_w-views-update copies them here.
[[rebuilt]]
committed = "views/ztc_w/ztc.lef"
built = "build/ztc_w/views/ztc.lef"

[[rebuilt]]
committed = "views/ztc_w/ztc_ss.lib"
built = "build/ztc_w/views/ztc_ss.lib"

[[rebuilt]]
committed = "views/ztc_w/ztc_ff.lib"
built = "build/ztc_w/views/ztc_ff.lib"
