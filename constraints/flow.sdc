# ----------------------------------------------------------------
# flow.sdc
# Layout constraints at the functional clocks
# ----------------------------------------------------------------

# test_mode and scan_en are left free here, so that repair also sees the
# scan and test paths that the sign-off modes hold apart.
set core_period 9.259
set ctrl_period 18.518
set tck_period  50.0

source [file join [file dirname [info script]] rauma_src.sdc]

# test_mode only changes with the clocks stopped, and every sign-off mode
# holds it by case analysis, so the layout does not time its paths.
set_false_path -from [get_ports test_mode]
