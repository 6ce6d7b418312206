source flow/setup.tcl
set block [ord::get_db_block]

# the clamps are already fixed in the strip at the boundary, and the row cutter leaves a row that holds a
# placed cell whole (ODB-0386), across a turned list macro too; they are released while the rows are cut
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus UNPLACED
  }
}
cut_rows -halo_width_x $::mds(halo) -halo_width_y $::mds(halo)
foreach entry $held {
  lassign $entry inst status location
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# the gap between the two bank columns is a routing channel, so it keeps no rows; the short rows left
# elsewhere between halos would get no top strap
set gap_west [mds_dbu [expr {$::mds(core_x0) + $::mds(sram_width)}]]
set gap_east [mds_dbu [mds_east_column_x $::mds(core_x0) $::mds(sram_width)]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [mds_dbu [expr {2 * $::mds(halo)}]] || ([$box xMin] >= $gap_west && [$box xMax] <= $gap_east)} {
    odb::dbRow_destroy $row
  }
}

# split every row at the strip between the domains
set gap_x0 [mds_dbu $::mds(sw_x1)]
set gap_x1 [mds_dbu $::mds(aon_x0)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  if {$x0 < $gap_x0} {
    odb::dbRow_create $block ${name}_sw $site $x0 $y $orient HORIZONTAL [expr {($gap_x0 - $x0) / $site_width}] $site_width
  }
  if {$x1 > $gap_x1} {
    odb::dbRow_create $block ${name}_aon $site $gap_x1 $y $orient HORIZONTAL [expr {($x1 - $gap_x1) / $site_width}] $site_width
  }
}
