# Edits of the ECO stage (flow/eco.tcl sources this file in its 'edits' session, with the routed layout's
# extracted wires loaded): port registers far from their clock's mean latency are brought back, and clock
# pins with a slow edge get a stronger driver.
#
# The sign-off holds every register on a port path within 0.5 ns of its clock's mean latency over all of its
# registers (with macros), at every corner. On route-4's base layout the sample clock's late port registers
# sat four tree levels below the end of the tree builder's latency chain, 0.77 to 0.82 ns after that mean,
# and every port register of the fabric clock was later than its mean (0.13 to 0.58 ns), since the ungated
# registers of each clock hang below the chain while the mean also counts the earlier gated branches, and
# two clock gates of the bus slave sat 0.42 ns late with all their registers. Moves to a nearby tree net saved
# one level at most (runs/route-4.rst). Here the late ungated port registers of each clock get a short tree
# of their own, and a late clock gate a feed of its own, each fed from the tap of the latency chain whose
# extracted arrival, plus the new tree's delay on the global router's estimate, meets the clock's mean; the
# tap is chosen again once that delay is measured. An early port register gets delay buffers ahead of its
# clock pin. With MDS_ECO_DRY set, the file only reports.
set dry [info exists ::env(MDS_ECO_DRY)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# a port register further than this from its clock's mean is moved; the sign-off allows 0.5 ns
set ::mds_port_window 0.25

proc ::mds_pin_of {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}
proc ::mds_is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}
# the net above all buffers of a clock net: the clock gate's output or the clock port's net
proc ::mds_branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set above [[$inst findITerm A] getNet]
    if {$above eq "NULL"} break
    set net $above
  }
  return $net
}
proc ::mds_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    return ""
  }
  return $arrival
}

# registers on port paths, as the sign-off's clocks check counts them: the endpoints of the timed paths from
# each input but the clocks (data, scan and reset pins, with the constraints' case analysis) and the
# startpoints of the timed paths to each output. test_mode and scan_en, which every mode of the sign-off holds
# constant, are left out
proc ::mds_port_registers {} {
  set block [ord::get_db_block]
  set sources {test_mode scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [::mds_is_register $inst]} {
        dict set found [$inst getName] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
      set pin [get_property $end startpoint]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [::mds_is_register $inst]} {
        dict set found [$inst getName] 1
      }
    }
  }
  return [dict keys $found]
}

# each clock's mean latency over all of its registers
proc ::mds_clock_means {} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [::mds_arrival $pin]
    if {$arrival eq ""} continue
    set name [get_full_name $clocks]
    dict incr counts $name
    if {![dict exists $sums $name]} {
      dict set sums $name 0.0
    }
    dict set sums $name [expr {[dict get $sums $name] + $arrival}]
  }
  set means [dict create]
  foreach name [dict keys $sums] {
    dict set means $name [expr {[dict get $sums $name] / [dict get $counts $name]}]
  }
  return $means
}

