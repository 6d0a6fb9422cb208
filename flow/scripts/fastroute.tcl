# ROUTING LAYERS
# Clock nets that reach no register or macro keep to the trunk layers. Nets into registers and macros route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

# CAPACITY
# Metal2 and Metal3 carry most pin access, so they are held back more than the upper layers; how much of Metal2 is
# held back follows the level's cell density (METAL2_ADJUSTMENT).
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
foreach layer $::env(UPPER_ROUTING_LAYERS) {
    set_global_routing_layer_adjustment $layer 0.15
}
