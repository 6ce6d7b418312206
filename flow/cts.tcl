set block [ord::get_db_block]

# the timer's pin of a database pin
proc ::mds_pin_of {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# pins in clusters of up to eight by location, halving along the longer extent
proc ::mds_clusters {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] >
                   [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted {}
  foreach iterm $iterms {
    lappend sorted [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted [lsort -integer -index $index $sorted]
  set half [expr {[llength $sorted] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 0]
  }
  foreach entry [lrange $sorted $half end] {
    lappend high [lindex $entry 0]
  }
  return [concat [::mds_clusters $low] [::mds_clusters $high]]
}

# pins in clusters of up to eight whose extent is at most limit um on either axis, halving along the longer
# extent
proc ::mds_near_clusters {iterms limit} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= 8 && $dx <= $limit && $dy <= $limit)} {
    return [list $iterms]
  }
  set index [expr {$dx > $dy ? 1 : 2}]
  set sorted {}
  foreach iterm $iterms {
    lappend sorted [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted [lsort -integer -index $index $sorted]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [::mds_near_clusters $low $limit] [::mds_near_clusters $high $limit]]
}

# the extent of a net's pins in um, the larger of width and height
proc ::mds_extent {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {max([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs],
                    [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# the tree builder balances latencies with chains of its one buffer, sg13g2_buf_8, and on route-2 its 328 delay
# buffers took 2.43 of the 5.42 mW that the block drew armed but idle (the rest of the tree 1.57 mW), since
# most of them sit on free-running branches or ahead of the clock gates. A buffer inside a chain drives only
# the next one, so it becomes an sg13g2_buf_1, whose internal energy is a sixth of sg13g2_buf_8's at a similar
# delay with that light load. The last buffer of a chain drives the next cell of the tree, a single input of
# about 10 fF on route-2's layout, and on route-3 the 62 chain ends of sg13g2_buf_8 drew about 15 uW each
# armed but idle, with the idle share 0.32 points over its limit: a chain end with one load becomes an
# sg13g2_buf_4, and one with more loads keeps its drive
set downsized 0
set ends 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
  # through the timer's netlist edit, so that the estimated parasitics stay in step
  if {[string match *delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
    replace_cell [get_cells -of_objects [::mds_pin_of [$inst findITerm X]]] sg13g2_buf_1
    incr downsized
  } else {
    replace_cell [get_cells -of_objects [::mds_pin_of [$inst findITerm X]]] sg13g2_buf_4
    incr ends
  }
}
estimate_parasitics -placement
puts "cts: $downsized delay buffers inside the builder's chains made sg13g2_buf_1, $ends chain ends with one load sg13g2_buf_4"

# the tree builder delays each macro branch to the mean of its registers, and the latency balancer delays it
# further behind the gates of synthesis: the histogram macros were clocked 0.8 ns after the snapshot
# registers that feed their A_DIN pins, whose hold time is 0.83 ns at the slow corner, and hold repair then put
# 2.6 ns of delay cells into the increment's adder (setup -4.5 ns at H0's A_DIN, cts-6). The macros' clock pins
# therefore hang on a short tree of their own from the root of their branch (the gate's output above the
# tree's buffers): one sg13g2_buf_8 beside each macro, driven from a buffer for up to eight macros. The read
# path, the longest in the block, gains the same time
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
set roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend roots [[::mds_branch_root [$iterm getNet]] getName] $iterm
  }
}
set macro_buffers 0
foreach {root_name iterms} $roots {
  set root [$block findNet $root_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $root
  }
}
# the database was changed beside the resizer, whose parasitics must be estimated again (EST-0104)
estimate_parasitics -placement
foreach {root_name iterms} $roots {
  set by_macro [dict create]
  foreach iterm $iterms {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set pending {}
  foreach {macro pins} $by_macro {
    lassign [[lindex $pins 0] getAvgXY] found x y
    incr macro_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $pins {get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"}] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name macro_clock_buffer_$macro_buffers -net_name macro_clock_$macro_buffers
    set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    $buffer rename macro_clock_buffer_$macro_buffers
    lappend pending [$buffer findITerm A]
  }
  while {[llength $pending] > 1} {
    set groups [::mds_clusters $pending]
    set pending {}
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      incr macro_buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"}] \
        -location [list [expr {$x / [llength $group] / double([$block getDbUnitsPerMicron])}] [expr {$y / [llength $group] / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name macro_clock_buffer_$macro_buffers -net_name macro_clock_$macro_buffers
      set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
      $buffer rename macro_clock_buffer_$macro_buffers
      lappend pending [$buffer findITerm A]
    }
    if {[llength $groups] == 1} break
  }
}
# tree buffers that drive nothing any more
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
    set changed 1
  }
}
estimate_parasitics -placement
puts "cts: macro clock pins on [dict size $roots] branch roots, $macro_buffers buffers of their own, $removed tree buffers left without loads removed"


# the tree builder leaves some registers on a gate's own output or on an inner net of the tree, beside the
# buffers that it drives, where the slew limit is missed (356 ps at the typical corner); each cluster of up
# to eight such registers gets a buffer of its own

# a cell of the clock network that feeds more of the tree (not a dummy load)
proc ::mds_tree_load {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set gate_buffers 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    set output GCLK
  } elseif {[string match clkbuf_* [$inst getName]]} {
    set output X
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set tree_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[::mds_tree_load [$iterm getInst]]} {
      lappend tree_pins $iterm
    } elseif {![regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set tree_loads [llength $tree_pins]

  # registers on a gate's own output, or beside the buffers of an inner net of the tree, or on a net of
  # registers alone that spreads over more than 150 um, which the builder leaves on upper levels of the tree
  # (route-2: five registers of the region buffer over 503 by
  # 510 um on one net, 516 ps at the typical corner, and 193 clock pins over 150 ps)
  if {[llength $sinks] == 0 && $tree_loads <= 8} continue
  if {$output eq "X" && $tree_loads == 0 && [::mds_extent [concat $sinks [list [$inst findITerm $output]]]] <= 200} continue
  if {$output eq "GCLK" && [llength $sinks] + $tree_loads < 2} continue
  incr gates
  # each cluster of up to eight registers gets a buffer; where the cluster buffers and the tree's own loads
  # would give the net more than eight loads (route-1: three nets at 16), they are grouped again behind
  # buffers of their own until the net drives eight loads at most
  set pending $tree_pins
  set level [expr {[llength $sinks] > 0 ? [::mds_near_clusters $sinks 80] : {}}]
  while {1} {
    foreach cluster $level {
      set pins {}
      set x 0
      set y 0
      foreach iterm $cluster {
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $cluster] / double([$block getDbUnitsPerMicron])}]
      set y [expr {$y / [llength $cluster] / double([$block getDbUnitsPerMicron])}]
      incr gate_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name gate_clock_buffer_$gate_buffers -net_name gate_clock_$gate_buffers
      # the new buffer, found from a load, since the resizer makes a taken name unique
      set buffer [[[[lindex $cluster 0] getNet] getFirstOutput] getInst]
      lappend pending [$buffer findITerm A]
    }
    if {[llength $pending] <= 8} break
    set level [::mds_clusters $pending]
    set pending {}
  }
}
puts "cts: $gate_buffers buffers for registers on $gates gate outputs and inner tree nets"

# test_mode is held constant in the flow's constraints, so slew and fanout repair leave its net alone (route-1:
# 12.7 ns at the test-enable pins of the clock gates of synthesis); its loads get a tree of sg13g2_buf_4,
# clusters of up to eight pins by location, built for the switched and the always-on loads apart so that each
# buffer joins the domain of its loads
proc ::mds_pin_of {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}
proc ::mds_buffer_groups {block pins prefix} {
  set pending $pins
  while {[llength $pending] > 8} {
    set groups [::mds_clusters $pending]
    set pending {}
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $group] / double([$block getDbUnitsPerMicron])}]
      set y [expr {$y / [llength $group] / double([$block getDbUnitsPerMicron])}]
      incr ::mds_static_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $group {::mds_pin_of $iterm}] \
        -location [list $x $y] -buffer_name ${prefix}_$::mds_static_buffers -net_name ${prefix}_net_$::mds_static_buffers
      # the resizer names the buffer after a load's hierarchy, which would fix its domain by name; without
      # the prefix it joins the domain of the loads that it drives
      set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
      $buffer rename ${prefix}_$::mds_static_buffers
      lappend pending [$buffer findITerm A]
    }
  }
  return $pending
}
set ::mds_static_buffers 0
set net [[$block findBTerm test_mode] getNet]
# past the port buffer, if there is one
while {[llength [$net getITerms]] == 1} {
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
  set net [[$inst findITerm X] getNet]
}
set domain_pins [dict create sw {} aon {}]
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  dict lappend domain_pins [expr {[[$iterm getInst] getGroup] ne "NULL" ? "sw" : "aon"}] $iterm
}
set loads [llength [dict get $domain_pins sw]]
incr loads [llength [dict get $domain_pins aon]]
set roots {}
foreach domain {sw aon} {
  lappend roots {*}[::mds_buffer_groups $block [dict get $domain_pins $domain] test_mode_buffer]
}
::mds_buffer_groups $block $roots test_mode_buffer
puts "cts: test_mode net [$net getName] with $loads loads, $::mds_static_buffers buffers"

