# The ECO variant's closing round on its own routed database (Makefile, target eco, after the round of antenna
# diodes): the misses that the detailed route leaves are repaired on the extraction of the routed wires, and
# only the nets whose pins change or move are routed again; every other wire stays as it is. It reads and
# writes the variant's 5_2_route.odb (MDS_ECO_ROUTED). The edits before the repairs:
# - delay cells of the hold repair that stand on a failing setup path and whose paths keep their hold margin
#   without them are taken out (eco-8: two such cells of the tree stage on the write data of H5 cost 0.53 ns
#   at the fast corner and 1.5 ns at the slow corner, on paths with 0.57 and 0.99 ns of hold slack);
# - a clock pin whose edge at the slow corner is over MDS_CLOSE_CLOCK_SLEW gets a buffer of its own halfway
#   from its driver (eco-8: u_aon/u_merge.h_offset[12], 120 um from its leaf buffer, 0.241 ns at the slow
#   corner and 170 ps at the typical, where the sign-off's limit is 150 ps);
# - a gate over the antenna ratio gets a buffer between it and the driver (see ::mds_split_antenna).
# The repairs then run on the extraction of the routed wires for every net that the edits leave alone and on
# the placement's estimate for the others, without setup violations from the hold repair. The placement moves
# only new and resized cells; their nets get new guides from an incremental global route, lose their wires and
# are routed again with the detailed route stage's arguments. The round ends with an extraction of the final
# wires, their timing and the antenna check, for the record.
# The round runs in two processes (MDS_CLOSE_PART): 'extract' extracts the routed wires and writes the
# parasitics (see ::mds_extract in flow/eco_session.tcl), 'round' reads them and does the rest. MDS_CLOSE_ROUND
# numbers the round: its cells, nets and reports are named close_ in the first and close2_ in a second, since
# a name that a first round used cannot be given again (ODB-0440 on the first buffer of a second round tried
# on eco-9's database). The ECO stage runs three: the second, after the second round of antenna diodes, and the third with
# later capture clocks (MDS_CLOSE_SKEW); a second round by sizing alone left eco-9's setup misses as they were
# (runs/route-4.rst)
set ::mds_close [expr {$::env(MDS_CLOSE_ROUND) eq "1" ? "close" : "close$::env(MDS_CLOSE_ROUND)"}]
set ::mds_session_db $::env(MDS_ECO_ROUTED)
source flow/eco_session.tcl
set block [ord::get_db_block]
if {$::env(MDS_CLOSE_PART) eq "extract"} {
  ::mds_extract ${::mds_close}_before
  exit
}
set dbu [$block getDbUnitsPerMicron]
set clock_slew_limit $::env(MDS_CLOSE_CLOCK_SLEW)
set hold_keep $::env(MDS_CLOSE_HOLD_KEEP)
::mds_read_spefs ${::mds_close}_before
::mds_report_limits
# the registers for later capture clocks (below) are found on the timing before any edit
set ::mds_late [dict create]
if {[info exists ::env(MDS_CLOSE_SKEW)] && $::env(MDS_CLOSE_SKEW) eq "1"} {
  # the registers' data pins by their own slack: a query of the failing paths (find_timing_paths) stopped the
  # session under the flow's constraints (an assertion in the timing graph's edge table, the trial on eco-9)
  foreach endpoint [all_registers -edge_triggered -data_pins] {
    if {![string match */D [get_full_name $endpoint]]} continue
    set slack [get_property $endpoint slack_max]
    if {$slack eq "INF" || $slack >= $::env(MDS_CLOSE_SKEW_MARGIN)} continue
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    set out_pin [get_pins -quiet [get_full_name $cell]/Q]
    if {[llength $clock_pin] != 1 || [llength $out_pin] != 1} continue
    set miss [expr {$::env(MDS_CLOSE_SKEW_MARGIN) - $slack}]
    set count [expr {min(3, int(ceil($miss / 0.12)))}]
    set hold [get_property $endpoint slack_min]
    set after [get_property $out_pin slack_max]
    if {$hold eq "INF"} { set hold 1e3 }
    if {$after eq "INF"} { set after 1e3 }
    if {$hold < 0.1 * $count + 0.1 || $after < 0.15 * $count + 0.1} {
      puts [format "close: %s misses by %.3f ns, no room for a later clock (hold %.3f, setup at Q %.3f)" \
              [get_full_name $endpoint] $miss $hold $after]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    set entry [expr {[dict exists $::mds_late $net] ? [dict get $::mds_late $net] : [list 0 {}]}]
    lassign $entry need pins
    dict set ::mds_late $net [list [expr {max($need, $count)}] [lappend pins $iterm]]
  }
}
set before [::mds_net_pins]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
source flow/grt_layers.tcl
global_route -start_incremental

# a new buffer of the platform on net 'in', driving the pins 'loads' (dbITerms) on a new net, at x y (dbu)
proc ::mds_close_buffer {name master_name in loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect $out
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# --- clock pins over the edge limit ------------------------------------------------------------------------
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "INF" || $slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 940 "clock pin [get_full_name $pin] at [format %.3f $slew] ns has no driver to split from"
  }
  lassign [$iterm getAvgXY] found sx sy
  lassign [$driver getAvgXY] found dx dy
  set buffer [::mds_close_buffer ${::mds_close}_clock_[incr clock_buffers] sg13g2_buf_4 $net [list $iterm] \
                [expr {($sx + $dx) / 2.0}] [expr {($sy + $dy) / 2.0}]]
  # the tree's own rule stays on the part from the leaf buffer
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts [format "close: clock pin %s at %.3f ns gets %s" [get_full_name $pin] $slew [$buffer getName]]
}

