read_db $::env(MDS_HANDOFF)/work/supply_ports.odb
set block [ord::get_db_block]

# cells without logic: fill, decap, well taps and antenna diodes leave the simulation netlist, and only the
# fill cells, which hold no device, leave the netlist for LVS
set physical {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {fill|decap|tap|antenna} $name]} {
      lappend physical $name
      if {[string match *fill* $name]} {
        lappend fill $name
      }
    }
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts "netlist: $count $name left out[expr {$name in $fill ? {} : { of the simulation netlist}}]"
}

write_verilog -remove_cells $physical $::env(MDS_HANDOFF)/mds.v
write_verilog -include_pwr_gnd -remove_cells $fill $::env(MDS_HANDOFF)/mds_pwr.v
