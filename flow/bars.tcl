# ----------------------------------------------------------------
# bars.tcl
# TopMetal1 supply bars along the north and south edges
# ----------------------------------------------------------------

# The chip's TopMetal2 feeds each rail at three taps on the north edge and
# three on the south. The taps land on TopMetal1 bars in the margins, two
# bars per edge. The inner bar leaves a gap for each strap of the outer
# bar's net, which runs through it to the outer bar.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set bar_width [expr {round(14.0 * $units)}]
set clearance [expr {round(2.0 * $units)}]

# ---------------------------------------------------------------- straps

# TopMetal1 straps of the core grid that come within 80 um of an edge. The
# grid trims each to the first and last rail or macro strap that it meets,
# which over the edge macros lies some way inside the core.
set straps {}
set reach_limit [expr {round(80.0 * $units)}]
set least_width [expr {round(4.0 * $units)}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box dx] < $least_width || [$box dx] >= [$box dy]} continue
            lappend straps [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
if {[llength $straps] < 4} {
    error "bars.tcl: found [llength $straps] TopMetal1 straps"
}

# The taps stand at 1/6, 1/2 and 5/6 of the core width, 20 um wide. No
# strap passes through an inner bar there, so each tap lands on solid bar.
set tap_half [expr {round(10.0 * $units)}]
set taps [lmap share {1 3 5} { expr {[$core xMin] + round($share * [$core dx] / 6.0)} }]

proc at_tap {taps reach x0 x1} {
    foreach tap $taps {
        if {$x1 > $tap - $reach && $x0 < $tap + $reach} { return 1 }
    }
    return 0
}

# ---------------------------------------------------------------- shapes

proc draw {block layer net_name box} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $layer {*}$box STRIPE
}

# A piece of inner bar is drawn only where an inner strap meets it, so that
# no piece is left floating.
proc piece {block layer net_name box joined} {
    lassign $box x0 y0 x1 y1
    foreach span $joined {
        if {[lindex $span 0] >= $x0 && [lindex $span 1] <= $x1} {
            draw $block $layer $net_name $box
            pin  $block $layer $net_name $box
            return
        }
    }
}

proc pin {block layer net_name box} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}

# ---------------------------------------------------------------- bars

# North: VSS inside, VDD outside. South: VDD inside, VSS outside.
foreach {edge inner outer} {north VSS VDD south VDD VSS} {
    if {$edge eq "north"} {
        set edge_y  [$core yMax]
        set end_index 4
        set inner_y [list [expr {$edge_y + $clearance}] [expr {$edge_y + $clearance + $bar_width}]]
        set outer_y [list [expr {[lindex $inner_y 1] + $clearance}] [expr {[lindex $inner_y 1] + $clearance + $bar_width}]]
        if {[lindex $outer_y 1] > [$die yMax]} { error "bars.tcl: the north margin is too small" }
    } else {
        set edge_y  [$core yMin]
        set end_index 3
        set inner_y [list [expr {$edge_y - $clearance - $bar_width}] [expr {$edge_y - $clearance}]]
        set outer_y [list [expr {[lindex $inner_y 0] - $clearance - $bar_width}] [expr {[lindex $inner_y 0] - $clearance}]]
        if {[lindex $outer_y 0] < [$die yMin]} { error "bars.tcl: the south margin is too small" }
    }

    set outer_box [list [$core xMin] [lindex $outer_y 0] [$core xMax] [lindex $outer_y 1]]
    draw $block $layer $outer $outer_box
    pin  $block $layer $outer $outer_box

    set joined {}
    foreach strap $straps {
        lassign $strap net_name x0 x1
        if {$net_name eq $inner && abs([lindex $strap $end_index] - $edge_y) <= $reach_limit} {
            lappend joined [list $x0 $x1]
        }
    }

    set left [$core xMin]
    foreach strap [lsort -integer -index 1 $straps] {
        lassign $strap net_name x0 x1
        if {abs([lindex $strap $end_index] - $edge_y) > $reach_limit} continue
        # Each extension overlaps its strap by one micron.
        set end [lindex $strap $end_index]
        if {$edge eq "north"} {
            set end [expr {$end - $units}]
            set inner_reach [list $end [lindex $inner_y 1]]
            set outer_reach [list $end [lindex $outer_y 1]]
        } else {
            set end [expr {$end + $units}]
            set inner_reach [list [lindex $inner_y 0] $end]
            set outer_reach [list [lindex $outer_y 0] $end]
        }
        if {$net_name eq $inner} {
            draw $block $layer $inner [list $x0 [lindex $inner_reach 0] $x1 [lindex $inner_reach 1]]
            continue
        }
        if {[at_tap $taps [expr {$tap_half + $clearance}] $x0 $x1]} continue
        draw $block $layer $outer [list $x0 [lindex $outer_reach 0] $x1 [lindex $outer_reach 1]]
        set right [expr {$x0 - $clearance}]
        if {$right > $left} {
            piece $block $layer $inner [list $left [lindex $inner_y 0] $right [lindex $inner_y 1]] $joined
        }
        set left [expr {$x1 + $clearance}]
    }
    if {[$core xMax] > $left} {
        piece $block $layer $inner [list $left [lindex $inner_y 0] [$core xMax] [lindex $inner_y 1]] $joined
    }

    foreach tap $taps {
        puts [format "bars.tcl: %s tap of %s at (%.2f, %.2f), of %s at (%.2f, %.2f)" $edge \
            $inner [expr {double($tap) / $units}] [expr {([lindex $inner_y 0] + [lindex $inner_y 1]) / 2.0 / $units}] \
            $outer [expr {double($tap) / $units}] [expr {([lindex $outer_y 0] + [lindex $outer_y 1]) / 2.0 / $units}]]
    }
}
