# ----------------------------------------------------------------
# pins.tcl
# Pin sides of the ports
# ----------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
outline::measure
lassign $outline::core core_x0 core_y0 core_x1 core_y1
set west_end [expr {$core_x0 + $outline::west_width}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    if {![llength $names]} { error "pins.tcl: no port matches $args" }
    return $names
}

# ---------------------------------------------------------------- west: fabric

# The state SRAMs stand on the west edge around the middle, so requests
# leave above them and fills enter below them.
set state_rows [expr {ceil($outline::macro_width / $outline::row_height) * $outline::row_height}]
set state_low  [expr {$outline::middle - 2 * $outline::row_height - $state_rows - 10.0}]
set state_high [expr {$outline::middle + 2 * $outline::row_height + $state_rows + 10.0}]
set die_top    [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

set_io_pin_constraint -region left:0-$state_low -pin_names [ports fill_*]
set_io_pin_constraint -region left:$state_high-$die_top -pin_names [ports req_*]

# ---------------------------------------------------------------- east: output slot

set_io_pin_constraint -region right:* -pin_names [ports out_*]

# ---------------------------------------------------------------- north: host and clocks

set_io_pin_constraint -region top:0-$west_end \
    -pin_names [ports s_axil_* irq strobe clk ctrl_clk rst_n ctrl_rst_n]

# ---------------------------------------------------------------- south: test

set_io_pin_constraint -region bottom:0-$west_end \
    -pin_names [ports tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*]
