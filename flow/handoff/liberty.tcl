read_db $::env(MDS_DB)
source flow/handoff/corner.tcl
set block [ord::get_db_block]
set work $::env(MDS_HANDOFF)/work
file mkdir $work

# the hand-off constraints of mode func at this corner, without the driving cells: the model would count a
# port's driver into every arc, and the SoC times its own
set channel [open $::env(MDS_SDC)]
set constraints [split [read $channel] \n]
close $channel
set sdc $work/model_$corner.sdc
set channel [open $sdc w]
foreach line $constraints {
  if {![string match set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc
read_spef $::env(MDS_SPEF)

file mkdir $::env(MDS_HANDOFF)/lib
set raw $work/mds_$corner.lib
write_timing_model -library_name mds_$corner -cell_name mds $raw

# supply of each signal port: the cells that an input drives, the cell that drives an output
set supply_terminals {}
set related [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_terminals [$bterm getName]
    continue
  }
  set supplies {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      foreach supply_pin [[$iterm getInst] getITerms] {
        if {[$supply_pin getSigType] eq "POWER" && [$supply_pin getNet] ne "NULL"} {
          lappend supplies [[$supply_pin getNet] getName]
        }
      }
    }
  }
  set supplies [lsort -unique $supplies]

  # an input that no cell reads takes the supply of the region at its pin
  if {[llength $supplies] == 0 && [$bterm getIoType] eq "INPUT"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set supplies VDD
    foreach boundary [[$block findRegion sw_region] getBoundaries] {
      if {[$box xMin] < [$boundary xMax]} {
        set supplies VDD_SW
      }
    }
    puts "liberty: [$bterm getName] drives no cell and is related to $supplies"
  }
  if {[llength $supplies] != 1} {
    error "[$bterm getName] meets cells on [llength $supplies] supplies: $supplies"
  }
  dict set related [$bterm getName] [lindex $supplies 0]
}

# the budgets of the constraints, read back from the numbers: the mean arrival of each clock is in the header
set means [dict create]
set budgets [dict create]
foreach line $constraints {
  if {[regexp {^#   (\S+) (\S+) ns$} $line -> clock mean]} {
    dict set means $clock $mean
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{([^\[\}]+)} $line -> direction value clock port]} {
    set mean [dict get $means $clock]
    set budget [format %.2f [expr {$direction eq "input" ? $value - $mean : $value + $mean}]]
    dict set budgets "$direction $port $clock $budget" 1
  }
}
set budget_lines {}
foreach entry [lsort [dict keys $budgets]] {
  lassign $entry direction port clock budget
  lappend budget_lines "$direction $port: $budget ns from $clock"
}
set clock_lines {}
foreach clock [get_clocks *] {
  lappend clock_lines [format "%s at %s, %.3f ns, propagated" [get_name $clock] [get_name [lindex [$clock sources] 0]] [sta::time_sta_ui [$clock period]]]
}

# the model's text with supply pins: the supply terminals leave the pin list, pg_pin groups and the related
# supplies of every signal pin come in, and the cell's area gets the semicolon that the writer leaves out
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set out [open $::env(MDS_HANDOFF)/lib/mds_$corner.lib w]
set skip_depth -1
set depth 0
foreach line $lines {
  set opening [regexp -all {\{} $line]
  set closing [regexp -all {\}} $line]
  if {$skip_depth >= 0} {
    incr depth [expr {$opening - $closing}]
    if {$depth <= $skip_depth} {
      set skip_depth -1
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin] && $pin in $supply_terminals} {
    set skip_depth $depth
    incr depth [expr {$opening - $closing}]
    continue
  }
  incr depth [expr {$opening - $closing}]

  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"timing model of mds, mode func, $corner corner, from flow/handoff/liberty.tcl\";"
  }
  if {[regexp {^(\s*area : \S+)\s*$} $line -> area]} {
    set line "$area;"
  }
  puts $out $line

  if {[regexp {^library \(} $line]} {
    puts $out "  /* write_timing_model on [file tail $::env(MDS_DB)] with [file tail $::env(MDS_SPEF)] and $cell_view,"
    puts $out "     constraints [file tail $::env(MDS_SDC)] without port drivers; OCV derates are left to the user"
    foreach clock_line $clock_lines {
      puts $out "     clock $clock_line"
    }
    foreach budget_line $budget_lines {
      puts $out "     budget $budget_line"
    }
    puts $out "  */"
  }
  if {[regexp {^\s*nom_voltage} $line]} {
    puts $out "  voltage_map (VDD, $corner_voltage);"
    puts $out "  voltage_map (VDD_SW, $corner_voltage);"
    puts $out "  voltage_map (VSS, 0.0);"
  }
  if {[regexp {^\s*cell \("mds"\) \{} $line]} {
    foreach {name type} {VDD primary_power VDD_SW primary_power VSS primary_ground} {
      puts $out "    pg_pin ($name) {"
      puts $out "      voltage_name : $name;"
      puts $out "      pg_type : $type;"
      puts $out "    }"
    }
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent pin]} {
    if {![dict exists $related $pin]} {
      error "model pin $pin is no signal port of the block"
    }
    puts $out "$indent  related_power_pin : \"[dict get $related $pin]\";"
    puts $out "$indent  related_ground_pin : \"VSS\";"
  }
}
close $out
puts "liberty: mds_$corner.lib with pg_pin VDD, VDD_SW and VSS, [dict size $related] signal pins"
