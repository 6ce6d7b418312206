# antenna diodes on the routed database, where the domain rule allows them: the kit's diode cell ties to the
# supply of its row, so a diode inside the switched fence takes VDD_SW and may only sit on a net driven
# inside the switched domain, and a diode outside the fence only on a net driven on the always-on side.
# Each gate pin over the ratio gets one sg13g2_antennanp beside its cell, in the gate's domain, when the net's
# drivers are on the same side (or, for an always-on gate, on the switched side); the detailed placement that follows legalizes it within its group and the
# net is routed again. repair_antennas does not serve here: its own legalization put no diode inside the
# fence, whose group the diode does not belong to (DPL-0036 on 33 of 39 diodes on route-1's database)
set block [ord::get_db_block]
set fence [lindex [[$block findRegion sw_region] getBoundaries] 0]

source flow/antenna_rule.tcl

# the caller names the checker's report and the diodes' prefix: the global route stage (grt_antenna) or the ECO
# stage (eco_antenna)
if {![info exists ::mds_antenna_report]} {
  set ::mds_antenna_report $::env(MDS_ECO_REPORTS)/eco_antennas_before.log
}
if {![info exists ::mds_antenna_prefix]} {
  set ::mds_antenna_prefix eco_antenna
}
set report $::mds_antenna_report
set violations [check_antennas -report_file $report]
set diodes 0
set skipped {}
foreach entry [::mds_antenna_pins $report] {
  lassign $entry net_name pin_name
  set net [$block findNet $net_name]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$net eq "NULL" || $inst eq "NULL"} {
    utl::error FLW 920 "antenna report names $net_name and $pin_name, which the database does not hold"
  }
  set side [expr {[::mds_inside_fence $inst $fence] ? "sw" : "aon"}]
  set drivers [::mds_driver_side $net $fence]
  if {![::mds_diode_allowed $side $drivers]} {
    lappend skipped "$pin_name on $net_name (gate $side, drivers $drivers)"
    continue
  }
  set gate [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$gate eq "NULL"} {
    utl::error FLW 921 "antenna report names pin $pin_name, which the database does not hold"
  }
  ::mds_put_diode $net $gate ${::mds_antenna_prefix}_[incr diodes] $side
}
puts "$::mds_antenna_prefix: $violations nets over the ratio, $diodes diodes inserted, [llength $skipped] gate pins left for the domain rule"
foreach entry $skipped {
  puts "$::mds_antenna_prefix: no diode at $entry"
}
