source flow/setup.tcl
source flow/pin_plan.tcl

foreach entry [mds_pin_plan] {
  lassign $entry pin layer side x y
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $::mds(pin_size_[string tolower $layer]) \
    -force_to_die_boundary
}
