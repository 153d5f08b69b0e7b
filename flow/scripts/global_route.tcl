# ============================================================================
# global_route.tcl : routing layers and capacity for global routing
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Signals on met1 to met4, clocks from met3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity
# met1 and met2 keep room for the cells' pins and the SRAM pin fields, which
# eases detailed routing. These cuts are set here and not at the floorplan,
# because the placer would read them too and pack the cells tighter.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
