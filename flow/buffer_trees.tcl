# ----------------------------------------------------------------
# buffer_trees.tcl
# Buffer trees for the high-fanout reset and scan nets
# ----------------------------------------------------------------

# Synthesis buffers wide nets by their logic alone, and design repair then
# strings the scattered loads of each buffer on long chains, which put the
# core reset 17 ns behind its flops. So every data net that reaches more
# loads than this through plain buffers loses those buffers and gets a
# tree by place instead: the loads are split in halves across their longer
# extent until at most eight are left in a group, each group gets a buffer
# at its centre, and the same is done again on the new buffers until the
# driver sees eight loads or fewer.
set tree_threshold 200
set tree_fanout    8
set tree_cell      sg13g2_buf_8

set block [ord::get_db_block]

proc load_place {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm $x $y
}

# Groups of at most $size loads, each as close together as the split allows.
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_loads [lrange $sorted $half end] $size]
}

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Loads reached through plain buffers, and those buffers.
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[is_buffer $inst] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
            lassign [buffered_loads [$output getNet]] below inner
            lappend buffers $inst {*}$inner
            lappend loads {*}$below
        } else {
            lappend loads $iterm
        }
    }
    list $loads $buffers
}

# Moves the loads of each buffer onto the root net and removes the buffer.
proc collapse {block net buffers} {
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Tree buffers and their nets are numbered apart. A buffer that shares its
# name with a net makes the two collide in the parasitics file.
set ::tree_count 0

proc build_tree {block net_name fanout cell} {
    set master [[ord::get_db] findMaster $cell]
    set net [$block findNet $net_name]
    set level 0
    set added 0
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            load_place $iterm
        }]
        if {[llength $loads] <= $fanout} break
        incr level
        foreach group [split_loads $loads $fanout] {
            incr ::tree_count
            set buffer [odb::dbInst_create $block $master "tree_buffer_$::tree_count"]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "tree_net_$::tree_count"]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            incr added
        }
    }
    puts [format "buffer_trees.tcl: %-40s %d levels, %d buffers" $net_name $level $added]
}

set wide_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [is_clock_net $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} continue
    lassign [buffered_loads $net] loads buffers
    if {[llength $loads] > $tree_threshold} {
        lappend wide_nets [list [$net getName] $buffers]
    }
}

foreach wide $wide_nets {
    lassign $wide net_name buffers
    collapse $block [$block findNet $net_name] $buffers
    build_tree $block $net_name $tree_fanout $tree_cell
}

global_connect
