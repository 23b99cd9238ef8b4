# ----------------------------------------------------------------
# picture.tcl
# Layout picture from a DEF
# ----------------------------------------------------------------

# The platform's technology LEF holds the via rules that the router's DEF names.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {1024x64 256x64 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)
save_image -resolution 2.0 $::env(PNG)
