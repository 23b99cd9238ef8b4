# ----------------------------------------------------------------
# synth.tcl
# Synthesis of rauma_src with gatesyn
# ----------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR SDC TOP THREADS FILES..
lassign $argv out_dir sdc_file top threads
set sources [lrange $argv 4 end]
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# ---------------------------------------------------------------- libraries

# The first Liberty file sets the units, so the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {1024x64 256x64 64x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Without the technology LEF the library's wire load model is taken, which
# more than doubles the area of a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {1024x64 256x64 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

set_dont_use -quiet {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_IOPad* sg13g2_Filler*}

# ---------------------------------------------------------------- design rules

# Registers keep their polarity and names, and none is joined or dropped as
# constant, so that the layout's netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The lanes and the units keep their borders, so that the floorplan finds
# every cell of a unit by its instance path.
set_keep_hierarchy {rauma_lane rauma_sequencer rauma_fetch rauma_gather rauma_regfile rauma_core_port
                    rauma_enable_monitor rauma_tap rauma_mbist}

read_rtl -top $top {*}$sources

# ---------------------------------------------------------------- constraints

read_sdc -read_dir $root/constraints -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the RTL and stay as written.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates kept"

# ---------------------------------------------------------------- synthesis

synthesize

report_results                > $out_dir/synth_results.rpt
report_cell_usage             > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt

# The netlist is written flat, with each cell named by its path joined by
# dots, so that no flat name holds the parasitics file's divider.
write_netlist -flat -paths $out_dir/$top.v
