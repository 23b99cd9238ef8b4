# ----------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------

set core_period 9.259
set ctrl_period 18.518
set tck_period  50.0

# Functional mode: scan and test logic are held off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rauma_src.sdc]