# --- pins over their slew or capacitance limit ----------------------------------------------------------------
# The repairs size and buffer by their own estimate of a net's wire, which the routed wire can exceed: on
# eco-8 the list macros' write data came to their pins at up to 0.953 ns (limit 0.595 ns) over 550 um of wire
# from buffers that the estimate found strong enough, and their read data drove up to 84 fF (limit 64 fF).
# Each pin over its limit on the extracted wires, or within MDS_CLOSE_LIMIT_MARGIN of it (a fraction of the
# limit; see ::mds_near_limit in flow/eco_session.tcl), gets a buffer. A net whose own driver is slow (a driver
# over or near its capacitance or slew limit, or a load pin whose edge is mostly the driver's) gets an
# sg13g2_buf_8 beside the driver for all its loads, since a buffer at the far pin leaves the long wire on the
# weak driver: on route-7 the read multiplexer's nand3_1 u_sw/_57273_ drove 248 fF over 600 um, the closing
# rounds put buffers beside its far pins, and the sign-off found their inputs at 3.34 ns and the bounded read
# crossing at -0.567 ns. Any other load pin over its slew limit gets an sg13g2_buf_4 beside it. Beside a
# macro's pin means just outside the macro's nearest edge
source flow/antenna_rule.tcl
proc ::mds_pin_of_iterm {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}
set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set electrical 0
set driven [dict create]
foreach entry [::mds_near_limit $::env(MDS_CLOSE_LIMIT_MARGIN)] {
  lassign $entry section pin_name limit value slack
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 944 "the limit report names $pin_name, which the timing graph does not hold"
  }
  puts [format "close: %s at %.4f against its %s limit of %.4f" $pin_name $value $section $limit]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[dict exists $driven [$net getName]]} {
    puts "close: $pin_name is on a net that has its buffer at the driver already"
    continue
  }
  if {[$iterm isOutputSignal]} {
    set at_driver 1
  } elseif {$section eq "slew" && [$iterm isInputSignal] && $driver ne "NULL"} {
    set driver_slew [get_property [::mds_pin_of_iterm $driver] slew_max]
    set at_driver [expr {[string is double -strict $driver_slew] && $driver_slew >= 0.8 * $value}]
  } else {
    puts "close: $pin_name near its $section limit is left to the repair"
    continue
  }
  if {$at_driver} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    lassign [::mds_beside_pin $driver [$buf8 getWidth] [$buf8 getHeight]] x y
    set buffer [::mds_close_buffer ${::mds_close}_limit_[incr electrical] sg13g2_buf_8 $net $loads $x $y]
    dict set driven [[[$buffer findITerm X] getNet] getName] 1
    dict set driven [$net getName] 1
    puts "close: $pin_name gets [$buffer getName] beside its driver [[$driver getInst] getName] for [llength $loads] pins"
  } else {
    lassign [::mds_beside_pin $iterm [$buf4 getWidth] [$buf4 getHeight]] x y
    set buffer [::mds_close_buffer ${::mds_close}_limit_[incr electrical] sg13g2_buf_4 $net [list $iterm] $x $y]
    puts "close: $pin_name gets [$buffer getName] beside it"
  }
}
puts "close: $electrical buffers for pins over or near their limits"

