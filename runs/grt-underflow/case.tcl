set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set geometry $::env(CASE_GEOMETRY)
set load $::env(CASE_LOAD)
set work $::env(CASE_WORK)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# two rows of two macros across a 100 um pin channel, a band below and a corridor to the east, in um; the
# lower row's bottom edge sits 6.56 um into a global-route cell (7.2 um from the die origin), as H2 and H3 did
set width 784.48
set height 191.34
set west_x 9.60
switch $geometry {
  old { set east_x 814.08 }
  new { set east_x 820.80 }
  default { error "CASE_GEOMETRY must be old or new" }
}
set lower_y 179.36
set upper_y [expr {$lower_y + $height + 100.0}]
set core_x1 1759.68
set core_y1 [expr {$upper_y + $height}]
set corridor_x0 [expr {$east_x + $width + 10.0}]

# macros: the lower row MX (pins up), the upper row R0 (pins down)
set macros [list \
  west_lower $west_x $lower_y MX \
  east_lower $east_x $lower_y MX \
  west_upper $west_x $upper_y R0 \
  east_upper $east_x $upper_y R0]

# netlist
set verilog [open $work/case.v w]
puts $verilog "module grt_case ();"
set names {}
foreach {macro x y orient} $macros {
  lappend names $macro
}
set count [llength $names]
foreach {kind size} {bist_din 64 addr 9 bist_addr 9 control 8 clock 1} {
  puts $verilog "  wire \[[expr {$size - 1}]:0\] ${kind}_bus;"
  puts $verilog "  wire \[[expr {$size - 1}]:0\] ${kind}_source;"
  for {set i 0} {$i < $size} {incr i} {
    puts $verilog "  sg13g2_buf_2 ${kind}_driver_$i (.A(${kind}_source\[$i\]), .X(${kind}_bus\[$i\]));"
  }
}
for {set m 0} {$m < $count} {incr m} {
  set macro [lindex $names $m]
  set partner [lindex $names [expr {($m + 1) % $count}]]
  puts $verilog "  wire \[63:0\] ${macro}_dout, ${macro}_din, ${macro}_captured, ${macro}_next;"
  puts $verilog "  wire \[16:0\] ${macro}_tie;"
  puts $verilog "  wire ${macro}_clock;"
  puts $verilog "  sg13g2_buf_2 ${macro}_clock_buffer (.A(clock_bus\[0\]), .X(${macro}_clock));"
  for {set i 0} {$i < 17} {incr i} {
    puts $verilog "  sg13g2_tiehi ${macro}_tie_$i (.L_HI(${macro}_tie\[$i\]));"
  }
  for {set i 0} {$i < 64} {incr i} {
    puts $verilog "  sg13g2_dfrbp_1 ${macro}_capture_$i (.CLK(${macro}_clock), .D(${macro}_dout\[$i\]), .Q(${macro}_captured\[$i\]));"
    puts $verilog "  sg13g2_xor2_1 ${macro}_merge_$i (.A(${macro}_captured\[$i\]), .B(${partner}_captured\[$i\]), .X(${macro}_next\[$i\]));"
    puts $verilog "  sg13g2_dfrbp_1 ${macro}_launch_$i (.CLK(${macro}_clock), .D(${macro}_next\[$i\]), .Q(${macro}_din\[$i\]));"
  }

  # tied pins, eight to a tie cell
  set pins {}
  for {set i 0} {$i < 64} {incr i} {
    lappend pins ".A_DIN\[$i\](${macro}_din\[$i\])" ".A_DOUT\[$i\](${macro}_dout\[$i\])" \
      ".A_BIST_DIN\[$i\](bist_din_bus\[$i\])" ".A_BM\[$i\](${macro}_tie\[[expr {$i / 8}]\])" \
      ".A_BIST_BM\[$i\](${macro}_tie\[[expr {8 + $i / 8}]\])"
  }
  for {set i 0} {$i < 9} {incr i} {
    lappend pins ".A_ADDR\[$i\](addr_bus\[$i\])" ".A_BIST_ADDR\[$i\](bist_addr_bus\[$i\])"
  }
  set i 0
  foreach pin {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_CLK} {
    lappend pins ".$pin\(control_bus\[$i\])"
    incr i
  }
  lappend pins ".A_CLK(${macro}_clock)" ".A_DLY(${macro}_tie\[16\])"
  puts $verilog "  $sram $macro ([join $pins {, }]);"
}

# congested gap: pairs of buffers in the band below and in the channel, joined through the column gap
switch $load {
  plain { set crossings 0 }
  congested { set crossings 240 }
  default { set crossings $load }
}
for {set i 0} {$i < $crossings} {incr i} {
  puts $verilog "  wire crossing_a_$i, crossing_b_$i, crossing_c_$i;"
  puts $verilog "  sg13g2_buf_2 crossing_south_$i (.A(crossing_a_$i), .X(crossing_b_$i));"
  puts $verilog "  sg13g2_buf_2 crossing_north_$i (.A(crossing_b_$i), .X(crossing_c_$i));"
}
puts $verilog "endmodule"
close $verilog

