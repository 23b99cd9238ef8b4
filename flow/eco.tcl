# ----------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed and filled design
# ----------------------------------------------------------------

# Run by the router with DB, SPEF_SLOW, SPEF_FAST, OUT and FLOW_DIR set.
# HOLD_MARGIN, SETUP_MARGIN (ns) and ECO_REPAIR_ARGS are optional.
set out      $::env(OUT)
set root     [file normalize [file join $::env(FLOW_DIR) ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- libraries and design

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach size {1024x64 256x64 64x64} {
    set name RM_IHPSG13_1P_${size}_c2_bm_bist
    read_lef $sram/lef/$name.lef
    lappend libraries(slow) $platform/lib/${name}_slow_1p08V_125C.lib
    lappend libraries(fast) $platform/lib/${name}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
    foreach library $libraries($corner) {
        read_liberty $library
    }
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The fillers' masters are noted before a repair removes them, so that the
# same ones refill.
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
    }
}

# ---------------------------------------------------------------- parasitics

# The corner parasitics come from a session of their own (extract.tcl),
# with the technology LEF's cut resistances. The platform's RC settings
# serve only the estimates of new wires.
source $platform/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl

# A parasitics file older than the database belongs to an earlier layout.
foreach corner {slow fast} {
    set spef $::env(SPEF_[string toupper $corner])
    if {[file mtime $spef] < [file mtime $::env(DB)]} {
        error "$spef is older than $::env(DB)"
    }
    read_spef -name rc_$corner $spef
}

# ---------------------------------------------------------------- modes and corners

# The functional and BIST modes are timed at both corners, because BIST
# opens every clock gate and so moves the capture edges of some functional
# paths. Shift is timed at the fast corner alone, where its hold binds at
# the 40 ns shift period.
set ::clock_tree_built 1
set scenes {func {slow fast} shift fast mbist {slow fast}}
dict for {mode corners} $scenes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef rc_$corner
    }
    read_sdc $root/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
set_mode func

# Pins over a limit, as the timer reports them with all parasitics
# extracted. A limit of 0 is the Liberty's way of giving none (the SRAM
# outputs) and is not counted.
proc limit_violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit]
            && $limit > 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# Case analysis holds test_mode and scan_en, and the timer then gives their
# nets no slew at all, where sign-off still checks it. Their trees are
# looked at once more with the two ports free.
proc slew_violators {} {
    set pins [limit_violators -max_slew]
    set held [get_ports {test_mode scan_en}]
    unset_case_analysis $held
    foreach pin [limit_violators -max_slew] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    set_case_analysis 0 $held
    return $pins
}

proc report_scenes {title} {
    puts $title
    puts [format "  %-12s %10s %10s %10s" scene "setup ns" "hold ns" "hold TNS"]
    foreach scene [get_scenes] {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set tns   [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        puts [format "  %-12s %10.3f %10.3f %10.3f" [get_name $scene] $setup $hold $tns]
    }
}

report_scenes "Slack before the ECO"

# A round that finds nothing to mend keeps the layout as it is. Each change
# routes nets again through the narrow gaps of the kernel wall, and a round
# that only widened the repair's margins on a layout that met every limit
# once left a short there.
set worst_setup_before [tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack_scene $scene max }]]
set worst_hold_before  [tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack_scene $scene min }]]
set slew_before [llength [slew_violators]]
set cap_before  [llength [limit_violators -max_capacitance]]
set mend [expr {$worst_setup_before < 0 || $worst_hold_before < 0 || $slew_before > 0 || $cap_before > 0}]
puts "ECO misses at the start: setup [format %.3f [expr {$worst_setup_before * 1e9}]] ns,\
      hold [format %.3f [expr {$worst_hold_before * 1e9}]] ns, $slew_before pins over the slew limit,\
      $cap_before over the load limit"

# ---------------------------------------------------------------- repair

if {$mend} {
    source [file join $::env(FLOW_DIR) eco_mend.tcl]
} else {
    puts "ECO round: nothing to mend, the layout is written unchanged"
}

# ---------------------------------------------------------------- supplies

global_connect

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    error "ECO leaves $unpowered supply pins unconnected"
}

# ---------------------------------------------------------------- results

write_db $out/6_eco.odb
write_def $out/6_eco.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/6_eco.v

extract_corners $platform/lef/sg13g2_tech.lef $platform/rcx_patterns.rules $out/6_eco

# ---------------------------------------------------------------- timing after

foreach corner {slow fast} {
    read_spef -name rc_$corner $out/6_eco_$corner.spef
}
report_parasitic_annotation
report_scenes "Slack after the ECO"
report_check_types -max_slew -max_capacitance -violators
