# ----------------------------------------------------------------
# eco.mk
# Router options for the functional ECO of a release
# ----------------------------------------------------------------

# The repair of a functional patch's new logic before it is routed moves
# no cell and does not place the die again; both options are the router's
# own.
ECO_FUNCTION_REPAIR_ARGS = -skip_cell_moves -skip_placing_again
