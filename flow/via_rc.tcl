# ----------------------------------------------------------------
# via_rc.tcl
# Via resistances of the technology LEF for estimates
# ----------------------------------------------------------------

# The platform's RC settings give each via a tenth of the LEF's
# resistance per cut. With those, the clock tree and repair were timed up
# to 0.9 ns better in setup than the extracted layout. Each stage that
# times the design takes the LEF's values again here.
source $::env(FLOW_DIR)/extraction.tcl
dict for {cut ohms} [lef_cut_resistances $::env(TECH_LEF)] {
    if {$cut eq "Cont"} continue
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
}
