# A round of antenna diodes on the detailed route's own wires, then the detailed router again (a trial of the
# ECO variant's post-route step, runs/route-4.rst). The diodes that the ECO's edits place serve the routed
# wires of the layout before the ECO, which the ECO's detailed route then routes again; on eco-7 117 nets
# were over the ratio after that route. Here the checker's report of the final wires names the gate pins,
# each gets a diode by the domain rule (flow/eco_antennas.tcl), and the nets that gained a diode get new
# guides from an incremental global route and lose their wires, so that the router routes them again with
# the diode's pin. Without the guides (a first trial on eco-7) the router left the diodes' pins unconnected
# and stopped with DRT-0206 after three rounds of 1,927 unchanged violations. The filler is taken out first,
# so that the diodes find free sites beside their gates, and put back before the router runs
set block [ord::get_db_block]
remove_fillers
source flow/grt_layers.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set ::mds_antenna_report $::env(REPORTS_DIR)/drt_antennas_before_diodes${::mds_round_suffix}.log
set ::mds_antenna_prefix drt${::mds_round_suffix}_antenna
source flow/eco_antennas.tcl
unset ::mds_antenna_report ::mds_antenna_prefix
detailed_placement
# the nets of every new or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route antennas: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
source flow/route_fill.tcl
# the detail route stage's own arguments (the stage script's all_args: its rounds and reports)
detailed_route {*}$::all_args
