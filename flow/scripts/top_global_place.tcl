# After global placement of ptc_top

# The west strip and station fences steer global placement only. Detailed
# placement would hold them exclusive, and could not keep the buffers that
# repair adds inside them, so they come off here.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Scan chains
source flow/scripts/top_scan_chains.tcl
