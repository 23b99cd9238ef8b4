# ----------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ----------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it is kept the least crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The two halves meet only where the wall of kernel copies leaves room, in
# the west region, the channels between kernel copies and the gatherer's
# strip. In a band across the wall Metal2 and Metal4 are given to the global
# router at lower reductions, so that it plans the crossings over both
# upright layers instead of overflowing one.
source [file join [file dirname [info script]] outline.tcl]
outline::measure
lassign $outline::core core_x0 core_y0 core_x1 core_y1
set band [expr {ceil($outline::kernel_height / $outline::row_height) * $outline::row_height + 120.0}]
set low  [expr {$outline::middle - $band}]
set high [expr {$outline::middle + $band}]
set_global_routing_region_adjustment [list $core_x0 $low $core_x1 $high] -layer Metal2 -adjustment 0.30
set_global_routing_region_adjustment [list $core_x0 $low $core_x1 $high] -layer Metal4 -adjustment 0.05
