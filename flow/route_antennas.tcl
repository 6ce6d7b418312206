# first round with layer jumpers alone, which add no cell
repair_antennas -iterations 5 -ratio_margin 20 -jumper_only -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_jumpers.log

# then diodes; the fence is opened during the repair so that a diode can sit beside a switched gate, and
# closed again. A diode takes the supply of its row, so one inside the fence stays only on a net that the
# switched domain drives; on an always-on net inside the fence it is removed, and that net keeps its jumpers
set block [ord::get_db_block]
set region [$block findRegion sw_region]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
$region setRegionType INCLUSIVE
repair_antennas -iterations 3 -ratio_margin 20 -allow_congestion
$region setRegionType EXCLUSIVE

source flow/setup.tcl
set switched [dict create]
foreach inst [mds_switched_cells] {
  dict set switched $inst 1
}
set fence [lindex [$region getBoundaries] 0]
set kept 0
set removed {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} continue
  if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
  set inside [expr {[[$inst getBBox] xMin] < [$fence xMax]}]
  if {$inside && ![dict exists $switched $inst]} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  } else {
    incr kept
  }
}
puts "antennas: $kept diodes kept, [llength $removed] removed from always-on nets inside the fence"
foreach name [lrange $removed 0 19] {
  puts "  removed $name"
}
source flow/domains.tcl
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
