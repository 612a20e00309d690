source $::env(CFB_PADDING_TCL)

# Capacity is held back on met1 and met2, where cell pins and rails crowd the detailed
# router, and kept on met3 and met4 for the long lane and memory buses. These are set here
# and not at the floorplan, since the placer would read them and inflate the cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
