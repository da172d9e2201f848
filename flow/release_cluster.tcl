# Fence release

# Lift the fences once global placement has packed the cells, so that repair and clock buffers can be
# legalized among the members instead of being pushed out of the regions.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  puts "release_cluster.tcl: fence [$group getName] lifted"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
