# ----------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------

# Chains 0 to 15 take the clk_core scan flops in sixteen columns of equal
# count, west to east, and chain 16 takes those of clk_ctrl. Each chain
# climbs one half of its column and comes back down the other, so both of
# its ends lie at its south end, nearest the scan ports.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan_flops {block clock} {
    set flops {}
    foreach cell [all_registers -rise_clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    return $flops
}

# Up the west half and down the east half, or the other way round where
# the west half reaches further south, so that the chain ends at its
# southernmost flop.
proc chain_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    set up    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    set order [concat $up $down]
    if {[llength $up] && [lindex $up 0 2] < [lindex $down end 2]} {
        set order [lreverse $order]
    }
    lmap flop $order { lindex $flop 0 }
}

# ---------------------------------------------------------------- chains

set core_flops [lsort -integer -index 1 [scan_flops $block clk_core]]
set ctrl_flops [scan_flops $block clk_ctrl]
if {[llength $core_flops] < 16 || [llength $ctrl_flops] < 1} {
    error "scan_stitch.tcl: [llength $core_flops] core and [llength $ctrl_flops] control scan flops"
}

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last  [expr {($chain + 1) * $count / 16 - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $ctrl_flops]

# ---------------------------------------------------------------- stitching

set scan_enable [port_net $block scan_en]
set old_outputs {}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} {
        lappend old_outputs [$bterm getNet]
        $bterm disconnect
    }
    $bterm connect $previous

    set tail [lindex $chains $chain end]
    if {[string match *first_stage* [$tail getName]]} {
        error "scan_stitch.tcl: chain $chain ends on synchronizer stage [$tail getName]"
    }
    puts [format "scan_stitch.tcl: chain %2d %5d flops, ends at %s" \
        $chain [llength [lindex $chains $chain]] [$tail getName]]
}

# The tie cells that drove the scan outputs in the RTL now drive nothing.
foreach net [lsort -unique $old_outputs] {
    if {[llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
