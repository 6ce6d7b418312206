# one data output bit stuck in a histogram macro and in a list macro, one at 1 and one at 0
set block [ord::get_db_block]

foreach {name bit master pin} {
  u_sw/u_hist.u_h5.u_macro 37 sg13g2_tiehi L_HI
  u_aon/u_l1.u_macro 3 sg13g2_tielo L_LO
} {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    puts "FAIL mbist damage: no macro $name"
    exit 1
  }
  set output [$macro findITerm "A_DOUT\[$bit\]"]
  set net [$output getNet]
  if {$net eq "NULL"} {
    puts "FAIL mbist damage: A_DOUT\[$bit\] of $name is not connected"
    exit 1
  }
  $output disconnect
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "damage_[string map {/ _ . _} $name]"]
  [$tie findITerm $pin] connect $net
  puts "damage: A_DOUT\[$bit\] of $name driven by $master"
}
