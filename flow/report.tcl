# ----------------------------------------------------------------
# report.tcl
# Corner timing, utilization and DEF of a stage
# ----------------------------------------------------------------

# Run by the router with STAGE, MODE, DB, OUT and FLOW_DIR set, and SPEF
# once the design is routed. CORNER is slow unless set to fast, which
# needs the fast corner's SPEF. A generated clock's latency mixes the
# corners of one session, so each corner is timed in a session of its own.
set stage $::env(STAGE)
set mode  $::env(MODE)
set out   $::env(OUT)
set root  [file normalize [file join $::env(FLOW_DIR) ..]]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
        set prefix $out/${stage}_${mode}
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
        set prefix $out/${stage}_${mode}_fast
        if {![info exists ::env(SPEF)]} {
            error "the fast corner is timed only with its extracted parasitics, and SPEF is not set"
        }
    }
    default {
        error "unknown corner '$corner', expected slow or fast"
    }
}

# ---------------------------------------------------------------- design

read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The layout is timed with the platform's Liberty, which sign-off reads as
# well. The kit's own files are a later release with other tables.
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach size {1024x64 256x64 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_corner}.lib
}
read_db $::env(DB)

if {$mode eq "func" && $corner eq "slow"} {
    write_def $out/[dict get {place placed.def routed routed.def final final.def} $stage]
}

# ---------------------------------------------------------------- timing

# The sign-off mode's constraints at one corner. Once the tree is built,
# clocks are propagated and the port budgets count from its mean arrival,
# as in the flow's own repair after the tree. The parasitics come first,
# so that the mean arrival is that of the wired tree: read before them,
# the constraints took as the core clock's port reference a register
# clocked 0.40 ns later (3.361 against 2.962 ns), and read a hold miss of
# 0.214 ns at the output ports that sign-off does not have.
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/$mode.sdc

set summary [open ${prefix}_summary.rpt w]
puts $summary "stage            $stage"
puts $summary "corner           $cell_corner, mode $mode"
puts $summary [format "setup WNS (ns)   %.3f" [sta::worst_slack -max]]
puts $summary [format "setup TNS (ns)   %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS (ns)    %.3f" [sta::worst_slack -min]]

# ---------------------------------------------------------------- area

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell area (um2)  %.0f" $cell_area]
puts $summary [format "macro area (um2) %.0f" $macro_area]
puts $summary [format "core area (um2)  %.0f" $core_area]
puts $summary [format "utilization (%%)  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cell utilization of free area (%%) %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > ${prefix}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_limits.rpt
