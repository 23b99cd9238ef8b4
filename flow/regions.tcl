# ----------------------------------------------------------------
# regions.tcl
# Placement regions for the lanes and units
# ----------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
outline::measure

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $outline::core core_x0 core_y0 core_x1 core_y1

# The global placer closes a region to every cell outside its group, so
# each region stays 10 um inside its box. The channels left between them
# take the top-level cells and the port buffers. The regions guide global
# placement alone and are released after it.
set channel 10.0

# Members are found by a pattern on their instance path.
proc make_region {name boxes pattern} {
    upvar block block units units channel channel
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set box [list [expr {$x0 + $channel}] [expr {$y0 + $channel}] [expr {$x1 - $channel}] [expr {$y1 - $channel}]]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $units)} }]
        puts [format "regions.tcl: %-8s box {%.1f %.1f %.1f %.1f}" $name {*}$box]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]

    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "regions.tcl: region $name holds no cell"
    }
    puts [format "regions.tcl: %-8s %6d cells" $name $count]
}

# ---------------------------------------------------------------- lanes

# The west units hold more logic than the west column takes at this
# outline, so their region reaches into the west end of the first street
# of each half, and lanes 0 and 4 keep the rest of their street.
set reach $outline::west_reach
set west_stubs {}
for {set lane 0} {$lane < 8} {incr lane} {
    set street [outline::street $lane]
    if {$lane % 4 == 0} {
        lassign $street x0 y0 x1 y1
        lappend west_stubs [list [expr {$x0 - $channel}] $y0 [expr {$x0 + $reach}] $y1]
        set street [list [expr {$x0 + $reach}] $y0 $x1 $y1]
    }
    make_region lane$lane [list $street] [format {^g_lane\\?\[%d\\?\]\.u_lane[./]} $lane]
}

# ---------------------------------------------------------------- west units

set west_box [list $core_x0 $core_y0 [expr {$core_x0 + $outline::west_width}] $core_y1]
make_region west [concat [list $west_box] $west_stubs] \
    {^(u_sequencer|u_fetch|u_regfile|u_core_port|u_enable_monitor|u_tap|u_mbist)[./]}

# ---------------------------------------------------------------- gatherer

set gather_box [list [expr {$core_x1 - $outline::gather_width}] $core_y0 $core_x1 $core_y1]
make_region gather [list $gather_box] {^u_gather[./]}
