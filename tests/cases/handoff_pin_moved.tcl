# rc_data[3] moved north by half the west pin pitch
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {rc_data[3]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set shift [expr {round(7.56 * [$block getDbUnitsPerMicron])}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
puts "damage: rc_data\[3\] moved 7.56 um north"
