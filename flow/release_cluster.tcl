# Recurrence cluster release

# Lift the fence once global placement has packed the cluster, so that repair and clock buffers
# can be legalized among its members instead of being pushed out of the region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] ne "recurrence"} continue
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "release_cluster.tcl: recurrence fence lifted"
}
