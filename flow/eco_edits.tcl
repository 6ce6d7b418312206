# Edits of the ECO stage (flow/eco.tcl sources this file after its repairs, with the routed layout's
# parasitics loaded): port registers far from their clock's mean arrival are brought back.
#
# The sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival (with macros).
# The tree stage balances them to 0.12 ns with placement-estimated wires, but on route-4 two sample-clock
# registers (u_sw/u_ctrl.word_valid and wedge_strobe) came out of a move above their leaf buffer later than
# before (5.63 ns against a mean of 5.01 ns), where the upper buffer stands far from them and its net was
# then full. Here a register more than 0.35 ns after the mean moves to the net of a tree buffer within
# 200 um that hangs on the same clock gate (or none), drives fewer than eight loads and arrives nearest to
# the mean, the trunk's first levels left out, behind a delay cell where that net would leave it over 0.25 ns
# early; a register more than 0.35 ns before the mean gets a delay cell ahead of its clock pin. With
# MDS_ECO_DRY set, the file only reports.
set dry [info exists ::env(MDS_ECO_DRY)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# registers behind the data ports of the read channel, the bus and the scan chains, as in flow/cts.tcl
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

# arrivals and means per clock
set arrivals [dict create]
foreach cell [dict keys $port_cells] {
  set clock_pin [get_pins -of_objects [get_cells $cell] -filter "name == CLK"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} continue
  dict lappend arrivals [get_full_name $clocks] [list $cell $clock_pin $arrival]
}
set means [dict create]
foreach {clock entries} $arrivals {
  set values [lmap entry $entries {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts [format "eco edits: %s port registers %d, arrival mean %.3f min %.3f max %.3f ns" $clock [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# the tree buffers' nets that may take a register
set tree_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|gate_clock_buffer_)} [$inst getName]] || [regexp {^clkbuf_(regs_|0_)} [$inst getName]]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm X]
  if {[$out getNet] eq "NULL"} continue
  lappend tree_nets [list [$out getNet] [[::mds_branch_root [$out getNet]] getName] $out]
}

set moved 0
set delayed 0
set moves {}
foreach {clock entries} $arrivals {
  set mean [dict get $means $clock]
  foreach entry $entries {
    lassign $entry cell clock_pin arrival
    set inst [$block findInst $cell]
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    if {$arrival > $mean + 0.35} {
      set own [$iterm getNet]
      set root [[::mds_branch_root $own] getName]
      set best ""
      set best_score 1e9
      foreach candidate $tree_nets {
        lassign $candidate net net_root out
        if {$net_root ne $root || $net eq $own || [llength [$net getITerms]] - 1 >= 8} continue
        lassign [$out getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) > 200 * $dbu} continue
        set driver_arrival [get_property [::mds_pin_of $out] arrival_max_rise]
        if {![string is double -strict $driver_arrival]} continue
        set score [expr {abs($driver_arrival + 0.05 - $mean)}]
        if {$score < $best_score} {
          set best_score $score
          set best [list $net $out $driver_arrival]
        }
      }
      if {$best eq ""} {
        puts [format "eco edits: %s at %.3f ns, %.3f after the mean, no tree net within 200 um" $cell $arrival [expr {$arrival - $mean}]]
        continue
      }
      lassign $best net out driver_arrival
      # a register that the nearest net would leave more than 0.25 ns early gets a delay cell ahead of its
      # clock pin as well, whose input then moves to that net
      set deficit [expr {$mean - $driver_arrival - 0.05}]
      set buffer ""
      if {$deficit > 0.25} {
        set buffer [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : ($deficit > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1")}]
      }
      puts [format "eco edits: %s at %.3f ns, %.3f after the mean, to %s (driver at %.3f ns)%s" $cell $arrival \
        [expr {$arrival - $mean}] [$net getName] $driver_arrival [expr {$buffer eq "" ? "" : " behind $buffer"}]]
      if {$buffer ne "" && !$dry} {
        incr delayed
        insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_port_clock_buffer_$delayed -net_name eco_port_clock_$delayed
        set buffer_inst [[[$iterm getNet] getFirstOutput] getInst]
        lappend moves [list [::mds_pin_of [$buffer_inst findITerm A]] $out]
      } else {
        lappend moves [list $clock_pin $out]
      }
    } elseif {$arrival < $mean - 0.35} {
      set deficit [expr {$mean - $arrival}]
      set buffer [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      puts [format "eco edits: %s at %.3f ns, %.3f before the mean, behind %s" $cell $arrival $deficit $buffer]
      if {!$dry} {
        incr delayed
        insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_port_clock_buffer_$delayed -net_name eco_port_clock_$delayed
      }
    }
  }
}
# the moves come after every inserted delay cell: a buffer inserted after a reconnect stopped the tree stage
# with EST-0104
foreach move $moves {
  lassign $move clock_pin out
  if {$dry} continue
  disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
  connect_pin [get_nets -of_objects [::mds_pin_of $out]] $clock_pin
  incr moved
}
puts "eco edits: $moved port registers moved to another tree net, $delayed delayed"
