# ----------------------------------------------------------------
# picture_eco.tcl
# Layout picture of a release ECO's changes
# ----------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {1024x64 256x64 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

# Added cells in the first group, moved start cells in the second
set block [ord::get_db_block]
foreach {list group} [list $::env(ADDED) 0 $::env(MOVED) 1] {
    set handle [open $list]
    set count 0
    foreach name [split [string trim [read $handle]] "\n"] {
        # The database keeps the DEF's escaped brackets
        if {[$block findInst $name] eq "NULL"} {
            set name [string map {\[ \\[ \] \\]} $name]
        }
        if {[$block findInst $name] eq "NULL"} {
            puts "picture_eco.tcl: no instance $name"
            exit 1
        }
        gui::highlight_inst $name $group
        incr count
    }
    close $handle
    puts "picture_eco.tcl: $count cells in group $group"
}

# Routing and fill hidden, so that the highlights stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
              [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
save_image -area $area -resolution 2.0 $::env(PNG)
