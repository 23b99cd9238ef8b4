# ----------------------------------------------------------------
# tapcell.tcl
# Row cuts and keep-outs around the macros
# ----------------------------------------------------------------

# The kit needs no well taps. Rows stop 5 um short of every macro, which
# keeps cells off the pin edge, and pieces under 20 um between two macros
# are dropped, since no supply strap reaches them.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 20.0
