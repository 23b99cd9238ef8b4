# ----------------------------------------------------------------
# eco_release.tcl
# Timing ECO round that holds a release's cells
# ----------------------------------------------------------------

# Run by the router as eco.tcl is, with RELEASE_CELLS naming a file that
# lists the instances of the release, one a line. The repairs of a round
# make room for their buffers by pushing neighbours aside, so every cell of
# the release is locked before they start and set back to placed before
# the database is written. Only new cells then move. The round's steps are
# those of eco.tcl, which is left as it is: the lock goes in ahead of its
# first repair step and comes off ahead of each database it writes.

set ::release_names [dict create]
set ::release_held  {}
set names_file [open $::env(RELEASE_CELLS)]
foreach name [split [read -nonewline $names_file] "\n"] {
    dict set ::release_names $name 1
}
close $names_file

proc hold_release {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::release_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::release_held $inst
        }
    }
    puts "ECO release cells held: [llength $::release_held] of [dict size $::release_names]"
}

proc free_release {} {
    foreach inst $::release_held {
        $inst setPlacementStatus PLACED
    }
    set ::release_held {}
}

rename remove_fillers round_remove_fillers
proc remove_fillers {args} {
    hold_release
    round_remove_fillers {*}$args
}

# The round sizes some slew drivers up in place by hand, which would push
# a held neighbour aside. A held driver keeps its size, and the repair
# buffers its net instead.
rename replace_cell round_replace_cell
proc replace_cell {inst master} {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict exists $::release_names $name] && [llength $::release_held] > 0} {
        puts "ECO release cell $name keeps its size"
        return
    }
    round_replace_cell $inst $master
}

rename write_db round_write_db
proc write_db {args} {
    free_release
    round_write_db {*}$args
}

source [file join $::env(FLOW_DIR) eco.tcl]
