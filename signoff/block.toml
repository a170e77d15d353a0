# The block's macros, scan ports, planted faults and views, the same in both
# grades' configurations.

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
# Each patch plants one of the block's own hazards in a copy of the project.
[[fault]]
patch = "tests/faults/late_freeze.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_17.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_wrong_tile.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/one_flop_sync.patch"
build = "make fault-def"
fails = "crossings"

# VIEWS
# make views writes them from the routed database, and make views-update
# copies them here.
[[rebuilt]]
committed = "views/ztc.lef"
built = "build/views/ztc.lef"

[[rebuilt]]
committed = "views/ztc_ss.lib"
built = "build/views/ztc_ss.lib"

[[rebuilt]]
committed = "views/ztc_ff.lib"
built = "build/views/ztc_ff.lib"
