# ----------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ----------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reductions matched to the tracks that the detailed router of run 'clock
# split' spent inside single gcells, which the global router does not see.
# On Metal2 that pin access took 3 % of a gcell's tracks on average in the
# streets and 8 % in the west region, and up to 19 % and 28 % in the worst
# gcell of a hundred; Metal3 took about two thirds of that, Metal4 and
# Metal5 a few percent. The grid's straps and the macros are blockages
# that the global router counts itself.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Channels between kernel copies
# The channels hold no cells, since the macros' halos keep them clear, so
# their upright tracks lose nothing to pin access. The detailed router of
# run 'clock split' filled them to 95 % on Metal2 and to every track on
# Metal4.
set channel_block [ord::get_db_block]
set channel_units [$channel_block getDbUnitsPerMicron]
set kernels {}
foreach inst [$channel_block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend kernels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $kernels] != 8} {
    error "fastroute.tcl: found [llength $kernels] kernel copies, expected 8"
}
set wall_y0 [tcl::mathfunc::min {*}[lmap box $kernels { lindex $box 1 }]]
set wall_y1 [tcl::mathfunc::max {*}[lmap box $kernels { lindex $box 3 }]]
set columns [lsort -integer -unique [lmap box $kernels { lindex $box 0 }]]
set rights  [lsort -integer -unique [lmap box $kernels { lindex $box 2 }]]
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    set channel [lmap value [list [lindex $rights $index] $wall_y0 [lindex $columns [expr {$index + 1}]] $wall_y1] {
        expr {$value / double($channel_units)}
    }]
    foreach layer {Metal2 Metal4} {
        set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.0
    }
}
