read_db $::env(MDS_DB)
set block [ord::get_db_block]
set work $::env(MDS_HANDOFF)/work
file mkdir $work

# each TopMetal2 tap is a terminal of its own on its supply net, and VDD_SW has no other, so a netlist written
# from the database would give twelve supply ports and leave VDD_SW unconnected; a copy of the database takes
# one terminal for each supply, holding all of its taps
foreach supply {VDD VDD_SW VSS} {
  set net [$block findNet $supply]
  set port [$block findBTerm $supply]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $supply]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set tap [odb::dbBPin_create $port]
        odb::dbBox_create $tap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $tap setPlacementStatus [$bpin getPlacementStatus]
      }
    }
    odb::dbBTerm_destroy $bterm
  }
  puts "netlist: $supply is one port with [llength [$port getBPins]] pin shapes"
}
write_db $work/supply_ports.odb
