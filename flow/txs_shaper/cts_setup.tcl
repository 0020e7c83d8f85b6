# clock wires
# The platform estimates clock wires at 51 ohm/um, and the trunk routes on M5
# and M7 at 19 and 13, so the tree is sized for the layers that carry it.
set_wire_rc -clock -layer M5

# strip fences
# Clock and repair buffers join no group, and the detailed placer keeps any
# cell of no group out of a fence, so the strips' leaf buffers found no place.
# Once placed, the strips' registers stay, and the fences are taken away.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
