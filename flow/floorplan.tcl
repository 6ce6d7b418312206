source flow/setup.tcl
set block [ord::get_db_block]

# switched domain fence, full height on the west
set region [odb::dbRegion_create $block sw_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [mds_dbu $::mds(core_x0)] [mds_dbu $::mds(core_y0)] [mds_dbu $::mds(sw_x1)] [mds_dbu $::mds(core_y1)]
set group [odb::dbGroup_create $region sw_domain]
foreach inst [mds_switched_cells] {
  $group addInst $inst
}

# the strip between the domains stays empty, so that the two supplies' rails end apart
odb::dbBlockage_create $block [mds_dbu $::mds(sw_x1)] [mds_dbu $::mds(core_y0)] [mds_dbu $::mds(aon_x0)] [mds_dbu $::mds(core_y1)]

puts "floorplan: [llength [$group getInsts]] cells in the switched domain"