# --- gates over the antenna ratio ----------------------------------------------------------------------------
# The checker's gate pins on the routed wires get a diode by the domain rule (flow/antenna_rule.tcl) where the
# net has none beside the gate yet. Two kinds need a cut instead, since the ratio is the gate's own wire
# against its gate area and a buffer between the gate and its driver cuts the wire:
# - gates of the switched region on nets that the always-on side or a port drives, where the domain rule
#   allows no diode. Every switched gate of the net moves behind a switched buffer just inside the fence,
#   where the straight line from the driver to the gate crosses it, fed from an always-on buffer just outside
#   the fence, so that the wire into a switched gate is short or driven inside the switched domain; the
#   always-on buffer's input gets a diode on the always-on side, and each switched gate that was over the
#   ratio gets a diode, which its new driver now allows. A port's net gets the switched buffer beside the
#   port. On eco-8 a switched buffer alone at the fence left its own input over the ratio, 265 um from its
#   always-on driver (access_write_data[24]);
# - gates with a diode beside them already, which the router joined only on a higher layer than the long
#   wire (eco-8: net1594 at 403.63 on Metal2, its diode joined on Metal3): a buffer halfway from the driver
#   to the gate, for that gate alone.
set fence [lindex [[$block findRegion sw_region] getBoundaries] 0]
set antenna_report $::env(MDS_ECO_REPORTS)/${::mds_close}_antennas_before.log
set antenna_nets [check_antennas -report_file $antenna_report]
set by_net [dict create]
foreach entry [::mds_antenna_pins $antenna_report] {
  lassign $entry net_name pin_name
  dict lappend by_net $net_name $pin_name
}
proc ::mds_gate_of {pin_name} {
  set block [ord::get_db_block]
  set cut [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  set gate [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]}]
  if {$gate eq "NULL"} {
    utl::error FLW 941 "antenna report names pin $pin_name, which the database does not hold"
  }
  return $gate
}
proc ::mds_diode_beside {net gate} {
  lassign [$gate getAvgXY] found gx gy
  set reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found dx dy
    if {abs($dx - $gx) + abs($dy - $gy) <= $reach} {
      return 1
    }
  }
  return 0
}
set gap [mds_dbu [expr {$::mds(boundary_gap) + 2.0}]]
set split 0
set diodes 0
dict for {net_name pins} $by_net {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "antenna report names net $net_name, which the database does not hold"
  }
  set drivers [::mds_driver_side $net $fence]
  set ports [$net getBTerms]
  set driver [$net getFirstOutput]
  set cross {}
  foreach pin_name $pins {
    set gate [::mds_gate_of $pin_name]
    set side [expr {[::mds_inside_fence [$gate getInst] $fence] ? "sw" : "aon"}]
    if {![::mds_diode_allowed $side $drivers]} {
      lappend cross $gate
    } elseif {![::mds_diode_beside $net $gate]} {
      ::mds_put_diode $net $gate ${::mds_close}_diode_[incr diodes] $side
      puts "close: antenna pin $pin_name on $net_name gets a diode"
    } elseif {$driver ne "NULL"} {
      lassign [$gate getAvgXY] found gx gy
      lassign [$driver getAvgXY] found dx dy
      set buffer [::mds_close_buffer ${::mds_close}_antenna_[incr split] sg13g2_buf_2 $net [list $gate] \
                    [expr {($gx + $dx) / 2.0}] [expr {($gy + $dy) / 2.0}]]
      puts "close: antenna pin $pin_name on $net_name, with a diode beside it, behind [$buffer getName] halfway to its driver"
    } else {
      puts "close: antenna pin $pin_name on $net_name, with a diode beside it and a port as driver, is left"
    }
  }
  if {[llength $cross] == 0} continue
  # the switched gates of the net, behind a switched buffer at the boundary (or beside the port)
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [::mds_inside_fence [$iterm getInst] $fence]} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $cross 0] getAvgXY] found gx gy
  if {[llength $ports] > 0} {
    set box [lindex [[lindex [[lindex $ports 0] getBPins] 0] getBoxes] 0]
    set sw [::mds_close_buffer ${::mds_close}_antenna_[incr split] sg13g2_buf_2 $net $loads \
              [expr {max([$box xMin], [$fence xMin]) + 5 * $dbu}] [$box yMin]]
    set kind "beside port [[lindex $ports 0] getName]"
  } else {
    lassign [$driver getAvgXY] found dx dy
    set x_sw [expr {[$fence xMax] - 5 * $dbu}]
    set x_aon [expr {[$fence xMax] + $gap}]
    set y [expr {$gy + ($dy - $gy) * double($x_sw - $gx) / max(1, $dx - $gx)}]
    # named into u_aon, so that the domain step keeps it on the always-on side: a new cell without a hierarchy
    # name joins the switched domain when it drives only switched cells
    set aon [::mds_close_buffer u_aon/${::mds_close}_antenna_[incr split] sg13g2_buf_2 $net {} $x_aon $y]
    set sw [::mds_close_buffer ${::mds_close}_antenna_[incr split] sg13g2_buf_2 [[$aon findITerm X] getNet] $loads $x_sw $y]
    ::mds_put_diode $net [$aon findITerm A] ${::mds_close}_diode_[incr diodes] aon
    set kind "inside the fence, fed by [$aon getName] outside it"
  }
  set inner [[$sw findITerm X] getNet]
  foreach gate $cross {
    ::mds_put_diode $inner $gate ${::mds_close}_diode_[incr diodes] sw
  }
  puts [format "close: antenna pins %s on %s: %d switched gate pins behind %s %s" [join $pins ", "] $net_name \
          [llength $loads] [$sw getName] $kind]
}
puts "close: $antenna_nets nets over the antenna ratio, $split buffers and $diodes diodes put in"
# the new diodes are no timing endpoints either (flow/eco_session.tcl): on the second trial of eco-9's round
# close_diode_9, beside the always-on buffer on access_write_data[24], was the setup repair's worst endpoint
if {$diodes > 0} {
  set_false_path -to [::mds_diode_pins]
}