read_verilog $work/case.v
link_design grt_case

initialize_floorplan -die_area [list 0 0 [expr {$core_x1 + 9.6}] [expr {$core_y1 + 30.24}]] \
  -core_area [list $west_x 30.24 $core_x1 $core_y1] -site CoreSite
source flow/make_tracks.tcl

set block [ord::get_db_block]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach {macro x y orient} $macros {
  set inst [$block findInst $macro]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 10 -halo_width_y 10
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [dbu 20.0]} {
    odb::dbRow_destroy $row
  }
}

# metal5 macro straps, 3 um at 12 um pitch; the core grid's via stacks are left out
foreach name {VDD VSS} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  set wires($name) [odb::dbSWire_create $net ROUTED]
}
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach {macro x y orient} $macros {
  set strap 0
  for {set strap_y [expr {$y + 3.0}]} {$strap_y + 3.0 <= $y + $height} {set strap_y [expr {$strap_y + 12.0}]} {
    set name [expr {$strap % 2 ? "VSS" : "VDD"}]
    odb::dbSBox_create $wires($name) $metal5 [dbu $x] [dbu $strap_y] [dbu [expr {$x + $width}]] [dbu [expr {$strap_y + 3.0}]] STRIPE
    incr strap
  }
}

# capture and launch flops at their macro's pins, merge gates and bus drivers in the corridor, crossing
# buffers either side of the gap
proc place_near {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}
set channel_y0 [expr {$lower_y + $height + 10.0}]
set channel_y1 [expr {$upper_y - 10.0}]
set m 0
foreach {macro x y orient} $macros {
  set pin_y [expr {$orient eq "MX" ? $channel_y0 : $channel_y1 - 3.78}]
  place_near ${macro}_clock_buffer [expr {$x + $width / 2.0}] $pin_y
  for {set i 0} {$i < 17} {incr i} {
    place_near ${macro}_tie_$i [expr {$x + 20.0 + 44.0 * $i}] $pin_y
  }
  for {set i 0} {$i < 64} {incr i} {
    set mterm [[[$block findInst $macro] getMaster] findMTerm "A_DOUT\[$i\]"]
    set pin_x [expr {$x + [[$mterm getBBox] xMin] / 1000.0}]
    place_near ${macro}_capture_$i $pin_x $pin_y
    place_near ${macro}_launch_$i $pin_x $pin_y
    place_near ${macro}_merge_$i [expr {$corridor_x0 + 30.0 * $m}] [expr {$channel_y0 + 1.2 * $i}]
  }
  incr m
}
set i 0
foreach inst [$block getInsts] {
  if {[string match *_driver_* [$inst getName]]} {
    place_near [$inst getName] [expr {$corridor_x0 + 100.0}] [expr {$channel_y0 + 0.5 * $i}]
    incr i
  }
}
set gap_x [expr {($west_x + $width + $east_x) / 2.0}]
for {set i 0} {$i < $crossings} {incr i} {
  place_near crossing_south_$i [expr {$gap_x - 60.0 + 0.5 * $i}] [expr {$lower_y - 30.0}]
  place_near crossing_north_$i [expr {$gap_x - 60.0 + 0.5 * $i}] [expr {$channel_y0 + 20.0}]
}
detailed_placement -max_displacement {400 100}
check_placement

source flow/global_route.tcl
if {$::env(CASE_ADJUSTMENT) eq "first"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
}
global_route -congestion_iterations 10 -congestion_report_file $work/congestion.rpt -verbose

# incremental route after a repair's kind of edit: buffers split the nets of the crossing and of the capture
# flops of the east lower macro, and those flops move by two cells of the router's grid toward the gap
global_route -start_incremental
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set edits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match east_lower_capture_* $name] && ![string match crossing_north_* $name]} continue
  set input [expr {[string match crossing_* $name] ? [$inst findITerm A] : [$inst findITerm D]}]
  set net [$input getNet]
  set repeater [odb::dbInst_create $block $buffer repeater_$edits]
  set split [odb::dbNet_create $block split_$edits]
  lassign [$input getAvgXY] found x y
  $repeater setLocation [expr {$x - [dbu 14.4]}] [expr {$y - [dbu 3.78]}]
  $repeater setPlacementStatus PLACED
  $input disconnect
  $input connect $split
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $split
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - [dbu 14.4]}] $y
  incr edits
}
puts "incremental edits: $edits"
global_route -end_incremental -congestion_report_file $work/congestion_incremental.rpt
write_db $work/case.odb
