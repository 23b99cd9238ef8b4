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

# The fillers' masters are noted before removal, so that the same ones refill.
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
    }
}
remove_fillers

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

# ---------------------------------------------------------------- snapshot

# Master, place and nets of every cell before repair
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------- repair

# Global routing takes the layers that the database was routed on.
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FLOW_DIR)/fastroute.tcl

global_route -start_incremental

# The clock tree stays as built, because the port budgets count from its
# mean arrival. Options that only the router takes come from ECO_REPAIR_ARGS.
set extra [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]

# Timing repair after the tree took the input buffers of some host ports
# away, and every port must reach its logic through a buffer. Clock ports
# keep their trees.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set units [$block getDbUnitsPerMicron]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue
    lassign [$port getFirstPinLocation] found x y
    set place [expr {$found ? [list [expr {double($x) / $units}] [expr {double($y) / $units}]] : {}}]
    set buffer_args [list -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net]
    if {$place ne {}} {
        lappend buffer_args -location $place
    }
    insert_buffer {*}$buffer_args
    incr port_buffers
}
puts "ECO port buffers added: $port_buffers"

# The extracted wires break slew and load limits on some long nets that the
# estimates kept within them.
repair_design -slew_margin 10 -cap_margin 10 -verbose

set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]
set worst_setup [tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack_scene $scene max }]]
if {$worst_setup * 1e9 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp -verbose {*}$extra
}

# Given sign-off's own parasitics, this session reads hold within a few
# picoseconds of sign-off, so a small margin is enough.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
repair_timing -hold -hold_margin $hold_margin -verbose {*}$extra

# ---------------------------------------------------------------- placement of new and resized cells

set added   0
set resized 0
set moved   0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "ECO cells added $added, resized $resized, moved $moved, removed $removed"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- wires of changed nets

# A cell that is new, resized or moved takes all its nets along, and a cell
# whose pins only moved to other nets takes just those nets.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    dict unset before $name
    if {$old eq $now} continue
    if {[lrange $old 0 2] ne [lrange $now 0 2]} {
        set nets [concat [lindex $old 3] [lindex $now 3]]
    } else {
        set nets {}
        foreach old_net [lindex $old 3] new_net [lindex $now 3] {
            if {$old_net ne $new_net} { lappend nets $old_net $new_net }
        }
    }
    foreach net $nets {
        if {$net ne ""} { dict set touched $net 1 }
    }
}

# Nets of removed cells
dict for {name old} $before {
    foreach net [lindex $old 3] {
        if {$net ne ""} { dict set touched $net 1 }
    }
}

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO nets routed again: $rerouted"

# The band across the wall of kernel copies keeps some overflow, as in the
# flow's own global routing, and the detailed router is the judge.
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------- detailed routing

detailed_route -output_drc $out/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $out/6_eco_antennas.log]
set unrouted   {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "ECO router violations: $violations"
puts "ECO antenna violations: $antennas"
puts "ECO unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
    write_db $out/6_eco_failed.odb
    error "ECO routing is not clean: $violations violations, $antennas antenna violations,\
           [llength $unrouted] unrouted nets"
}

# ---------------------------------------------------------------- fill and supplies

filler_placement $fill_masters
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
