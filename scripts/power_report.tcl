# ----------------------------------------------------------------
# power_report.tcl
# Typical-corner power of the routed layout per workload
# ----------------------------------------------------------------

# Run by openroad with DEF, SPEF, ACTIVITY and OUT set. ACTIVITY is a list
# of workload names and pin-level SAIF files, scoped at rauma_tb/dut.
set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out  $::env(OUT)
file mkdir $out

# ---------------------------------------------------------------- design

# The platform's technology LEF holds the via rules that the router's DEF names.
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

# ---------------------------------------------------------------- workloads

set macros [get_cells -filter "is_memory==1"]
if {[llength $macros] != 18} {
    error "power_report.tcl: [llength $macros] SRAM macros, expected 18"
}

foreach {workload saif} $::env(ACTIVITY) {
    read_saif -scope rauma_tb/dut $saif

    set report $out/power_$workload.rpt
    set stream [open $report w]
    puts $stream "workload         $workload"
    puts $stream "activity         [file normalize $saif]"
    puts $stream "layout           [file normalize $::env(DEF)]"
    puts $stream "corner           typ_1p20V_25C"
    close $stream

    report_activity_annotation >> $report
    report_power -digits 6 >> $report
    report_power -instances $macros -digits 6 >> $report
}
