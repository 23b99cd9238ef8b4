# ----------------------------------------------------------------
# clock_split.tcl
# The core clock split at the west end of the kernel wall before the tree
# ----------------------------------------------------------------

# The wall of kernel copies crosses the whole core but the west region, and
# its gaps are full of signal nets. A tree built over the whole core joined
# sinks on both sides of it with nets that the router took round the wall's
# west end, 4.3 and 6.3 mm long, and the lanes behind them were clocked up
# to 1.35 ns after the mean. The core clock's net is therefore split into a
# north and a south net, each driven by its own buffer at the west end of
# the wall, and the tree is built on each half; only the two short nets
# from the port to those buffers reach both halves, and they lie in the
# west region.
set split_block [ord::get_db_block]
set split_units [$split_block getDbUnitsPerMicron]

set split_port [$split_block findBTerm clk]
if {$split_port eq "NULL" || [$split_port getNet] eq "NULL"} {
    error "clock_split.tcl: no net on port clk"
}
set split_net [$split_port getNet]

# The wall: the bounding box of the kernel copies
set wall {}
foreach inst [$split_block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {$wall eq {}} {
        set wall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $wall x0 y0 x1 y1
        set wall [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {$wall eq {}} {
    error "clock_split.tcl: no kernel copies found"
}
lassign $wall wall_x0 wall_y0 wall_x1 wall_y1
set wall_middle [expr {($wall_y0 + $wall_y1) / 2}]

# Each half's buffer sits in the west region, 60 um west of the wall's end
# and 20 um clear of its face.
set split_x [expr {$wall_x0 - 60 * $split_units}]
set halves [dict create \
    north [list [expr {$wall_y1 + 20 * $split_units}] {}] \
    south [list [expr {$wall_y0 - 20 * $split_units}] {}]]

foreach iterm [$split_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set half [expr {$y >= $wall_middle ? "north" : "south"}]
    dict with halves {
        lset $half 1 end+1 $iterm
    }
}

set split_master [[ord::get_db] findMaster sg13g2_buf_16]
if {$split_master eq "NULL"} {
    error "clock_split.tcl: no sg13g2_buf_16"
}
foreach half {north south} {
    lassign [dict get $halves $half] y sinks
    if {[llength $sinks] == 0} {
        error "clock_split.tcl: no core clock sinks $half of the wall"
    }
    set buffer [odb::dbInst_create $split_block $split_master clk_${half}_root]
    $buffer setLocation [expr {int($split_x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $split_block clk_${half}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $split_net
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock_split.tcl: [llength $sinks] core clock sinks $half of the wall behind clk_${half}_root"
}
detailed_placement
