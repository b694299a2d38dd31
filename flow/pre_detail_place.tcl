# Before detailed placement: the region under the notch (flow/east_region.tcl) has done its
# work in global placement, so it is removed, and detailed placement, the tree and the repair
# buffers place cells freely.
#
# Kept through detailed placement, it failed there (runs/r12): the repair after global
# placement buffers the ring's long nets and puts 968 of those buffers inside the region,
# where, as cells of no group, they would have to move up to 60 um; and with them added to
# the group, the legalizer's group pass stopped on a buffer beside a ring macro (DPL-0017).

set block [ord::get_db_block]
set group [$block findGroup east_row]
if {$group eq "NULL"} {
  utl::error FLW 121 "pre_detail_place: no east_row group; flow/east_region.tcl did not run"
}
set region [$group getRegion]
set members 0
foreach inst [$group getInsts] {
  $group removeInst $inst
  $region removeInst $inst
  incr members
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
if {[llength [$block getGroups]] > 0 || [llength [$block getRegions]] > 0} {
  utl::error FLW 122 "pre_detail_place: the east_row region or group is still in the database"
}
puts "pre_detail_place: east_row region removed ($members members)"
