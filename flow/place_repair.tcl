# ----------------------------------------------------------------
# place_repair.tcl
# Setup repair on the placed design
# ----------------------------------------------------------------

# Placement alone repairs only slew and load. Setup is repaired here so
# that the placed timing judges the logic rather than the cell sizes. Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
