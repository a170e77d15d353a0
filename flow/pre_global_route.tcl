# ROUTING LAYERS
# Signals stay on M2 to M7 and the clock on M4 to M7, under the M8 and M9
# supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# M2 carries most pin access between the M1 rails, and M3 the short hops
# from it, so both keep more room for detailed routing. The SRAM pins sit on
# M4 at one every 0.18 um, and their wires leave the pin edges on it, so M4
# keeps the least.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.15
