set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# the east bank column (the switched macros west of the corridor that do not start at the core edge) moves
# to the given x, which keeps every net and cell where it was
if {$::env(CASE_EAST_X) ne "keep"} {
  set east_x [expr {round($::env(CASE_EAST_X) * [$block getDbUnitsPerMicron])}]
  set west_x [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_sw/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x != $west_x} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $east_x $y
      $inst setPlacementStatus $status
      puts "moved [$inst getName] to $::env(CASE_EAST_X) um"
    }
  }
}

source flow/global_route.tcl
if {$::env(CASE_ADJUSTMENT) eq "first"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
}
global_route -congestion_report_file $::env(CASE_WORK)/congestion.rpt -verbose
