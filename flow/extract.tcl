# ----------------------------------------------------------------
# extract.tcl
# Corner parasitics of the routed database for the ECO
# ----------------------------------------------------------------

# Run by the router with DB and PREFIX set. Extraction drops the router's
# patches from the database, so it runs in a session of its own that
# writes no database.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {1024x64 256x64 64x64} {
    read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_db $::env(DB)

source [file join [file dirname [info script]] extraction.tcl]
extract_corners $platform/lef/sg13g2_tech.lef $platform/rcx_patterns.rules $::env(PREFIX)
