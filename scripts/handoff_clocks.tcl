# ----------------------------------------------------------------
# handoff_clocks.tcl
# Reference registers of the port budgets on the routed layout
# ----------------------------------------------------------------

# Run by sta with MODE and OUT set, besides what views_load.tcl reads.
# Writes one row per clock: the register clock pin that the mode's port
# budgets count from, and the mean arrival at each corner loaded.
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join [file dirname [info script]] views_load.tcl]

set ::clock_tree_built 1
read_sdc $root/constraints/$::env(MODE).sdc

# With every corner loaded, the register nearest the mean at all of them is
# taken, so that one hand-off SDC serves each corner.
set stream [open $::env(OUT) w]
puts $stream "clock\tpin\t[join [lmap corner $corners { format mean_%s_ns $corner }] \t]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
        error "no reference register for $name: is the clock tree built?"
    }
    set means [lmap corner $corners { format %.4f [mean_clock_arrival $name $corner] }]
    puts $stream "$name\t[get_full_name [lindex $words $index+1]]\t[join $means \t]"
}
close $stream
