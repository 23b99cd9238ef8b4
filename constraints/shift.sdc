# ----------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------

set core_period 40.0
set ctrl_period 40.0
set tck_period  50.0

# Scan shift: reset synchronizers are bypassed and clock gates are open.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its chain neighbour.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rauma_src.sdc]
