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
# four-state simulation reports (route-7: scan_sw_out[4] behind u_sw/u_hist.snapshot[1][101]). The nearest
# flop up the chain that has a reset moves to the end: the flop after it takes its scan input, it takes the
# old end's output, and its own output goes to the clamp or port buffer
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
      if {[::mds_has_reset $last]} continue

      # up the chain to the first flop with a reset, keeping the scan input that leads to each flop
      set after_pin [$last findITerm SCD]
      set flop [::mds_source_cell [$after_pin getNet]]
      while {$flop ne "NULL" && [$flop findITerm SCD] ne "NULL" && ![::mds_has_reset $flop]} {
        set after_pin [$flop findITerm SCD]
        set flop [::mds_source_cell [$after_pin getNet]]
      }
      if {$flop eq "NULL" || [$flop findITerm SCD] eq "NULL" || [string match *first_stage* [$flop getName]]} {
        error "scan: chain scan_${domain}_out\[$chain\] has no flop with a reset to end on"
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
      puts "scan: scan_${domain}_out\[$chain\] ended on [$last getName], which has no reset; [$flop getName] moved to the end"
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
