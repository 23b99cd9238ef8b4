# ----------------------------------------------------------------
# pdn.tcl
# Power grid and macro connections
# ----------------------------------------------------------------

# ---------------------------------------------------------------- supply nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -pitch 37.80 -offset 4.00 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- macros

# Lane macros stand upright (R0 or MX): Metal5 straps run east to west
# across their Metal4 supply pins and meet the TopMetal1 straps above.
define_pdn_grid -macro -name lane_srams -orient {R0 MX} -cells {RM_IHPSG13_1P_.*} \
    -grid_over_boundary -halo 2.0
add_pdn_stripe -grid lane_srams -layer Metal5 -width 2.00 -pitch 37.80 -offset 8.00
add_pdn_connect -grid lane_srams -layers {Metal4 Metal5}
add_pdn_connect -grid lane_srams -layers {Metal5 TopMetal1}

# The state SRAMs are turned, so their supply pins run east to west and
# no Metal5 strap can cross them. The core's TopMetal1 straps do, with
# stacked vias. Their pitch and offset put a VDD strap over each SRAM's
# VDDARRAY! half (west) and its VDD! half (east).
define_pdn_grid -macro -name state_srams -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_1P_.*} \
    -grid_over_boundary -halo 2.0
add_pdn_connect -grid state_srams -layers {Metal4 TopMetal1}
