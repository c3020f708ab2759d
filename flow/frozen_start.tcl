# ============================================================================
# frozen_start.tcl
# Release 2.0's final layout as a database for the frozen check of release 5.0
# ============================================================================

# Release 5.0's sign-off compares its ports and the order of its pins along
# each edge with release 2.0's final layout. Read as a DEF, that layout would
# get only release 5.0's LEFs, which lack release 2.0's macro; the flow's own
# database has a newer schema than the sign-off's OpenROAD reads. This script
# runs in that OpenROAD and writes a database that holds release 2.0's final
# DEF with the kit's technology, cell and macro LEFs, so that the start
# carries its own views. Nothing in the layout is changed.

foreach lef $::env(FROZEN_LEFS) {
    read_lef $lef
}
read_def $::env(FROZEN_DEF)

set block [ord::get_db_block]
puts "frozen_start: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

write_db $::env(FROZEN_ODB)
