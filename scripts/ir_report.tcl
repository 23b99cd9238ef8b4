# ----------------------------------------------------------------
# ir_report.tcl
# Static IR drop of both rails at full-load power
# ----------------------------------------------------------------

# Run by openroad with DEF, SPEF, ACTIVITY (the full-load pin-level SAIF),
# SRAM_POWER (the access-based macro power table), TAPS (the folder of
# VDD.vsrc and VSS.vsrc) and OUT set.
set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out  $::env(OUT)
file mkdir $out

# ---------------------------------------------------------------- design

# The platform's technology LEF holds the via rules that the router's DEF
# names, and the sheet and via resistances that the grid is solved with.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {1024x64 256x64 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_def $::env(DEF)

read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_saif -scope rauma_tb/dut $::env(ACTIVITY)

# ---------------------------------------------------------------- SRAM power

# OpenSTA takes A_MEN, A_WEN and A_REN as independent and so understates
# the macros' access power. Their pins are set idle, which leaves their
# leakage, and the grid gets the power of their counted accesses instead.
set sram_power [dict create]
set table [open $::env(SRAM_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] workload macro cell reads writes enabled cycles dynamic leakage
    if {$workload eq "workload"} { dict set sram_power $macro $dynamic }
}
close $table

set macros [get_cells -filter "is_memory==1"]
if {[llength $macros] != [dict size $sram_power] || [llength $macros] != 18} {
    error "ir_report.tcl: [llength $macros] SRAM macros, [dict size $sram_power] in the power table"
}
foreach macro $macros {
    set name [get_full_name $macro]
    if {![dict exists $sram_power $name]} { error "ir_report.tcl: no access power for $name" }
    set_power_activity -pins [get_pins -of_objects $macro] -density 0 -duty 0
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] -power [dict get $sram_power $name]
}

# ---------------------------------------------------------------- grid

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The analysis checks each grid's connectivity itself and logs it, so no
# separate check is run.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(TAPS)/$net.vsrc \
        -voltage_file $out/ir_${net}_voltage.csv
}
