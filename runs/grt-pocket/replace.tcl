source flow/setup.tcl
read_db $::env(MDS_DB)
set block [ord::get_db_block]

# the pocket between the turned list macros, east of their pin edge's halo
set lists {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [mds_domain_of_name [$inst getName]] eq "aon"} {
    lappend lists [$inst getBBox]
  }
}
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lists] south north
set pocket_x [expr {min([$south xMin], [$north xMin]) - [mds_dbu $::mds(halo)]}]
set pocket_y0 [$south yMax]
set pocket_y1 [$north yMin]

# rows end at the halo
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $pocket_y0 || [$box yMax] > $pocket_y1 || [$box xMax] <= $pocket_x} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($pocket_x - [$box xMin]) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
  }
  incr trimmed
}

# the pocket's cells go to its mouth, and the legaliser spreads them from there; every other cell keeps
# its place unless the legaliser needs it
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $pocket_x || [$box yMin] < $pocket_y0 || [$box yMax] > $pocket_y1} continue
  $inst setLocation [expr {$pocket_x - [$box getDX]}] [$box yMin]
  incr moved
}
puts "pocket: $trimmed rows end at x = [mds_um $pocket_x] um, $moved cells moved to its mouth"

detailed_placement
check_placement -verbose
write_db $::env(MDS_OUT)
