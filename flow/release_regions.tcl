# ----------------------------------------------------------------
# release_regions.tcl
# Placement regions released after global placement
# ----------------------------------------------------------------

# The regions only guide global placement. Later steps add buffers that
# belong to no region and must be free to go anywhere.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr released
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "release_regions.tcl: $released regions released"
