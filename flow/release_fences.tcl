# Fences released after global placement

# The channel and bus column fences hold the registers on the macro pins and the bus
# registers while the placer spreads the logic. The legalizer keeps every other cell
# out of a fence, so with the fences in place the buffers that repair, the clock tree
# and hold repair add over the macro row would be pushed up to 90 um into the bands.
# The fenced registers keep their places, since legal cells stay where they are.
set block [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    lappend released [$region getName]
    odb::dbRegion_destroy $region
}
utl::info FLW 951 "Released the fences [join $released {, }]."