# --- delay cells of the hold repair on failing setup paths ---------------------------------------------------
# A delay cell is taken out when the setup slack through it is negative and the hold slack through it, the
# least over both corners, exceeds MDS_CLOSE_HOLD_KEEP times its delay on the earliest path plus 0.1 ns: the
# factor covers its delay at the slow corner, about twice that at the fast one. One cell at a time, worst
# setup first, with the timing updated after each, since cells in series share their paths. This edit comes
# after the database edits above, since it is the resizer's own edit
proc ::mds_delay_cells {} {
  return [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dlygate*"]
}
# the cell's loads move to its input net and the cell goes, by database edits: the resizer's remove_buffers
# merges the two nets, and the global router's incremental update then stopped on the routed database
# (GRT-0703, no segment of the routing at the pin position)
proc ::mds_bypass {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  if {[llength [$out getBTerms]] > 0} {
    utl::error FLW 943 "delay cell [$inst getName] drives a port"
  }
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  if {[$out getWire] ne "NULL"} {
    odb::dbWire_destroy [$out getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
set removed_delay 0
while {1} {
  set best ""
  set best_setup 0.0
  foreach cell [::mds_delay_cells] {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set in [get_pins -of_objects $cell -filter "direction == input"]
    set setup [get_property $out slack_max]
    if {$setup eq "INF" || $setup >= 0.0 || $setup >= $best_setup} continue
    set hold [get_property $out slack_min]
    set delay [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
    if {$hold eq "INF" || $hold < $hold_keep * $delay + 0.1} continue
    set best $cell
    set best_setup $setup
    set best_line [format "%s %s: setup %.3f, hold %.3f, earliest delay %.3f ns" [get_full_name $cell] \
                     [get_property $cell ref_name] $setup $hold $delay]
  }
  if {$best eq ""} break
  puts "close: delay cell taken out, $best_line"
  ::mds_bypass [sta::sta_to_db_inst $best]
  incr removed_delay
}
puts "close: $removed_delay delay cells of the hold repair taken out"

# --- chains of the setup repair's rebuffer cells -----------------------------------------------------------------
# The ECO's setup repair (flow/eco.tcl) can string buffers of its rebuffer move in series on a side path, each
# driving only the next: on route-5 it put 44 sg13g2_buf_1 and sg13g2_buf_2 within 12 um of each other between
# the o21ai_1 u_sw/_40207_ (region buffer's read pointer) and the bus read data's u_sw/place24177, 5.5 ns at the
# slow corner, and the first closing round's sizing left u_sw/u_ctrl.access_read_data[10] at -0.861 ns on its
# final wires (runs/route-5.rst). A series of at least four rebuffer cells whose last output misses setup keeps
# its first buffer, which still parts the side path from its driver's other loads, and loses the rest
# (::mds_bypass); the hold repair below then restores any hold margin that the chain's delay gave
proc ::mds_rebuffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match *rebuffer* [$inst getName]]}]
}
# the rebuffer cell that is the only load of 'inst''s output, or "" if there is none
proc ::mds_chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} { return "" }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1} { return "" }
  set next [[lindex $sinks 0] getInst]
  return [expr {[::mds_rebuffer $next] ? $next : ""}]
}
set chains {}
foreach inst [$block getInsts] {
  if {![::mds_rebuffer $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [::mds_rebuffer [$driver getInst]] && [::mds_chain_next [$driver getInst]] eq $inst} continue
  set chain [list $inst]
  while {[set next [::mds_chain_next [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  # a last cell that drives a port stays as well (::mds_bypass moves no port)
  if {[llength [[[[lindex $chain end] findITerm X] getNet] getBTerms]] > 0} {
    set chain [lrange $chain 0 end-1]
  }
  if {[llength $chain] < 4} continue
  set setup [get_property [get_pins [[lindex $chain end] getName]/X] slack_max]
  if {$setup eq "INF" || $setup >= 0.0} continue
  lappend chains $chain
  puts [format "close: chain of %d rebuffer cells from %s to %s, setup %.3f ns at its end, keeps its first" \
          [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] $setup]
}
set removed_chain 0
foreach chain $chains {
  foreach inst [lrange $chain 1 end] {
    ::mds_bypass $inst
    incr removed_chain
  }
}
puts "close: [llength $chains] chains of rebuffer cells, $removed_chain cells taken out"

# --- later capture clocks for failing setup endpoints (a trial) -----------------------------------------------
# With MDS_CLOSE_SKEW at 1 (the second round, flow/eco.mk): a register whose D has less setup slack than
# MDS_CLOSE_SKEW_MARGIN (its miss counted from that margin; 0 on eco-10, where a register at +0.005 ns went
# unlisted and missed by 0.022 ns after the round's repairs) takes its clock from a
# chain of new buffers on its leaf net, one sg13g2_buf_4 for each 0.12 ns of the miss (three at most), when the
# hold slack at its D and the setup slack at its Q leave room for the chain (0.1 ns and 0.15 ns for each buffer,
# and 0.1 ns more). Registers of one leaf net share a chain of the length that the worst of them needs. On eco-9
# the drop counters of the region buffer missed by 0.164 ns with their capture clock 0.52 ns before their launch
# clock, and sizing found no move; with 18 such buffers for 23 registers the final wires gave -0.023 ns (eco-10)
if {[dict size $::mds_late] > 0} {
  set skew_buffers 0
  dict for {net entry} $::mds_late {
    lassign $entry count pins
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    set feed $net
    for {set i 1} {$i <= $count} {incr i} {
      set loads [expr {$i == $count ? $pins : {}}]
      set buffer [::mds_close_buffer ${::mds_close}_skew_[incr skew_buffers] sg13g2_buf_4 $feed $loads $x $y]
      set feed [[$buffer findITerm X] getNet]
      $feed setSigType CLOCK
    }
    puts "close: [llength $pins] registers on [$net getName] take their clock through $count new buffers"
  }
  puts "close: $skew_buffers buffers for later capture clocks"
}

# --- repairs on the extracted wires ----------------------------------------------------------------------------
# the nets whose pins the edits changed lose their extracted wires and take the placement's estimate
set changed [dict create]
foreach net [::mds_changed_nets $before] {
  dict set changed [string map {\\ {}} [$net getName]] 1
}
proc ::mds_spef_without {name changed} {
  foreach corner [dict keys $::mds_cap_scale] {
    set in [open $::env(MDS_ECO_REPORTS)/${name}_$corner.spef]
    set out [open $::env(MDS_ECO_REPORTS)/${name}_edited_$corner.spef w]
    set keep 1
    set names [dict create]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> index net]} {
        dict set names *$index [string map {\\ {}} $net]
      } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> ref]} {
        set net [expr {[dict exists $names $ref] ? [dict get $names $ref] : [string map {\\ {}} $ref]}]
        set keep [expr {![dict exists $changed $net]}]
      }
      if {$keep} {
        puts $out $line
      }
      if {[string match {\*END*} $line]} {
        set keep 1
      }
    }
    close $in
    close $out
  }
}
puts "close: [dict size $changed] nets changed by the edits take the placement's estimate"
::mds_spef_without ${::mds_close}_before $changed
estimate_parasitics -placement
::mds_read_spefs ${::mds_close}_before_edited
::mds_report_limits

