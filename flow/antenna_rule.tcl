# The domain rule of the antenna repair and the checker's report, shared by the rounds of diodes
# (flow/eco_antennas.tcl) and the ECO's closing round (flow/eco_close.tcl): which side of the switched fence a
# cell sits on, which side drives a net, and the gate pins that the checker's report finds over the ratio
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

# a diode may sit beside a gate when the net's drivers are on the gate's side of the boundary; a diode on VDD
# beside an always-on gate may also sit on a net that the switched side drives, since such a net never rises
# above VDD and the diode cannot conduct; the converse would feed VDD_SW from the net
proc ::mds_diode_allowed {side drivers} {
  return [expr {$drivers eq $side || ($side eq "aon" && $drivers eq "sw")}]
}

# a point beside a pin for a new cell of the given size: the pin itself, or for a macro's pin just outside the
# macro's nearest edge
proc ::mds_beside_pin {iterm width height} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin - $width}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin - $height}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# an sg13g2_antennanp on the net beside the gate pin, in the switched group when side is sw. At the gate pin
# itself, so that the router joins the diode to the gate's own lowest wires; a macro pin's diode goes just
# outside the macro's nearest edge. At the gate cell's origin (to eco-5), a macro's diodes sat at a corner of
# the macro, up to its length of 784 um from the pin, and the router joined them through Metal5, so that they
# did not count for the gate's lower layers (L0's A_ADDR[8] at a ratio of 394.87 on Metal4)
proc ::mds_put_diode {net gate name side} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  lassign [::mds_beside_pin $gate [$master getWidth] [$master getHeight]] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$side eq "sw"} {
    [$block findGroup sw_domain] addInst $diode
  }
  return $diode
}

