# ----------------------------------------------------------------
# eco_function.tcl
# Functional patch carried into a routed database
# ----------------------------------------------------------------

# Run by the router with DB, PATCH, OUT and FLOW_DIR set, and optionally
# ECO_REPAIR_ARGS for the repair of the new logic. PATCH is the
# generated list of new nets, registers and gates, the inputs that take a
# new cone, and for each pin either a new net or the routed nets that carry
# its function already, of which the nearest is taken.
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {1024x64 256x64 64x64} {
    read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {1024x64 256x64 64x64} {
    read_liberty $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
source $platform/setRC.tcl

# ---------------------------------------------------------------- names

# The database escapes brackets in names; the patch gives them plain.
proc plain {name} {
    string map {\\[ [ \\] ]} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set ::instances [dict create]
foreach inst [$block getInsts] {
    dict set ::instances [plain [$inst getName]] $inst
}
set ::nets [dict create]
foreach net [$block getNets] {
    dict set ::nets [plain [$net getName]] $net
}

proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "eco_function.tcl: no instance $name"
    }
    dict get $::instances $name
}

proc find_net {name} {
    if {![dict exists $::nets $name]} {
        error "eco_function.tcl: no net $name"
    }
    dict get $::nets $name
}

# ---------------------------------------------------------------- snapshot

# Fill is removed and placed again, so that new cells find room; every
# other cell of the release keeps its place.
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
    }
}
remove_fillers

set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# ---------------------------------------------------------------- patch

set ::new_cells     {}
set ::new_registers {}
set ::siblings      [dict create]
set ::pending       {}
set ::touched       [dict create]
set ::cut_nets      {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_function.tcl: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco_function.tcl: cannot create $name"
    }
    dict set ::instances $name $inst
    return $inst
}

proc eco_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::nets $name $net
}

proc eco_register {name master siblings} {
    set inst [new_inst $name $master]
    lappend ::new_registers $inst
    dict set ::siblings $name [lmap sibling $siblings { find_inst $sibling }]
}

proc eco_cell {name master} {
    lappend ::new_cells [new_inst $name $master]
}

proc connect_reference {inst pin kind nets} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_function.tcl: [$inst getName] has no pin $pin"
    }
    if {$kind eq "new"} {
        $iterm connect [find_net [lindex $nets 0]]
    } else {
        lappend ::pending [list $iterm [lmap name $nets { find_net $name }]]
    }
}

proc eco_connect {name pin kind nets} {
    connect_reference [find_inst $name] $pin $kind $nets
}

proc eco_rewire {name pin kind nets} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    lappend ::cut_nets $old
    $iterm disconnect
    connect_reference $inst $pin $kind $nets
}

proc eco_port {args} {
    error "eco_function.tcl: a port's driver is not patched here"
}

source $::env(PATCH)
puts "eco_function.tcl: [llength $::new_registers] registers and [llength $::new_cells] gates created,\
      [llength $::cut_nets] inputs rewired"

# ---------------------------------------------------------------- placement of new cells

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc centroid {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $points]
    list [expr {$sx / $n}] [expr {$sy / $n}]
}

proc set_place {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# New registers sit among the registers of their clock gate.
foreach inst $::new_registers {
    set points [lmap sibling [dict get $::siblings [plain [$inst getName]]] { location $sibling }]
    set_place $inst [centroid $points]
}

# A gate sits at the middle of the placed cells that it drives, and the
# gates come in order from the endpoints back to the leaves.
set unplaced {}
foreach inst $::new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other ne $inst && [$other getPlacementStatus] ne "NONE"} {
                lappend points [location $other]
            }
        }
    }
    if {[llength $points]} {
        set_place $inst [centroid $points]
    } else {
        lappend unplaced $inst
    }
}
if {[llength $unplaced]} {
    error "eco_function.tcl: [llength $unplaced] gates drive no placed cell, first [[lindex $unplaced 0] getName]"
}

# ---------------------------------------------------------------- routed nets taken over

# Of the routed nets that carry a pin's function, the one whose loads lie
# nearest is taken: for a clock, the leaf of the gate's tree beside the new
# register, and for a buffered signal, the branch that passes closest.
proc net_middle {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getPlacementStatus] ne "NONE"} {
            lappend points [location [$iterm getInst]]
        }
    }
    if {![llength $points]} {
        foreach iterm [$net getITerms] {
            lappend points [location [$iterm getInst]]
        }
    }
    if {![llength $points]} {
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend points [list $x $y] }
        }
    }
    if {![llength $points]} {
        return {}
    }
    centroid $points
}

