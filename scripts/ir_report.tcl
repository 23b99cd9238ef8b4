# ----------------------------------------------------------------
# ir_report.tcl
# Static IR drop of both rails for each workload
# ----------------------------------------------------------------

# Run by openroad with DEF, SPEF, ACTIVITY (workload names and pin-level
# SAIF files), SCALE (the factor on full-load power), SCALED_ACTIVITY (the
# full-load SAIF at that factor), SRAM_POWER (the access-based macro power
# table), TAPS (the folder of VDD.vsrc and VSS.vsrc) and OUT set.
set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $::env(OUT)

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

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ---------------------------------------------------------------- SRAM power

# OpenSTA takes A_MEN, A_WEN and A_REN as independent and so understates
# the macros' access power. Their pins are set idle, which leaves their
# leakage, and the grid gets the power of their counted accesses instead.
set sram_power [dict create]
set table [open $::env(SRAM_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] workload macro cell reads writes enabled cycles dynamic leakage
    dict set sram_power $workload $macro $dynamic
}
close $table

set macros [get_cells -filter "is_memory==1"]
if {[llength $macros] != 18} {
    error "ir_report.tcl: [llength $macros] SRAM macros, expected 18"
}

# Reading a SAIF file resets the macro pins, so this follows every read.
proc set_sram_power {workload scale} {
    global macros sram_power
    if {![dict exists $sram_power $workload] || [dict size [dict get $sram_power $workload]] != 18} {
        error "ir_report.tcl: the power table does not hold the 18 macros of $workload"
    }
    foreach macro $macros {
        set name [get_full_name $macro]
        if {![dict exists $sram_power $workload $name]} { error "ir_report.tcl: no $workload power for $name" }
        set_power_activity -pins [get_pins -of_objects $macro] -density 0 -duty 0
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] \
            -power [expr {$scale * [dict get $sram_power $workload $name]}]
    }
}

# ---------------------------------------------------------------- grid

# The analysis checks each grid's connectivity itself and logs it, so no
# separate check is run. Each case starts with a line that the check reads.
proc analyze_case {name workload scale} {
    puts "IR case $name activity $workload scale $scale"
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $::env(TAPS)/$net.vsrc \
            -voltage_file $::env(OUT)/ir_${name}_${net}_voltage.csv
    }
}

foreach {workload saif} $::env(ACTIVITY) {
    read_saif -scope rauma_tb/dut $saif
    set_sram_power $workload 1.0
    analyze_case $workload $workload 1.0
}

# ---------------------------------------------------------------- full load, scaled

# The scaled activity is the full-load SAIF with every toggle rate raised
# by the factor, and the counted SRAM power is raised with it. A power set
# on a standard cell with set_pdnsim_inst_power does not stand in for its
# own: the solver was seen to draw both, while its report gave the set
# power alone.
read_saif -scope rauma_tb/dut $::env(SCALED_ACTIVITY)
set_sram_power workload $::env(SCALE)
analyze_case scaled workload $::env(SCALE)
