# ----------------------------------------------------------------
# views_readback.tcl
# Hand-off LEF and one corner's Liberty read back
# ----------------------------------------------------------------

# Run by openroad with LEF, LIBERTY and OUT set. Writes the block's size
# and the ports that the two views do not share.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster rauma_src]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    error "no macro rauma_src in $::env(LEF)"
}
set cell [get_lib_cells */rauma_src]
if {![llength $cell]} {
    error "no cell rauma_src in $::env(LIBERTY)"
}

set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$term getName]
}
# A bus is listed by its name and by each of its bits: keep the bits.
set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
set lib_pins {}
foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    lappend lib_pins $name
}

set stream [open $::env(OUT) w]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts $stream [format "size_um     %.2f %.2f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
puts $stream "lef_pins    [llength $lef_pins]"
puts $stream "lib_pins    [llength $lib_pins]"
foreach name $lef_pins {
    if {$name ni $lib_pins} { puts $stream "lef_only    $name" }
}
foreach name $lib_pins {
    if {$name ni $lef_pins} { puts $stream "lib_only    $name" }
}
close $stream
