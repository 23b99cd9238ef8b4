# ----------------------------------------------------------------
# pins_fixed.tcl
# Pins placed where an earlier release has them
# ----------------------------------------------------------------

# The pin placer has already run and written the stage's database, so the
# pins are moved and the database is written again.
source $::env(PIN_PLACEMENT)
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
