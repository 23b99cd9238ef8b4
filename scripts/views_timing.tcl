# ----------------------------------------------------------------
# views_timing.tcl
# Worst and endpoint slacks of one mode at one corner
# ----------------------------------------------------------------

# Run by sta with CORNERS (one corner), SDC and OUT set, besides what
# views_load.tcl reads. Writes OUT.summary and OUT.tsv, the setup and hold
# slack of every endpoint.
source [file join [file dirname [info script]] views_load.tcl]

# The project's constraints measure the built tree, the hand-off ones
# ignore the flag.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set stream [open $::env(OUT).summary w]
puts $stream "sdc        [file normalize $::env(SDC)]"
puts $stream "corner     $corners"
puts $stream [format "setup_wns  %.4f" [sta::worst_slack -max]]
puts $stream [format "hold_wns   %.4f" [sta::worst_slack -min]]
close $stream

# ---------------------------------------------------------------- endpoints

proc slack_text {value} {
    expr {abs($value) > 1e6 ? "-" : [format %.4f $value]}
}

set stream [open $::env(OUT).tsv w]
puts $stream "endpoint\tsetup_ns\thold_ns"
foreach pin [sta::endpoints] {
    puts $stream [format "%s\t%s\t%s" [get_full_name $pin] \
        [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}
close $stream

with_output_to_variable paths {report_checks -path_delay min_max -digits 3}
set stream [open $::env(OUT).paths w]
puts $stream $paths
close $stream
