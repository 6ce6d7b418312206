# antenna diodes on the routed database, where the domain rule allows them: the kit's diode cell ties to the
# supply of its row, so a diode inside the switched fence takes VDD_SW and may only sit on a net driven
# inside the switched domain, and a diode outside the fence only on a net driven on the always-on side.
# Each gate pin over the ratio gets one sg13g2_antennanp beside its cell, in the gate's domain, when the net's
# drivers are on the same side (or, for an always-on gate, on the switched side); the detailed placement that follows legalizes it within its group and the
# net is routed again. repair_antennas does not serve here: its own legalization put no diode inside the
# fence, whose group the diode does not belong to (DPL-0036 on 33 of 39 diodes on route-1's database)
set block [ord::get_db_block]
set fence [lindex [[$block findRegion sw_region] getBoundaries] 0]
set group [$block findGroup sw_domain]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc ::mds_inside_fence {inst fence} {
  return [expr {[[$inst getBBox] xMin] < [$fence xMax]}]
}

# the side of a net's drivers: sw when every driver sits inside the fence, aon when none does, mixed else
proc ::mds_driver_side {net fence} {
  set inside 0
  set outside [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[::mds_inside_fence [$iterm getInst] $fence]} {
      incr inside
    } else {
      incr outside
    }
  }
  if {$inside > 0 && $outside == 0} {
    return sw
  }
  if {$inside == 0 && $outside > 0} {
    return aon
  }
  return mixed
}

# the gate pins over the ratio, from the checker's report
proc ::mds_antenna_pins {report} {
  set found [dict create]
  set in [open $report]
  set net ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      dict set found "$net $pin" [list $net $pin]
    }
  }
  close $in
  return [dict values $found]
}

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
  # a diode on VDD beside an always-on gate may also sit on a net that the switched side drives, since such
  # a net never rises above VDD and the diode cannot conduct; the converse would feed VDD_SW from the net
  if {$drivers ne $side && !($side eq "aon" && $drivers eq "sw")} {
    lappend skipped "$pin_name on $net_name (gate $side, drivers $drivers)"
    continue
  }
  set diode [odb::dbInst_create $block $diode_master ${::mds_antenna_prefix}_[incr diodes]]
  [$diode findITerm A] connect $net
  # at the gate pin itself, so that the router joins the diode to the gate's own lowest wires; a macro pin's
  # diode goes just outside the macro's nearest edge. At the gate cell's origin (to eco-5), a macro's diodes
  # sat at a corner of the macro, up to its length of 784 um from the pin, and the router joined them through Metal5, so
  # that they did not count for the gate's lower layers (L0's A_ADDR[8] at a ratio of 394.87 on Metal4)
  set gate [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$gate eq "NULL"} {
    utl::error FLW 921 "antenna report names pin $pin_name, which the database does not hold"
  }
  lassign [$gate getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin - [[$diode getMaster] getWidth]}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin - [[$diode getMaster] getHeight]}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$side eq "sw"} {
    $group addInst $diode
  }
}
puts "$::mds_antenna_prefix: $violations nets over the ratio, $diodes diodes inserted, [llength $skipped] gate pins left for the domain rule"
foreach entry $skipped {
  puts "$::mds_antenna_prefix: no diode at $entry"
}
