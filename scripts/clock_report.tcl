# ----------------------------------------------------------------
# clock_report.tcl
# Utilization and clock arrivals at one corner
# ----------------------------------------------------------------

# Run by openroad with DEF, SPEF and OUT set, and CORNER (slow by default,
# or fast) to time another corner. Writes clock_area.rpt and
# clock_arrivals.tsv, one row per register or SRAM clock pin.
set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out  $::env(OUT)
file mkdir $out

# ---------------------------------------------------------------- design

# The platform's technology LEF holds the via rules that the router's DEF names.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Timed with the platform's Liberty, as sign-off times the layout
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] cells macros
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach size {1024x64 256x64 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
}
read_def $::env(DEF)

read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ---------------------------------------------------------------- area

# Fillers and decaps are not counted as cells.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set stream [open $out/clock_area.rpt w]
puts $stream "layout           [file normalize $::env(DEF)]"
puts $stream "corner           $cells"
puts $stream [format "core area (um2)  %.0f" $core_area]
puts $stream [format "macro area (um2) %.0f" $macro_area]
puts $stream [format "cell area (um2)  %.0f" $cell_area]
close $stream

# ---------------------------------------------------------------- port registers

# Registers whose D is reached from an input, or whose Q reaches an output,
# through logic alone. Clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    if {[get_property $pin lib_pin_name] eq "D" && ![get_property $cell is_memory]} {
        dict set port_registers [get_full_name $cell] input
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    if {[get_property $pin is_register_clock] && ![get_property $cell is_memory]} {
        set name [get_full_name $cell]
        dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "output"}]
    }
}

# ---------------------------------------------------------------- arrivals

# report_arrival names the source clock edge of each arrival, so a register
# below an inverting stage is measured from the edge that reaches it.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach {all clock edge early late} [regexp -all -inline {\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        set source [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "v"}]]
        lappend found [list $clock [expr {$early - [sta::time_sta_ui $source]}] \
                           [expr {$late - [sta::time_sta_ui $source]}]]
    }
    return $found
}

set stream [open $out/clock_arrivals.tsv w]
puts $stream "kind\tport\tclock\tearly_ns\tlate_ns\tpin"
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
    set port [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "-"}]
    set arrivals [clock_arrival $pin]
    if {![llength $arrivals]} {
        puts $stream "$kind\t$port\t-\t-\t-\t[get_full_name $pin]"
    }
    foreach arrival $arrivals {
        lassign $arrival clock early late
        puts $stream [format "%s\t%s\t%s\t%.6f\t%.6f\t%s" $kind $port $clock $early $late [get_full_name $pin]]
    }
}
close $stream
