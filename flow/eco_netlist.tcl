# connectivity edits of the ECO's edits session (flow/eco_edits.tcl), by odb alone

# the first driver behind a net that is not a buffer or a hold delay cell
proc ::mds_source_cell {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
}

proc ::mds_has_reset {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Chain ends. A flop without reset at the end of a chain leaves its scan output unknown after reset, which the
# four-state simulation reports (route-7: scan_sw_out[4] behind u_sw/u_hist.snapshot[1][101]). The end flop is
# also a port register, which the sign-off holds within 0.5 ns of its clock's mean latency, and a flop below a
# clock gate that sits below another gate can't be brought earlier without losing the upper gate's enable
# (eco-12: the new end u_sw/u_hist.count[159] below u_sw/_80096_, 0.414 ns late). So a chain ends on a flop with
# a reset, not on a synchronizer's first stage, whose clock comes from a port's tree or from a clock gate on
# one. Where the end is not such a flop, the such flop of the chain that adds the least wire to the old end's
# way to its clamp or port buffer (the nearest up the chain among equals) moves to the end: the flop after it
# takes its scan input, it takes the old end's output, and its output goes to that clamp or buffer. With none
# in the chain, an end with a reset stays, and otherwise the nearest flop with a reset up the chain serves
proc ::mds_gate_depth {inst} {
  set depth 0
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set root [::mds_branch_root [$iterm getNet]]
    if {[$root getBTerms] ne ""} {
      return $depth
    }
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} {
      return 99
    }
    incr depth
    set iterm [[$driver getInst] findITerm CLK]
  }
  return 99
}
proc ::mds_cell_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc ::mds_good_end {inst} {
  return [expr {[::mds_has_reset $inst] && ![string match *first_stage* [$inst getName]] && [::mds_gate_depth $inst] <= 1}]
}
proc ::mds_scan_ends {} {
  set block [ord::get_db_block]
  set moved 0
  foreach domain {sw aon} {
    for {set chain 0} {[set port [$block findBTerm "scan_${domain}_out\[$chain\]"]] ne "NULL"} {incr chain} {
      set out [::mds_source_cell [$port getNet]]
      if {$out ne "NULL" && [mds_is_clamp $out]} {
        set out_pin [$out findITerm B_N]
        set last [::mds_source_cell [$out_pin getNet]]
      } else {
        set out_pin [[[$port getNet] getFirstOutput] getInst]
        set out_pin [expr {$out_pin eq "NULL" ? "NULL" : [$out_pin findITerm A]}]
        set last $out
      }
      if {$last eq "NULL" || $out_pin eq "NULL" || [$last findITerm SCD] eq "NULL"} {
        error "scan: scan_${domain}_out\[$chain\] is not driven by a scan flop"
      }
      if {[::mds_good_end $last]} continue

      # up the whole chain, keeping the scan input that leads to each flop: the good end that adds the least
      # wire to the old end's way to the clamp or port buffer moves, and the first flop with a reset up the
      # chain is the fallback
      lassign [::mds_cell_center $last] lx ly
      lassign [::mds_cell_center [$out_pin getInst]] cx cy
      set after_pin [$last findITerm SCD]
      set flop [::mds_source_cell [$after_pin getNet]]
      set fallback {}
      set best {}
      set best_distance 1e9
      while {$flop ne "NULL" && [$flop findITerm SCD] ne "NULL"} {
        if {[::mds_good_end $flop]} {
          lassign [::mds_cell_center $flop] fx fy
          set distance [expr {abs($fx - $lx) + abs($fy - $ly) + abs($fx - $cx) + abs($fy - $cy) - abs($lx - $cx) - abs($ly - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $flop $after_pin]
          }
        } elseif {$fallback eq "" && [::mds_has_reset $flop] && ![string match *first_stage* [$flop getName]]} {
          set fallback [list $flop $after_pin]
        }
        set after_pin [$flop findITerm SCD]
        set flop [::mds_source_cell [$after_pin getNet]]
      }
      if {$best ne ""} {
        lassign $best flop after_pin
      } else {
        if {[::mds_has_reset $last] && ![string match *first_stage* [$last getName]]} {
          puts "scan: scan_${domain}_out\[$chain\] keeps [$last getName], below [::mds_gate_depth $last] gates, with no better end in the chain"
          continue
        }
        if {$fallback eq ""} {
          error "scan: chain scan_${domain}_out\[$chain\] has no flop with a reset to end on"
        }
        lassign $fallback flop after_pin
        set best_distance -1
        puts "scan: scan_${domain}_out\[$chain\] has no flop with a reset on an ungated or root-gated clock; [$flop getName] below [::mds_gate_depth $flop] gates serves"
      }
      set flop_in [$flop findITerm SCD]
      set chain_in [$flop_in getNet]
      set end_net [$out_pin getNet]
      $after_pin disconnect
      $after_pin connect $chain_in
      $flop_in disconnect
      $flop_in connect $end_net
      $out_pin disconnect
      $out_pin connect [[$flop findITerm Q] getNet]
      puts "scan: scan_${domain}_out\[$chain\] ended on [$last getName] (reset [::mds_has_reset $last], below [::mds_gate_depth $last] gates); [$flop getName] (below [::mds_gate_depth $flop], [format %.0f $best_distance] um more wire) moved to the end"
      incr moved
    }
  }
  return $moved
}

# Cells without loads. A port tree can take the last register of a tree buffer or clock gate buffer, and a
# cell that drives nothing is then put in the switched group (flow/domains.tcl), wherever it stands (route-7:
# clkbuf_4_5_0_fabric_clk_regs and four gate_clock_buffer cells at x = 2,000 um, on VDD_SW). Buffers and delay
# cells whose output net reaches no pin or port are removed (the tree builder's dummy loads, whose output is
# open, stay), repeatedly, since the buffer ahead of a removed one
# can lose its last load too
proc ::mds_remove_loadless {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set net [[$inst findITerm X] getNet]
      puts "eco edits: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
