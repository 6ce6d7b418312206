source flow/setup.tcl
set block [ord::get_db_block]

# cells added since the floorplan join the switched group by what they drive; cells of the group that the
# tree or repair left outside the fence, and always-on cells inside it, are moved to the nearest legal side
set group [$block findGroup sw_domain]
set fence [lindex [[$block findRegion sw_region] getBoundaries] 0]
set members [dict create]
foreach inst [$group getInsts] {
  dict set members $inst 1
}
set joined 0
set moved 0
foreach inst [mds_switched_cells] {
  if {![dict exists $members $inst]} {
    $group addInst $inst
    incr joined
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] < [$fence xMax]}]
  set member [expr {[$inst getGroup] ne "NULL"}]
  if {$member && !$inside} {
    $inst setLocation [expr {[$fence xMax] - [$box getDX] - [mds_dbu 1.0]}] [$box yMin]
    incr moved
  } elseif {!$member && $inside} {
    $inst setLocation [expr {[$fence xMax] + [mds_dbu [expr {$::mds(boundary_gap) + 1.0}]]}] [$box yMin]
    incr moved
  }
}
puts "domains: $joined cells joined the switched group, $moved cells moved to their own side"
source flow/supplies.tcl