# port budgets follow the built tree: the SDC is read again with the tree in place, then setup and hold
# are repaired at both corners; the timing exceptions on the scan flops follow (constraints/mds_exceptions.sdc)
set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
read_sdc constraints/mds_exceptions.sdc
estimate_parasitics -placement

# port registers are held within 0.12 ns of their clock's mean arrival at this stage: sign-off allows 0.5 ns
# with macros, but compares early-derated arrivals with the late-derated mean (0.26 ns of a 2.6 ns tree),
# and routing moved a register 0.15 ns further from the mean than placement estimated: an early one gets a buffer ahead of its clock pin, a late one moves to the
# net above its leaf buffer
# registers behind the data ports of the read channel, the bus and the scan chains (route-1: the chains' port
# registers spread over 1.54 ns in shift mode, against 1.5 ns), found through the netlist; the resets
# reach every register through the test-mode bypass, which is off in the functional modes
proc ::mds_is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}
set port_cells [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(rc_|ahb_|irq|scan_(sw|aon)_(in|out))} $name] || [$term getNet] eq "NULL"} continue
  set queue [list [$term getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[$term getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[::mds_is_register $inst]} {
          dict set port_cells [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[::mds_is_register $inst]} {
        dict set port_cells [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
}
foreach cell [dict keys $port_cells] {
  dict set port_cells $cell [get_pins -of_objects [get_cells $cell] -filter "name == CLK"]
}
set balance_buffers 0
set balance_moves 0
for {set round 0} {$round < 6} {incr round} {
  set arrivals [dict create]
  foreach {cell clock_pin} $port_cells {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} continue
    dict lappend arrivals [get_full_name $clocks] [list $cell $clock_pin $arrival]
  }
  set changed 0
  set moves {}
  set pending_loads [dict create]
  foreach {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 2]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set values [lmap entry $entries {lindex $entry 2}]
    puts [format "cts: round %d, %s port registers %d, arrival mean %.3f min %.3f max %.3f ns" $round $clock \
      [llength $entries] $mean [::tcl::mathfunc::min {*}$values] [::tcl::mathfunc::max {*}$values]]
    foreach entry $entries {
      lassign $entry cell clock_pin arrival
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm CLK]
      if {$arrival < $mean - 0.12} {
        set deficit [expr {$mean - $arrival}]
        set buffer [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : ($deficit > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1")}]
        lassign [$iterm getAvgXY] found x y
        incr balance_buffers
        insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
          -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name port_clock_buffer_$balance_buffers -net_name port_clock_$balance_buffers
        puts [format "cts: %s at %.3f ns, %.3f before the mean, behind %s" $cell $arrival $deficit $buffer]
        set changed 1
      } elseif {$arrival > $mean + 0.12} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL"} continue
        # eight loads at most on the upper net, with the moves of this round counted
        set key [$upper getName]
        set added [expr {[dict exists $pending_loads $key] ? [dict get $pending_loads $key] : 0}]
        if {[llength [$upper getITerms]] + $added > 8} continue
        dict set pending_loads $key [expr {$added + 1}]
        # the move waits for the end of the round: a buffer inserted after a reconnect and before the next
        # estimate stopped the stage (EST-0104, route-3's first trees)
        lappend moves [list $clock_pin [get_nets -of_objects [::mds_pin_of [[$driver getInst] findITerm A]]]]
        incr balance_moves
        puts [format "cts: %s at %.3f ns, %.3f after the mean, moved above its leaf buffer" $cell $arrival [expr {$arrival - $mean}]]
        set changed 1
      }
    }
  }
  foreach move $moves {
    lassign $move clock_pin upper_net
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
    connect_pin $upper_net $clock_pin
  }
  if {!$changed} break
  estimate_parasitics -placement
}
puts "cts: $balance_buffers port registers delayed, $balance_moves moved up"

# the histogram macros' clock follows the registers that take their read data. On their own short tree from
# the branch root (above) the macros were clocked 1.5 ns before the bank registers on route-2's routed
# layout, and the write data, computed from those registers through the increment's adder in one cycle,
# missed setup by 1.43 ns at H0's A_DIN, while the read path into the same registers kept 1.58 ns. Each
# histogram macro's clock is delayed by a chain of sg13g2_buf_2 ahead of its own clock buffer until it
# arrives 0.5 ns before the mean arrival of the registers that its A_DOUT pins reach directly or through one
# cell. The 0.5 ns is left for the hold of the short paths into A_DIN: at 0.2 ns, hold repair put 593 more
# delay cells into the pin channel of H0 to H3, whose global route then overflowed in 2,273 cells against 5
# (route-3's first tree, cts-8). Most of those cells sat on the snapshot's paths, which the constraints now
# exempt from hold (constraints/mds_ports.sdc), but at 0.5 ns the macros and the bank registers already
# arrive together at the fast corner (2.08 and 2.06 ns on cts-9, since the chain of sg13g2_buf_2 is slower
# there in proportion), and the bank registers' own paths into A_DIN kept 0.10 ns of hold without delay cells
proc ::mds_clock_arrival {inst pin} {
  set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    utl::error FLW 930 "no clock arrival at [$inst getName]/$pin"
  }
  return $arrival
}
set macro_targets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_hist.u_h*.u_macro [$inst getName]]} continue
  set registers [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[::mds_is_register $cell]} {
          dict set registers $cell 1
        } elseif {![[$cell getMaster] isBlock]} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[dict size $registers] == 0} {
    utl::error FLW 931 "no register takes the read data of [$inst getName]"
  }
  set sum 0.0
  foreach cell [dict keys $registers] {
    set sum [expr {$sum + [::mds_clock_arrival $cell CLK]}]
  }
  dict set macro_targets $inst [expr {$sum / [dict size $registers] - 0.5}]
  puts [format "cts: %s, %d registers take its read data, their mean clock arrival %.3f ns" [$inst getName] \
    [dict size $registers] [expr {$sum / [dict size $registers]}]]
}
set macro_delays 0
for {set round 0} {$round < 24} {incr round} {
  set changed 0
  foreach {inst target} $macro_targets {
    set arrival [::mds_clock_arrival $inst A_CLK]
    if {$round == 0 || $arrival >= $target - 0.06} {
      puts [format "cts: round %d, %s clocked at %.3f ns, target %.3f ns" $round [$inst getName] $arrival $target]
    }
    if {$arrival >= $target - 0.06} continue
    set leaf [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match macro_clock_buffer_* [[$leaf getInst] getName]]} {
      utl::error FLW 932 "[$inst getName]/A_CLK is not driven by its own clock buffer"
    }
    set input [[$leaf getInst] findITerm A]
    lassign [$input getAvgXY] found x y
    incr macro_delays
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [::mds_pin_of $input] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name macro_delay_buffer_$macro_delays -net_name macro_delay_$macro_delays
    [[[$input getNet] getFirstOutput] getInst] rename macro_delay_buffer_$macro_delays
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
puts "cts: $macro_delays delay buffers ahead of the histogram macros' clock buffers"
repair_timing_helper
detailed_placement
check_placement -verbose