# the setup repair removes no buffer, for the reason of ::mds_bypass, and inserts none: on the first trial
# (eco-9's first closing round) it strung 47 sg13g2_buf_1 on the side path of an o21ai_1 that drives the
# region buffer's drop counters and the bus read data, and the read data then missed setup by 1.96 ns on the
# routed wires. It sizes cells only, with 0.15 ns of margin (0.05 ns left 0.074 ns of misses on the routed
# wires of the changed nets); the hold repair keeps 0.06 ns (0.05 ns gave 0.049 ns on the routed wires)
# A net that carries an antenna diode is not buffered by the repairs: a diode counts as a load in the fanout
# limit of 8, and route-5's third closing round put close3_diode_1 beside place25011's pin on a net with 8 loads,
# whereupon the slew and fanout repair moved place25011 and three other gates behind a new buffer and left the
# diode on the driver's side, 500 um from the gate, which stayed over the antenna ratio (304 against 200 on
# Metal4). The sign-off's electrical check leaves diodes out of the fanout; the repairs may still size the
# nets' drivers
set diode_nets [get_nets -quiet -of_objects [::mds_diode_pins]]
set_dont_touch $diode_nets
puts "close: [llength $diode_nets] nets with antenna diodes are not buffered by the repairs"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_buffer_removal -skip_buffering
# With MDS_CLOSE_BUFFERING at 1 (a trial, off in flow/eco.mk), a second setup repair may also split a
# driver's loads behind one buffer (the move sequence sizeup and split, without the rebuffering move that
# strung the chain): on eco-9 sizing alone left the region buffer's drop counters at -0.164 ns
if {[info exists ::env(MDS_CLOSE_BUFFERING)] && $::env(MDS_CLOSE_BUFFERING) eq "1"} {
  repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_buffer_removal -sequence "sizeup,split"
}
repair_timing -hold -hold_margin 0.06
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $diode_nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] || [regexp "^(u_aon/)?${::mds_close}_" [$inst getName]]} continue
  $inst rename ${::mds_close}_[incr added]_[regsub {^.*[/.]} [$inst getName] {}]
}
puts "close: $added cells added by the repairs"
source flow/domains.tcl

