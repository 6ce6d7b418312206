read_db $::env(MDS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {x0 y0 x1 y1} {
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# antenna areas of the kit's cell pins, for the gates and drivers behind each signal pin
set antenna [dict create]
foreach lef [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
  set channel [open $lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+) LAYER Metal1} $line -> kind area]} {
      dict set antenna $master/$pin/$kind $area
    }
  }
  close $channel
}

set out [open $::env(MDS_LEF) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
puts $out "  SYMMETRY X Y ;"

# signal pins, with the gate area that an input reaches and the diffusion area that drives an output
set signal_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend signal_pins [list [$bterm getName] $bterm]
}
foreach entry [lsort -dictionary -index 0 $signal_pins] {
  lassign $entry name bterm
  set net [$bterm getNet]
  set direction [string map {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  set use [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [dict exists $antenna $key/GATE]} {
      set gate [expr {$gate + [dict get $antenna $key/GATE]}]
    }
    if {[$iterm isOutputSignal] && [dict exists $antenna $key/DIFF]} {
      set diff [expr {$diff + [dict get $antenna $key/DIFF]}]
    }
  }
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  if {$gate > 0} {
    puts $out "    ANTENNAMODEL OXIDE1 ;"
    puts $out [format "    ANTENNAGATEAREA %.4f LAYER Metal1 ;" $gate]
  }
  if {$diff > 0} {
    puts $out [format "    ANTENNADIFFAREA %.4f LAYER Metal1 ;" $diff]
  }
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out "      LAYER [[$box getTechLayer] getName] ;"
      puts $out "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

# supply pins are the TopMetal2 taps alone; the TopMetal1 strap ends that also reach the die edge stay
# inside the abstract's obstruction, since the supplies enter only at the taps
set top2 [$tech findLayer TopMetal2]
foreach supply {VDD VDD_SW VSS} {
  set net [$block findNet $supply]
  set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  set taps {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top2} {
          lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $taps] == 0} {
    error "$supply has no TopMetal2 tap"
  }
  puts $out "  PIN $supply"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  foreach tap [lsort -integer -index 0 [lsort -integer -index 1 $taps]] {
    puts $out "    PORT"
    puts $out "      LAYER TopMetal2 ;"
    puts $out "        [rect {*}$tap]"
    puts $out "    END"
  }
  puts $out "  END $supply"
}

# obstructions cover each layer up to TopMetal1 except a clearance of one spacing around the signal pins on
# that layer, within a strip along their edge; TopMetal2 stays free for the SoC apart from the taps
puts $out "  OBS"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $name]
  set clearance [$layer getSpacing]
  set depth [dict create west 0 east 0 south 0 north 0]
  set cuts [dict create west {} east {} south {} north {}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] == 0} {
          dict set depth west [expr {max([dict get $depth west], [$box xMax] + $clearance)}]
          dict lappend cuts west [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } elseif {[$box xMax] == $width} {
          dict set depth east [expr {max([dict get $depth east], $width - [$box xMin] + $clearance)}]
          dict lappend cuts east [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } elseif {[$box yMin] == 0} {
          dict set depth south [expr {max([dict get $depth south], [$box yMax] + $clearance)}]
          dict lappend cuts south [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } elseif {[$box yMax] == $height} {
          dict set depth north [expr {max([dict get $depth north], $height - [$box yMin] + $clearance)}]
          dict lappend cuts north [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          error "[$bterm getName] is not on the die edge"
        }
      }
    }
  }
  set west [dict get $depth west]
  set east [expr {$width - [dict get $depth east]}]
  set south [dict get $depth south]
  set north [expr {$height - [dict get $depth north]}]
  set rects [list [list $west $south $east $north]]

  # the strips along the edges, cut at the pins; the south and north strips run the full width
  foreach {side start end} [list south 0 $width north 0 $width west $south $north east $south $north] {
    if {[dict get $depth $side] == 0} continue
    set position $start
    foreach cut [lsort -integer -index 0 [dict get $cuts $side]] {
      lassign $cut low high
      if {$low > $position} {
        lappend strip($side) [list $position $low]
      }
      set position [expr {max($position, $high)}]
    }
    if {$position < $end} {
      lappend strip($side) [list $position $end]
    }
    foreach span $strip($side) {
      lassign $span low high
      switch $side {
        south { lappend rects [list $low 0 $high $south] }
        north { lappend rects [list $low $north $high $height] }
        west { lappend rects [list 0 $low $west $high] }
        east { lappend rects [list $east $low $width $high] }
      }
    }
  }
  array unset strip
  puts $out "    LAYER $name ;"
  foreach box $rects {
    puts $out "      [rect {*}$box]"
  }
}
puts $out "  END"
puts $out "END [$block getName]\n"
puts $out "END LIBRARY"
close $out
puts "abstract: [llength $signal_pins] signal pins and three supplies written to $::env(MDS_LEF)"
