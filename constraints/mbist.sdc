# ----------------------------------------------------------------
# mbist.sdc
# Memory BIST mode constraints
# ----------------------------------------------------------------

set core_period 9.259
set ctrl_period 18.518
set tck_period  50.0

# Memory BIST runs only with test_mode asserted.
set_case_analysis 1 [get_ports test_mode]
# Memory BIST: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rauma_src.sdc]
