# ----------------------------------------------------------------
# views_load.tcl
# Routed netlist and parasitics at the named corners
# ----------------------------------------------------------------

# Sourced by the views scripts in sta, with NETLIST, CORNERS and
# SPEF_<CORNER> set (SPEF_SLOW, SPEF_TYP, SPEF_FAST).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners  $::env(CORNERS)

# ---------------------------------------------------------------- libraries

set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_names $corner] cells macros
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $platform/lib/sg13g2_stdcell_$cells.lib
    foreach size {1024x64 256x64 64x64} {
        read_liberty {*}$scope $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
    }
}

# ---------------------------------------------------------------- netlist and parasitics

read_verilog $::env(NETLIST)
link_design rauma_src

# The netlist has no antenna diodes, which the parasitics still name.
suppress_msg 1648 1650
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $::env(SPEF_[string toupper $corner])
}
