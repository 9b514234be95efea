# The timing-loop region guides global placement only. Repair and tree buffers on the
# loop's nets land inside it and join no group, and the legalizer could not move them out
# of a region 31 um tall (DPL-0036), so the region goes once the loop is placed.
set block [ord::get_db_block]
set group [$block findGroup timing_loop]
if {$group eq "NULL"} {
  utl::error FLW 942 "placement: group timing_loop not found"
}
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
utl::info FLW 943 "placement: timing_loop region released after global placement"

global_connect
