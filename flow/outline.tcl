# ----------------------------------------------------------------
# outline.tcl
# Floorplan dimensions read by the layout hooks
# ----------------------------------------------------------------

namespace eval outline {
    variable site_width    0.48
    variable row_height    3.78

    variable west_width    465.0
    variable west_reach    250.0
    variable gather_width   80.0

    variable macro_width   784.48
    variable cache_height  336.46
    variable kernel_height 118.78
    variable state_height  64.36
}

proc outline::snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Core box, lane pitch and the kernel wall's row, from the open database.
proc outline::measure {} {
    variable site_width
    variable row_height
    variable west_width
    variable gather_width
    variable core
    variable lane_pitch
    variable middle

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box   [$block getCoreArea]
    set core  [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
    }]
    lassign $core x0 y0 x1 y1

    set lane_pitch [expr {($x1 - $x0 - $west_width - $gather_width) / 4.0}]
    set middle [expr {$y0 + [snap [expr {($y1 - $y0) / 2.0}] $row_height]}]
}

# Left edge of lane column k (lanes 0-3 north, 4-7 south).
proc outline::column {lane} {
    variable core
    variable west_width
    variable lane_pitch
    expr {[lindex $core 0] + $west_width + ($lane % 4) * $lane_pitch}
}

# Street of lane k between its sample cache and its kernel copy.
proc outline::street {lane} {
    variable core
    variable middle
    variable lane_pitch
    variable row_height
    variable cache_height
    variable kernel_height
    lassign $core x0 y0 x1 y1
    set left  [column $lane]
    set right [expr {$left + $lane_pitch}]
    set kernel_rows [expr {ceil($kernel_height / $row_height) * $row_height}]
    if {$lane < 4} {
        set bottom [expr {$middle + $kernel_rows}]
        set top    [expr {$y0 + [snap [expr {$y1 - $y0 - $cache_height}] $row_height]}]
    } else {
        set bottom [expr {$y0 + ceil($cache_height / $row_height) * $row_height}]
        set top    [expr {$middle - $kernel_rows}]
    }
    list $left $bottom $right $top
}
