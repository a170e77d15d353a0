# Files of the layout flow, as the flow writes them. The router's database is
# read as DEF, since the sign-off's OpenROAD cannot read the router's .odb.
[files]
synth = "build/synth/ztc.v"
def = "build/flow/results/asap7/ztc/base/6_final.def"
gds = "build/flow/results/asap7/ztc/base/6_final.gds"
