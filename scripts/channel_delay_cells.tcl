# The delay cells in the histogram pin channels and the paths that they serve: each sg13g2_dlygate* inside
# either channel is traced to the worst hold path through it at the fast corner, and the paths are counted
# by startpoint and endpoint with bit indices and macro numbers folded; the cell area in each channel is
# summed by cell type. Usage: MDS_DB=... MDS_SDC=... openroad -exit scripts/channel_delay_cells.tcl
# (make channel-cells STAGE=4_cts). The channels are the 120 um bands between the facing histogram macros.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow build/mds/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast build/mds/views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(MDS_DB)
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the two pin channels from the placed histogram macros: the gap between the rows of each column
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_hist.u_h*.u_macro [$inst getName]]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set spans [lsort -unique -real -index 0 $spans]
if {[llength $spans] != 4} {
  error "expected the histogram macros in four rows, found [llength $spans]"
}
set channels [list south [lindex $spans 0 1] [lindex $spans 1 0] north [lindex $spans 2 1] [lindex $spans 3 0]]
foreach {name low high} $channels {
  puts [format "channel %s: y %.1f to %.1f um" $name $low $high]
}

set counts [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set region ""
  foreach {name low high} $channels {
    if {$y >= $low && $y < $high} {
      set region $name
    }
  }
  if {$region eq ""} continue
  dict incr area "$region [regsub {_[0-9]+$} [$master getName] {}]" [expr {[$master getWidth] * [$master getHeight]}]
  if {![string match sg13g2_dlygate* [$master getName]]} continue
  set path [find_timing_paths -path_delay min -corner fast -through [get_pins [$inst getName]/X]]
  if {[llength $path] == 0} {
    dict incr counts "$region (no constrained path)"
    continue
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $from {[]} from
  regsub -all {\[[0-9]+\]} $to {[]} to
  regsub -all {u_h[0-9]} $to {u_hN} to
  dict incr counts "$region $from -> $to"
}
foreach key [lsort [dict keys $counts]] {
  puts "cells $key: [dict get $counts $key]"
}
foreach key [lsort [dict keys $area]] {
  puts [format "area %s: %.0f um2" $key [expr {[dict get $area $key] / double($dbu * $dbu)}]]
}
