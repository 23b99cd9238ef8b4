# ----------------------------------------------------------------
# scan_swap.tcl
# Replacement of core and control flops by scan flops
# ----------------------------------------------------------------

# Synchronizer first stages and the tck domain keep their plain flops.
# Every other rising-edge flop of clk_core and clk_ctrl takes the scan
# flop of the same drive; its scan pins stay open until the chains are
# stitched after the first global placement.

set scan_master {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set kept    0
foreach clock {clk_core clk_ctrl} {
    foreach cell [all_registers -rise_clock $clock -cells] {
        # The database's name keeps the escapes that the timer's drops.
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_master $master] || [string match *first_stage* $name]} {
            incr kept
            continue
        }

        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
}

puts "scan_swap.tcl: $swapped flops swapped, $kept kept"
if {$swapped == 0} {
    error "scan_swap.tcl: no flop was swapped"
}