set taken 0
set joins [dict create]
foreach entry $::pending {
    lassign $entry iterm candidates
    lassign [location [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach net $candidates {
        set middle [net_middle $net]
        if {$middle eq {}} continue
        lassign $middle nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_function.tcl: no routed net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend joins [plain [$best getName]] $iterm
    incr taken
}
puts "eco_function.tcl: $taken pins joined to routed nets"

# A routed net whose new loads lie far from its driver gets a buffer beside
# the driver, which drives the new loads. The release's cell then drives
# only a short stub more, and the buffer is new logic that the repair below
# may size and split. Clock pins join their leaf net directly.
set isolated 0
dict for {name iterms} $joins {
    set net [find_net $name]
    touch $net
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    set far {}
    foreach iterm $iterms {
        set near 1
        if {$driver ne "" && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
            lassign [location $driver] dx dy
            lassign [location [$iterm getInst]] lx ly
            set near [expr {abs($lx - $dx) + abs($ly - $dy) <= 50 * $units}]
        }
        if {$near} {
            $iterm connect $net
        } else {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    incr isolated
    set buffer [new_inst eco11_isolation_$isolated sg13g2_buf_2]
    lappend ::new_cells $buffer
    set_place $buffer [location $driver]
    set output [odb::dbNet_create $block eco11_isolation_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $far {
        $iterm connect $output
    }
}
puts "eco_function.tcl: $isolated routed nets buffered beside their drivers for their new loads"

# ---------------------------------------------------------------- dead logic

# Gates and buffers whose output has lost its last load go, and so do the
# gates behind them that drove nothing else.
set removed {}
set work [lsort -unique [lmap net $::cut_nets { $net getName }]]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_)} $master]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            touch $input
            lappend work [$input getName]
        }
        lappend removed [plain [$driver getName]]
        odb::dbInst_destroy $driver
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco_function.tcl: [llength $removed] cells without a load removed"
set handle [open $out/removed_cells.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

# ---------------------------------------------------------------- scan

# Each new register goes into the chain right after the nearest scan flop
# of its clock gate, which passes its scan output on to it.
proc scan_link {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
        set output [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]] || [scan_link [$output getNet]] ne ""} {
            return $iterm
        }
    }
    return ""
}

foreach inst $::new_registers {
    set best ""
    set best_distance 0
    lassign [location $inst] x y
    foreach sibling [dict get $::siblings [plain [$inst getName]]] {
        if {![string match sg13g2_sdf* [[$sibling getMaster] getName]]} continue
        lassign [location $sibling] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_function.tcl: no scan flop beside [$inst getName]"
    }
    set previous [[$best findITerm Q] getNet]
    set link [scan_link $previous]
    if {$link eq ""} {
        error "eco_function.tcl: no scan link from [$best getName]"
    }
    set output [[$inst findITerm Q] getNet]
    touch $previous
    touch $output
    touch [[$best findITerm SCE] getNet]
    $link disconnect
    $link connect $output
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
}

# Chains traced from each scan output back to its input
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        incr chain_count
        set net [$bterm getNet]
        set flops 0
        set tail ""
        while {$net ne "NULL" && ![llength [lsearch -all -inline [lmap b [$net getBTerms] { $b getName }] "scan_in\\\[$chain\\\]"]]} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} {
                error "eco_function.tcl: chain $chain stops at net [$net getName]"
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                if {$tail eq ""} { set tail [$cell getName] }
                incr flops
                set net [[$cell findITerm SCD] getNet]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set net [[$cell findITerm A] getNet]
            } else {
                error "eco_function.tcl: chain $chain passes through $master [$cell getName]"
            }
        }
        set chains($chain) [list $flops $tail]
    }
}
foreach chain [lsort -integer [array names chains]] {
    lassign $chains($chain) flops tail
    puts [format "eco_function.tcl: chain %2d %5d flops, ends at %s" $chain $flops $tail]
}

# ---------------------------------------------------------------- timing of the new logic

# The new gates come at the sizes that synthesis chose without wires, and
# some routed nets now carry loads far from their drivers. They are sized
# and buffered here, on placement estimates, before any wire is drawn.
# Every cell of the release, and every net that the patch left alone, is
# held, so that only the new logic and the nets that it reads change.
set root [file normalize [file join $::env(FLOW_DIR) ..]]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set new_names [dict create]
foreach inst [concat $::new_registers $::new_cells] {
    dict set new_names [$inst getName] 1
}
set start_places [dict create]
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set patched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set patched 1
            break
        }
    }
    if {!$patched} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco_function.tcl: [dict size $start_places] cells and [llength $held_nets] nets held for the repair"

set before_repair [llength [$block getInsts]]
set extra [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_last_gasp -verbose {*}$extra
puts "eco_function.tcl: the repair of the new logic added [expr {[llength [$block getInsts]] - $before_repair}] cells"

foreach net $held_nets {
    $net setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    $inst setDoNotTouch 0
    lassign [dict get $start_places $name] place orient
    if {[list [$inst getLocation] [$inst getOrient]] ne [list $place $orient]} {
        $inst setOrient $orient
        $inst setLocation {*}$place
        incr restored
    }
}
puts "eco_function.tcl: $restored cells of the release put back where they stood"
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        dict set new_names [$inst getName] 1
    }
}

# ---------------------------------------------------------------- legal places

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ---------------------------------------------------------------- routing

set rerouted 0
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_function.tcl: $rerouted nets to route again"

global_route -end_incremental -allow_congestion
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
puts "eco_function.tcl: router violations $violations, antenna violations $antennas, unrouted nets [llength $unrouted]"
if {$violations > 0 || [llength $unrouted] > 0} {
    write_db $out/6_function_failed.odb
    error "eco_function.tcl: routing is not clean"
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
    error "eco_function.tcl: $unpowered supply pins unconnected"
}

# ---------------------------------------------------------------- results

write_db $out/6_function.odb
write_def $out/6_function.def
