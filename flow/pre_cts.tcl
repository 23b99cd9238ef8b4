# ----------------------------------------------------------------
# pre_cts.tcl
# Settings and netlist changes before clock tree synthesis
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/via_rc.tcl
source $::env(FLOW_DIR)/clock_split.tcl