# the port registers' arrivals against the means, printed, as {clock cell arrival}
proc ::mds_port_arrivals {cells means label} {
  set block [ord::get_db_block]
  set entries {}
  set spread [dict create]
  foreach cell $cells {
    set pin [::mds_pin_of [[$block findInst $cell] findITerm CLK]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [::mds_arrival $pin]
    if {$arrival eq ""} continue
    set clock [get_full_name $clocks]
    lappend entries [list $clock $cell $arrival]
    dict lappend spread $clock [expr {$arrival - [dict get $means $clock]}]
  }
  foreach clock [dict keys $spread] {
    set offsets [dict get $spread $clock]
    set over [llength [lmap offset $offsets {if {abs($offset) <= 0.5} continue; set offset}]]
    set outside [llength [lmap offset $offsets {if {abs($offset) <= $::mds_port_window} continue; set offset}]]
    puts [format "eco edits, %s: %s mean %.3f ns, %d port registers from %+.3f to %+.3f ns, %d beyond %.2f ns, %d beyond 0.5 ns" \
      $label $clock [dict get $means $clock] [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] $outside $::mds_port_window $over]
  }
  return $entries
}

source flow/eco_netlist.tcl
if {!$dry} {
  puts "eco edits: [::mds_scan_ends] scan chains given a new last flop"
}

set port_cells [::mds_port_registers]
set means [::mds_clock_means]
set entries [::mds_port_arrivals $port_cells $means before]

# the latency chains of each clock: the tree builder's delaybuf_N_CLOCK cells above every clock gate, as taps
proc ::mds_chain_taps {clock} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp "^delaybuf_\[0-9\]+_${clock}\$" [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set root [::mds_branch_root [$out getNet]]
    if {[$root getBTerms] eq ""} continue
    set arrival [::mds_arrival [::mds_pin_of $out]]
    if {$arrival eq ""} continue
    lappend taps [list $inst $arrival]
  }
  return $taps
}
# the buffers below a clock gate, on the branch whose root net is the gate's output, that arrive before a time:
# taps for a gate below that gate, which keep its enable
proc ::mds_branch_taps {root before} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[::mds_branch_root [$out getNet]] ne $root} continue
    set arrival [::mds_arrival [::mds_pin_of $out]]
    if {$arrival eq "" || $arrival >= $before} continue
    lappend taps [list $inst $arrival]
  }
  return $taps
}
proc ::mds_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# the tap whose arrival is nearest the target, among those within reach of the new tree
proc ::mds_pick_tap {taps target x y} {
  set best ""
  set best_score 1e9
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [::mds_location $inst] tx ty
    # each 100 um of distance costs about 0.06 ns of wire and buffer on the feed
    set score [expr {abs($arrival - $target) + 0.0006 * (abs($tx - $x) + abs($ty - $y))}]
    if {$score < $best_score} {
      set best_score $score
      set best $tap
    }
  }
  return $best
}
# clusters of at most eight registers, by location: split the longer side at the median until each fits
proc ::mds_clusters {cells} {
  if {[llength $cells] <= 8} {
    return [list $cells]
  }
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [::mds_location [$block findInst $cell]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap cell $cells {list $cell [lindex [::mds_location [$block findInst $cell]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [::mds_clusters $first] [::mds_clusters $second]]
}
proc ::mds_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [::mds_location $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
# a new net's name differs from its driver's: the written Verilog may not use one name for a cell and a wire
# (eco-6's own checks stopped on eco_port_leaf_fabric_clk_1_4 in Verilator and Icarus)
proc ::mds_new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# the macros' clocks. The tree step sets each macro's clock 0.5 ns before the mean of its read registers on
# the placement's estimate, but on the extracted wires of route-4's base layout the histogram macros' clock
# pins arrive 1.1 to 1.2 ns before the bank registers that launch their write data (H5: 3.605 against
# 4.731 ns at the slow corner), and the write data into H5's A_DIN missed setup by 0.52 ns there (1.30 ns on
# eco-6) while the read data out of the macros kept 1.07 ns or more. Each macro whose inputs miss setup gets
# buffers ahead of the driver of its clock pin, by half the difference between its outputs' and inputs'
# worst setup slack, so that both sides keep the same margin; the fast corner's hold slack at its inputs
# bounds the delay (a buffer there takes about 0.55 of its slow-corner delay), so that 0.15 ns of it stays.
# An sg13g2_buf_1 driving the next one takes about 0.11 ns at the slow corner (the tree's delaybuf chains)
proc ::mds_pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}
# An input whose worst setup path has an edge slower than the repair's limit (flow/eco.tcl) does not count
# toward the macro's input slack, since the slew repair after the edits changes that path. On route-6's base
# layout such edges of up to 7.3 ns on nets routed round a macro row held H4 to H7's inputs at -2.1 to -4.4 ns,
# and each macro took the most buffers that the edit allows, for misses that the repair then mended
set ::mds_edit_slew_limit 1.0
proc ::mds_path_slow {pin} {
  foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    foreach point [get_property $end points] {
      set slew [get_property [get_property $point pin] slew_max]
      if {[string is double -strict $slew] && $slew > $::mds_edit_slew_limit} {
        return 1
      }
    }
  }
  return 0
}
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_iterm [$inst findITerm A_CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  set s_in ""
  set h_in ""
  set s_out ""
  set slow_inputs 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {[string match A_BIST_* $name] || $name in {A_CLK A_DLY} || [llength [get_nets -quiet -of_objects $pin]] == 0} continue
    if {$direction eq "input"} {
      foreach {kind var} {slack_max s_in slack_min h_in} {
        set value [::mds_pin_slack $pin $kind]
        if {$value ne "" && $kind eq "slack_max" && $value < 0 && [::mds_path_slow $pin]} {
          incr slow_inputs
          continue
        }
        if {$value ne "" && ([set $var] eq "" || $value < [set $var])} {
          set $var $value
        }
      }
    } elseif {$direction eq "output"} {
      set value [::mds_pin_slack $pin slack_max]
      if {$value ne "" && ($s_out eq "" || $value < $s_out)} {
        set s_out $value
      }
    }
  }
  if {$s_in eq "" && $slow_inputs > 0} {
    puts "eco edits: macro [$inst getName], every failing input has an edge over $::mds_edit_slew_limit ns: no buffers on its clock"
    continue
  }
  if {$s_in eq "" || $s_out eq "" || $h_in eq ""} {
    puts "eco edits: macro [$inst getName] has no timed inputs or outputs"
    continue
  }
  set delay [expr {min(($s_out - $s_in) / 2.0, ($h_in - 0.15) / 0.55, 1.2)}]
  set count [expr {$s_in < 0 && $delay > 0 ? int($delay / 0.11) : 0}]
  puts [format "eco edits: macro %s, setup slack %.3f ns at its inputs and %.3f ns at its outputs, hold slack %.3f ns at its inputs, %d failing inputs with an edge over %.1f ns left out: %d buffers on its clock" \
    [$inst getName] $s_in $s_out $h_in $slow_inputs $::mds_edit_slew_limit $count]
  if {$dry || $count == 0} continue
  # ahead of the buffer that drives the clock pin alone (antenna diodes aside), so that the pin's edge
  # stays as it is; at the pin itself where that buffer drives more
  set clock_net [$clock_iterm getNet]
  set driver [$clock_net getFirstOutput]
  set sinks 0
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr sinks
    }
  }
  set target $clock_iterm
  if {$driver ne "NULL" && $sinks == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set target [[$driver getInst] findITerm A]
    lassign [::mds_location [$target getInst]] x y
    set last sg13g2_buf_1
  } else {
    # at the macro's pin (on its edge; the detailed placement moves the cells off the macro), where the last
    # cell drives the pin as the tree's own macro buffers do (on the first run of this edit H2's pin was
    # left behind an sg13g2_buf_1 placed at the macro's centre, with an edge of 1.9 ns)
    lassign [$target getAvgXY] found px py
    set x [expr {$px / double($dbu)}]
    set y [expr {$py / double($dbu) - 6}]
    set last sg13g2_buf_8
  }
  # a chain of new cells and nets in the database (insert_buffer stopped the session here on its first
  # call, with the incremental route open)
  set upstream [$target getNet]
  for {set i 0} {$i < $count} {incr i} {
    incr macro_buffers
    set master [expr {$i == $count - 1 ? $last : "sg13g2_buf_1"}]
    set buffer [::mds_new_buffer $master eco_macro_delay_$macro_buffers $x [expr {$y + 4}]]
    set net [odb::dbNet_create $block eco_macro_delay_net_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    set upstream $net
  }
  $target disconnect
  $target connect $upstream
}
puts "eco edits: $macro_buffers buffers on the macros' clocks"

