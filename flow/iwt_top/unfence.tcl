# ---------------------------------------------------------------------------
# unfence.tcl : fence removed before legalisation
# ---------------------------------------------------------------------------

# The fence steers global placement only. Repair buffers on nets through it
# join no group, and the legaliser cannot move them far enough out of it, so
# it is removed once the cells have their places.
set block [ord::get_db_block]
set region [$block findRegion order_fence]
if {$region eq "NULL"} {
    utl::error FLW 925 "no order_fence region to remove"
}
foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
utl::info FLW 926 "order fence removed before legalisation"
