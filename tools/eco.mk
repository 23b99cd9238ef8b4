# ----------------------------------------------------------------
# eco.mk
# Router options for the functional ECO of a release
# ----------------------------------------------------------------

# The repair of a functional patch's new logic before it is routed moves
# no cell, does not place the die again, and keeps the buffers that the
# patch puts beside the release's drivers, which the estimates would take
# out; all three options are the router's own.
ECO_FUNCTION_REPAIR_ARGS = -skip_cell_moves -skip_placing_again -skip_buffer_removal