# the short trees: a feed buffer beside the tap, a root buffer among the leaves, a leaf buffer per cluster.
# Every cell is an sg13g2_buf_8 but the feed (sg13g2_buf_2), so that the tap's chain slows little
set trees {}
set late [dict create]
set gates [dict create]
foreach entry $entries {
  lassign $entry clock cell arrival
  set offset [expr {$arrival - [dict get $means $clock]}]
  set inst [$block findInst $cell]
  set root [::mds_branch_root [[$inst findITerm CLK] getNet]]
  if {[$root getBTerms] eq ""} {
    # below a clock gate: the gate moves as a whole, by the mean offset of its port registers
    dict lappend gates [$root getName] [list $clock $cell $offset]
  } elseif {$offset > $::mds_port_window} {
    dict lappend late $clock $cell
  }
}
set tree_count 0
foreach clock [dict keys $late] {
  set cells [dict get $late $clock]
  set taps [::mds_chain_taps $clock]
  if {[llength $taps] == 0} {
    puts "eco edits: $clock has no latency chain to feed a port tree from"
    continue
  }
  set clusters [::mds_clusters $cells]
  puts "eco edits: $clock, [llength $cells] late port registers in [llength $clusters] clusters, [llength $taps] taps"
  if {$dry} continue
  # at most eight leaves on a root; more roots share the feed
  set leaves {}
  set index 0
  set tree_index [expr {$tree_count + 1}]
  foreach cluster $clusters {
    set insts [lmap cell $cluster {$block findInst $cell}]
    lassign [::mds_centroid $insts] x y
    set leaf [::mds_new_buffer sg13g2_buf_8 eco_port_leaf_${clock}_${tree_index}_[incr index] $x $y]
    set leaf_net [odb::dbNet_create $block eco_port_leaf_net_${clock}_${tree_index}_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaves $leaf
  }
  set groups {}
  for {set i 0} {$i < [llength $leaves]} {incr i 8} {
    lappend groups [lrange $leaves $i [expr {$i + 7}]]
  }
  set roots {}
  set index 0
  foreach group $groups {
    lassign [::mds_centroid $group] x y
    set root [::mds_new_buffer sg13g2_buf_8 eco_port_root_${clock}_${tree_index}_[incr index] $x $y]
    set root_net [odb::dbNet_create $block eco_port_root_net_${clock}_${tree_index}_$index]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    foreach leaf $group {
      [$leaf findITerm A] connect $root_net
    }
    lappend roots $root
  }
  lassign [::mds_centroid $roots] x y
  # first guess of the new tree's delay: three buffers and the feed's wire
  set tap [::mds_pick_tap $taps [expr {[dict get $means $clock] - 0.45}] $x $y]
  lassign $tap tap_inst tap_arrival
  lassign [::mds_location $tap_inst] tx ty
  set index [incr tree_count]
  set feed [::mds_new_buffer sg13g2_buf_2 eco_port_feed_${clock}_$index $tx [expr {$ty + 4}]]
  set feed_net [odb::dbNet_create $block eco_port_feed_net_${clock}_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  foreach root $roots {
    [$root findITerm A] connect $feed_net
  }
  [$feed findITerm A] connect [[$tap_inst findITerm X] getNet]
  lappend trees [list $clock $feed $cells $taps]
  puts [format "eco edits: %s port tree fed from %s at %.3f ns, %d leaves, %d roots" $clock [$tap_inst getName] $tap_arrival \
    [llength $leaves] [llength $roots]]
}

# a clock gate whose port registers arrive late on average gets a feed of its own from an earlier tap, which
# moves its whole branch; one that is early keeps its place
foreach root_name [dict keys $gates] {
  set members [dict get $gates $root_name]
  set offsets [lmap member $members {lindex $member 2}]
  set shift [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set clock [lindex $members 0 0]
  set cells [lmap member $members {lindex $member 1}]
  set gate [[[$block findNet $root_name] getFirstOutput] getInst]
  if {$shift <= $::mds_port_window} continue
  # a gate below another gate takes its feed only from a buffer of that gate's own branch: on eco-12 the
  # synthesis gate u_sw/_80096_ below the datapath's root gate took a tap of the sample clock's chain, which
  # lies above the root gates, its registers lost the root gate's enable, and the sign-off's equivalence check
  # failed on 13 of them
  set clock_pin [$gate findITerm CLK]
  set gate_arrival [::mds_arrival [::mds_pin_of $clock_pin]]
  set feed_root [::mds_branch_root [$clock_pin getNet]]
  if {[$feed_root getBTerms] eq ""} {
    set taps [::mds_branch_taps $feed_root [expr {$gate_arrival - 0.1}]]
    puts [format "eco edits: clock gate %s below %s, its %d port registers %+.3f ns from the mean on average, %d earlier buffers in that branch" \
      [$gate getName] [$feed_root getName] [llength $cells] $shift [llength $taps]]
    if {[llength $taps] == 0} continue
  } else {
    set taps [::mds_chain_taps $clock]
  }
  lassign [::mds_location $gate] x y
  puts [format "eco edits: clock gate %s at %.3f ns, its %d port registers %+.3f ns from the mean on average" \
    [$gate getName] $gate_arrival [llength $cells] $shift]
  if {$dry} continue
  # first guess: the feed's buffer and wire take 0.25 ns
  lassign [::mds_pick_tap $taps [expr {$gate_arrival - $shift - 0.25}] $x $y] tap_inst tap_arrival
  lassign [::mds_location $tap_inst] tx ty
  set index [incr tree_count]
  set feed [::mds_new_buffer sg13g2_buf_4 eco_port_feed_${clock}_$index $tx [expr {$ty + 4}]]
  set feed_net [odb::dbNet_create $block eco_port_feed_net_${clock}_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  $clock_pin disconnect
  $clock_pin connect $feed_net
  [$feed findITerm A] connect [[$tap_inst findITerm X] getNet]
  lappend trees [list $clock $feed $cells $taps]
  puts [format "eco edits: clock gate %s fed from %s at %.3f ns" [$gate getName] [$tap_inst getName] $tap_arrival]
}

# the incremental route holds no route for a net that the edits created until it ends, and the estimate
# then leaves such a net without parasitics: on eco-6's edits the new sample-clock tree measured 0.35 ns
# from its tap this way, and 0.67 ns in a new session on the written database, which left the sample clock's
# port registers 0.54 ns after its mean. The route ends and starts again before each estimate
proc ::mds_estimate_new_nets {} {
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# the new trees' delay, measured with the global router's estimate of every net (which puts the clocks'
# arrivals 10 to 15% later than the extracted wires do), sets each feed's tap again: the tap's extracted
# arrival plus that delay meets the clock's mean
if {!$dry && [llength $trees] > 0} {
  source flow/domains.tcl
  detailed_placement
  for {set round 1} {$round <= 2} {incr round} {
    ::mds_estimate_new_nets
    set changed 0
    foreach tree $trees {
      lassign $tree clock feed cells taps
      set feed_input [::mds_pin_of [$feed findITerm A]]
      set start [::mds_arrival $feed_input]
      set sum 0.0
      foreach cell $cells {
        set sum [expr {$sum + [::mds_arrival [::mds_pin_of [[$block findInst $cell] findITerm CLK]]]}]
      }
      set delay [expr {$sum / [llength $cells] - $start}]
      set target [expr {[dict get $means $clock] - $delay}]
      lassign [::mds_location $feed] x y
      lassign [::mds_pick_tap $taps $target $x $y] tap_inst tap_arrival
      puts [format "eco edits: %s, round %d: %.3f ns from the tap to the port registers, tap %s at %.3f ns for a target of %.3f ns" \
        [$feed getName] $round $delay [$tap_inst getName] $tap_arrival $target]
      set net [[$tap_inst findITerm X] getNet]
      if {$net ne [[$feed findITerm A] getNet]} {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        lassign [::mds_location $tap_inst] tx ty
        $feed setLocation [mds_dbu $tx] [mds_dbu [expr {$ty + 4}]]
        incr changed
      }
    }
    if {$changed == 0} break
    source flow/domains.tcl
    detailed_placement
  }
}

# Early port registers, measured once the trees stand: a chain of sg13g2_buf_1 (about 0.11 ns each at the slow
# corner, with the sharp edge that the clock pins' slew limit needs) ahead of the clock pin. A gate feed moves
# its whole branch by the mean offset of its port registers, and on route-7 the sign-off found the earliest of
# them 0.72 ns before the sample clock's mean (u_sw/u_mbist.address[6], 3 of 47 registers over 0.5 ns). The
# global router's estimate puts the clocks 10 to 15% later than the extracted wires, so each offset is scaled
# by the ratio of the clock's extracted mean to its estimated one
if {!$dry} {
  ::mds_estimate_new_nets
  set estimated_means [::mds_clock_means]
  set delayed 0
  foreach entry [::mds_port_arrivals $port_cells $estimated_means "port trees, global route estimate"] {
    lassign $entry clock cell arrival
    set offset [expr {($arrival - [dict get $estimated_means $clock]) * [dict get $means $clock] / [dict get $estimated_means $clock]}]
    if {$offset >= -$::mds_port_window} continue
    set count [expr {min(6, int(round(-$offset / 0.11)))}]
    set iterm [[$block findInst $cell] findITerm CLK]
    lassign [::mds_location [$iterm getInst]] x y
    set upstream [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [::mds_new_buffer sg13g2_buf_1 eco_port_delay_[incr delayed] $x [expr {$y + 4}]]
      set net [odb::dbNet_create $block eco_port_delay_net_$delayed]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $net
      set upstream $net
    }
    $iterm disconnect
    $iterm connect $upstream
    puts [format "eco edits: %s at %+.3f ns on the extracted scale, behind %d buffers" $cell $offset $count]
  }
  if {$delayed > 0} {
    source flow/domains.tcl
    detailed_placement
    ::mds_estimate_new_nets
    ::mds_port_arrivals $port_cells [::mds_clock_means] "port delays, global route estimate"
  }
  puts "eco edits: [llength $trees] port trees and gate feeds, $delayed delay buffers on early port registers"
}

# cells that the port trees and the scan ends left without a load
if {!$dry} {
  puts "eco edits: [::mds_remove_loadless] cells without a load removed"
}

# clock pins with a slow edge: the sign-off allows 150 ps at the typical corner; a slow-corner edge over
# 0.2 ns gets its driving tree buffer one size up
set resized 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew <= 0.2} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set bigger [expr {[dict exists $sizes $master] ? [dict get $sizes $master] : ""}]
  puts [format "eco edits: clock pin %s at %.3f ns, driver %s %s to %s" [get_full_name $pin] $slew [get_full_name $cell] $master \
    [expr {$bigger eq "" ? "none" : $bigger}]]
  if {$dry || $bigger eq ""} continue
  replace_cell $cell $bigger
  incr resized
}
puts "eco edits: $resized clock drivers resized"
