# ----------------------------------------------------------------
# eco_clock.tcl
# Leaf buffers for a patch's registers on a clock root
# ----------------------------------------------------------------

# Run by the router with DB, SPEF_SLOW, SPEF_FAST, OUT, FLOW_DIR, ROOT_NET
# and REGISTERS (a glob of the registers to move) set. The patch stage can
# hang its new registers on the root net of a gated tree, whose buffer then
# drives more pins than the cells' fanout limit allows. They are moved to
# new leaf buffers of eight each, every other cell stays where it is, and
# only the changed nets are routed again.
set out      $::env(OUT)
set root     [file normalize [file join $::env(FLOW_DIR) ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- design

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

set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
    }
}

# ---------------------------------------------------------------- parasitics and scenes

source $platform/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl
foreach corner {slow fast} {
    read_spef -name rc_$corner $::env(SPEF_[string toupper $corner])
}

set ::clock_tree_built 1
dict for {mode corners} {func {slow fast} shift fast mbist {slow fast}} {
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
    foreach scene [get_scenes] {
        puts [format "  %-12s setup %8.3f ns  hold %8.3f ns" [get_name $scene] \
                  [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
                  [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
}
report_scenes "Slack before the clock ECO"

# ---------------------------------------------------------------- hold every cell

remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# ---------------------------------------------------------------- leaf buffers

# The registers go to four groups of eight by place: halves along x, and
# each half split along y.
set root_net [$block findNet $::env(ROOT_NET)]
if {$root_net eq "NULL"} {
    error "clock net $::env(ROOT_NET) is not in the database"
}
set units [$block getDbUnitsPerMicron]
set registers {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $::env(REGISTERS) [$inst getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
set count [llength $registers]
puts "ECO clock: $count registers on $::env(ROOT_NET), [llength [$root_net getITerms]] pins in all"
if {$count == 0} {
    error "no register of $::env(REGISTERS) on $::env(ROOT_NET)"
}

set groups {}
set by_x [lsort -integer -index 0 $registers]
set half [expr {($count + 1) / 2}]
foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index 1 $side]
    for {set start 0} {$start < [llength $by_y]} {incr start 8} {
        lappend groups [lrange $by_y $start [expr {$start + 7}]]
    }
}

set index 0
foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach register $group {
        lassign $register x y pin
        set found [get_pins $pin]
        if {[llength $found] != 1} {
            error "clock pin $pin matches [llength $found] pins"
        }
        lappend pins $found
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set place [list [expr {$sum_x / [llength $group] / $units}] [expr {$sum_y / [llength $group] / $units}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $place \
        -buffer_name eco11_clkbuf_leaf_$index -net_name eco11_clknet_leaf_$index
    puts "ECO clock: leaf $index at $place drives [llength $group] registers"
    incr index
}
puts "ECO clock: $::env(ROOT_NET) now drives [llength [$root_net getITerms]] pins"

# ---------------------------------------------------------------- hold

# The moved registers take their clock one buffer later than before.
repair_timing -hold -hold_margin 0.03 -hold_missed_only -skip_cell_moves -verbose

# ---------------------------------------------------------------- placement and routing

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The repairs drop the wires of the nets that they change, and the root
# net lost most of its loads.
if {[$root_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$root_net getWire]
}
global_route -end_incremental -allow_congestion

detailed_route -output_drc $out/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $out/6_eco_antennas.log]
puts "ECO clock: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
    error "clock ECO routing is not clean: $violations violations, $antennas antenna violations"
}

# ---------------------------------------------------------------- fill, supplies and results

filler_placement $fill_masters
global_connect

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

foreach corner {slow fast} {
    read_spef -name rc_$corner $out/6_eco_$corner.spef
}
report_scenes "Slack after the clock ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
