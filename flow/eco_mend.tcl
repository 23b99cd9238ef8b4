# ----------------------------------------------------------------
# eco_mend.tcl
# Repair, placement and routing of one ECO round
# ----------------------------------------------------------------

# Sourced by eco.tcl when the round's starting layout misses a limit; it
# works on that script's session, design and scenes.
remove_fillers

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
# A net that a repair buffered across the wall of kernel copies is routed
# round the wall's end, and its driver, sized for the short estimate, then
# breaks the slew limit at the far loads. Such drivers take the strongest
# cell of their kind while the parasitics are still all extracted ones:
# a new size keeps the wire, so these figures hold after the change.
set sized_up 0
set slew_sizes [dict create]
foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst   [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size]} continue
        set best $master
        foreach cell [get_lib_cells -quiet */${kind}_*] {
            set other [get_name $cell]
            if {[regexp "^${kind}_(\[0-9\]+)\$" $other -> other_size] && $other_size > $size} {
                set best $other
                set size $other_size
            }
        }
        if {$best ne $master} {
            puts "ECO slew: [get_full_name $driver] $master -> $best for $name"
            replace_cell $inst $best
            dict set slew_sizes [get_full_name $inst] $best
            incr sized_up
        }
    }
}
puts "ECO drivers sized up for slew: $sized_up, left over the limit: [llength [slew_violators]]"

# A net whose driver and loads face each other across the wall, and whose
# wire the router took round an end of the wall because the gap between
# them was full, can break the slew limit even from the strongest driver:
# two buffers 0.3 mm apart across the wall were joined by 4.6 mm of wire.
# Such a net gets a repeater at that end of the wall, on the driver's
# side, which drives the loads beyond the wall, so that each half of the
# way has a driver of its own.
set units [$block getDbUnitsPerMicron]
set wall {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend wall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $wall] == 0} {
    error "eco_mend.tcl: no kernel copies found"
}
set wall_x0 [tcl::mathfunc::min {*}[lmap box $wall { lindex $box 0 }]]
set wall_y0 [tcl::mathfunc::min {*}[lmap box $wall { lindex $box 1 }]]
set wall_x1 [tcl::mathfunc::max {*}[lmap box $wall { lindex $box 2 }]]
set wall_y1 [tcl::mathfunc::max {*}[lmap box $wall { lindex $box 3 }]]
set wall_middle [expr {($wall_y0 + $wall_y1) / 2}]

set repeaters 0
set repeated {}
foreach name [slew_violators] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net eq "NULL" || [$net getName] in $repeated || [$net getWire] eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} continue
    set north [expr {$driver_y >= $wall_middle}]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found && ($y >= $wall_middle) != $north} {
            lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $far] == 0} continue
    set box [[$net getWire] getBBox]
    if {[$box xMin] < $wall_x0} {
        set x [expr {$wall_x0 - 40 * $units}]
    } elseif {[$box xMax] > $wall_x1} {
        set x [expr {$wall_x1 + 20 * $units}]
    } else {
        continue
    }
    set y [expr {$north ? $wall_y1 + 20 * $units : $wall_y0 - 20 * $units}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -buffer_name wall_repeater -net_name wall_net \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    puts "ECO wall repeater for [$net getName], [llength $far] loads beyond the wall"
    lappend repeated [$net getName]
    incr repeaters
}
puts "ECO wall repeaters added: $repeaters"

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

# The repairs may size a slew driver down again, as their estimates of the
# new wires see no miss; the size that the extraction called for stands.
foreach {name master} $slew_sizes {
    set inst [get_cells -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
    if {[llength $inst] != 1} {
        puts "ECO slew: driver $name was removed by the repairs"
        continue
    }
    if {[get_property $inst ref_name] ne $master} {
        puts "ECO slew: [get_full_name $inst] back to $master after repair"
        replace_cell $inst $master
    }
}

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

# ---------------------------------------------------------------- fill

filler_placement $fill_masters
