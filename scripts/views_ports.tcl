# ----------------------------------------------------------------
# views_ports.tcl
# Port slacks of the routed block or of its Liberty view
# ----------------------------------------------------------------

# Run by sta with KIND (flat or view), CORNERS (one corner), SDC and OUT
# set. flat reads what views_load.tcl reads; view reads LIBERTY and times
# the view as the one cell of a wrapper written from NETLIST's ports.
set kind $::env(KIND)
set corners $::env(CORNERS)

if {$kind eq "flat"} {
    source [file join [file dirname [info script]] views_load.tcl]
} else {
    read_liberty $::env(LIBERTY)

    # wrapper with the block's ports
    set stream [open $::env(NETLIST)]
    set header ""
    while {[gets $stream line] >= 0} {
        append header $line "\n"
        if {[regexp {^\s*(wire|[a-zA-Z_0-9\\]+\s+[^(]+\()} $line] && ![regexp {^\s*(module|input|output|inout)\y} $line]} break
    }
    close $stream
    set ports [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $header]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\y.*;} $header]
    set names [lmap {all name} $ports { set name }]
    if {![llength $names]} {
        error "no port declarations found in $::env(NETLIST)"
    }
    set wrapper [file rootname $::env(OUT)]_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module rauma_src_wrapper ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "rauma_src u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design rauma_src_wrapper
}

# The budgets count from the clock edge at its port, where the view's arcs
# begin: the reference registers are dropped, as the view has none. The
# ports' driving cells are dropped as well, as for the views.
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
regsub -all {\s*-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text {} text
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set port_sdc [file rootname $::env(OUT)]_ports.sdc
set stream [open $port_sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $port_sdc

# ---------------------------------------------------------------- slacks

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc port_slack {port side direction} {
    set paths [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.4f [get_property [lindex $paths 0] slack]
}

# The view is timed with the block's own derates and uncertainty. Without
# them its setup slacks read 0.28 ns better than flat, so the uncertainty is
# not in its arcs.
set stream [open $::env(OUT) w]
puts $stream "port\tdirection\tsetup_ns\thold_ns"
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts $stream "$name\tin\t[port_slack $port max from]\t[port_slack $port min from]"
}
foreach port [all_outputs] {
    puts $stream "[get_full_name $port]\tout\t[port_slack $port max to]\t[port_slack $port min to]"
}
close $stream
