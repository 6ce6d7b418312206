source flow/setup.tcl
set sram_grids 0
set block [ord::get_db_block]

# supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

source flow/supplies.tcl

# macro grids first, in a pass of their own, because pdngen builds no macro grid inside a region domain:
# metal5 across each macro reaches its metal4 supply pins (topmetal1 on a turned macro, whose pins lie
# along metal5); pdngen takes instance names as regular expressions, so each name is quoted
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
foreach domain {sw aon} {
  foreach inst [mds_macros $domain] {
    set grid sram_[incr sram_grids]
    regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&} pattern
    set layer [expr {[$inst getOrient] in {R90 R270} ? "TopMetal1" : "Metal5"}]
    define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] -grid_over_boundary
    add_pdn_stripe -grid $grid -layer $layer -width $::mds(macro_strap_width) -pitch $::mds(macro_strap_pitch) \
      -offset [expr {$::mds(macro_strap_pitch) / 4.0}] -nets [expr {$domain eq "sw" ? "VDD_SW VSS" : "VDD VSS"}]
    add_pdn_connect -grid $grid -layers [list Metal4 $layer]
  }
}
pdngen
pdngen -reset

# voltage domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SW -region sw_region -power VDD_SW -ground VSS

# always-on grid
define_pdn_grid -name aon_grid -voltage_domains CORE
add_pdn_stripe -grid aon_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid aon_grid -layer TopMetal1 -width $::mds(strap_width) -pitch $::mds(strap_pitch) \
  -offset [expr {$::mds(strap_pitch) / 4.0}] -extend_to_boundary
add_pdn_connect -grid aon_grid -layers {Metal1 TopMetal1}

# switched grid, with its own top straps
define_pdn_grid -name sw_grid -voltage_domains SW
add_pdn_stripe -grid sw_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid sw_grid -layer TopMetal1 -width $::mds(strap_width) -pitch $::mds(strap_pitch) \
  -offset [expr {$::mds(strap_pitch) / 4.0}] -extend_to_boundary
add_pdn_connect -grid sw_grid -layers {Metal1 TopMetal1}