# only new, resized and moved cells move in the legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set rerouted 0
foreach net [::mds_changed_nets $before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "close: $rerouted nets routed again"
global_route -end_incremental -allow_congestion
source flow/route_fill.tcl
set d $::env(REPORTS_DIR)
detailed_route -output_drc $d/5_route_${::mds_close}_drc.rpt -output_maze $d/maze_${::mds_close}.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
# With MDS_CLOSE_ANTENNAS at 1 (the second and third rounds), nets that the round's own route leaves over the
# antenna ratio get a round of diodes and are routed again (flow/eco_route_antennas.tcl): route-7's third
# round, the last, mended the net that the second left and left two of its own (u_sw/_17534_ at 216.46 and
# u_sw/net37046 at 328.45), which the sign-off found
if {[info exists ::env(MDS_CLOSE_ANTENNAS)] && $::env(MDS_CLOSE_ANTENNAS) eq "1" &&
    [check_antennas -report_file $d/${::mds_close}_antennas_routed.log] > 0} {
  set ::mds_round_suffix _${::mds_close}
  set ::all_args [list -output_drc $d/5_route_${::mds_close}_antenna_drc.rpt -output_maze $d/maze_${::mds_close}_antenna.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
  source flow/eco_route_antennas.tcl
}
write_db $::env(MDS_ECO_ROUTED)
# the final wires' timing and antennas, for the record, after the database is written
::mds_extract ${::mds_close}_after
report_tns -digits 3
check_antennas -report_file $d/${::mds_close}_antennas_after.log
