# ----------------------------------------------------------------
# post_global_place.tcl
# Regions released and wide nets given buffer trees
# ----------------------------------------------------------------

set hooks [file dirname [info script]]
source [file join $hooks release_regions.tcl]
source [file join $hooks buffer_trees.tcl]
