# ----------------------------------------------------------------
# pins.tcl
# Pin sides of the ports
# ----------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
outline::measure
lassign $outline::core core_x0 core_y0 core_x1 core_y1
set west_end [expr {$core_x0 + $outline::west_width}]
set state_end [expr {$core_x0 + $outline::state_height + 20.0}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    if {![llength $names]} { error "pins.tcl: no port matches $args" }
    return $names
}

# ---------------------------------------------------------------- west: fabric

# The state SRAMs stand at the ends of the west edge, so requests leave
# above the middle and fills enter below it, between the two.
set macro_rows [expr {ceil($outline::macro_width / $outline::row_height) * $outline::row_height}]
set state_low  [expr {$core_y0 + $macro_rows + 10.0}]
set state_high [expr {$core_y1 - $macro_rows - 10.0}]
set middle     $outline::middle

set_io_pin_constraint -region left:$state_low-[expr {$middle - 10.0}] -pin_names [ports fill_*]
set_io_pin_constraint -region left:[expr {$middle + 10.0}]-$state_high -pin_names [ports req_*]

# ---------------------------------------------------------------- east: output slot

set_io_pin_constraint -region right:* -pin_names [ports out_*]

# ---------------------------------------------------------------- north: host and clocks

set_io_pin_constraint -region top:$state_end-$west_end \
    -pin_names [ports s_axil_* irq strobe clk ctrl_clk rst_n ctrl_rst_n]

# ---------------------------------------------------------------- south: test

set_io_pin_constraint -region bottom:$state_end-$west_end \
    -pin_names [ports tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*]
