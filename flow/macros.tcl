# ----------------------------------------------------------------
# macros.tcl
# Placement of the eighteen SRAM macros
# ----------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
outline::measure

set row_height  $outline::row_height
set site_width  $outline::site_width
set macro_width $outline::macro_width
lassign $outline::core core_x0 core_y0 core_x1 core_y1
set middle $outline::middle
set kernel_rows [expr {ceil($outline::kernel_height / $row_height) * $row_height}]

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set name   [$inst getName]

    if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        set north  [expr {$lane < 4}]
        set margin [expr {($outline::lane_pitch - $macro_width) / 2.0}]
        set x [expr {$core_x0 + [outline::snap [expr {[outline::column $lane] + $margin - $core_x0}] $site_width]}]

        switch $master {
            RM_IHPSG13_1P_1024x64_c2_bm_bist {
                # Sample caches line the north and south edges, pins towards the street.
                if {$north} {
                    set y [lindex [outline::street $lane] 3]
                    set orient R0
                } else {
                    set y $core_y0
                    set orient MX
                }
            }
            RM_IHPSG13_1P_256x64_c2_bm_bist {
                # Kernel copies form the wall across the middle, pins towards the street.
                if {$north} {
                    set y $middle
                    set orient MX
                } else {
                    set y [expr {$middle - $kernel_rows}]
                    set orient R0
                }
            }
            default {
                error "macros.tcl: unexpected macro $master at $name"
            }
        }
    } elseif {[regexp {u_sequencer[./](u_pos_ram|u_motion_ram)} $name -> ram]} {
        # State SRAMs stand at the two ends of the west edge, turned so that
        # their pins face the sequencer. The middle of the west region is
        # where nets cross between the halves, so it is left to them.
        set x $core_x0
        if {$ram eq "u_pos_ram"} {
            set y [expr {$core_y0 + [outline::snap [expr {$core_y1 - $core_y0 - $macro_width}] $row_height]}]
        } else {
            set y $core_y0
        }
        set orient R90
    } else {
        error "macros.tcl: no place for macro $name ($master)"
    }

    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}

if {$placed != 18} {
    error "macros.tcl: placed $placed macros, expected 18"
}
