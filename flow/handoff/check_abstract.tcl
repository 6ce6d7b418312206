# the abstract read back into an empty database with the kit's technology
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(MDS_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate getName] eq "mds"} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  puts "FAIL abstract: no macro mds in $::env(MDS_LEF)"
  exit 1
}

# the routed block in a database of its own
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(MDS_DB)
set block [[$routed getChip] getBlock]
if {[info exists ::env(MDS_DAMAGE)] && $::env(MDS_DAMAGE) ne ""} {
  source $::env(MDS_DAMAGE)
}
set top2 [[$routed getTech] findLayer TopMetal2]

proc box_text {layer x0 y0 x1 y1} {
  return "$layer $x0 $y0 $x1 $y1"
}

# pins of the routed block: signal pins as placed, supplies as their TopMetal2 taps
set expected [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set name [expr {$supply ? [$net getName] : [$bterm getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$supply && [$box getTechLayer] ne $top2} continue
      dict lappend expected $name [box_text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$supply} {
    dict set use $name [$net getSigType]
  }
}

# pins of the abstract
set found [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend found [$mterm getName] [box_text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set kind([$mterm getName]) [$mterm getSigType]
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "abstract size [$master getWidth] x [$master getHeight], block [$die dx] x [$die dy]"
}
dict for {name boxes} $expected {
  if {![dict exists $found $name]} {
    fail "$name is a pin of the block but not of the abstract"
    continue
  }
  if {[lsort [dict get $found $name]] ne [lsort $boxes]} {
    fail "$name: abstract [lsort [dict get $found $name]], block [lsort $boxes]"
  }
  if {[dict exists $use $name] && $kind($name) ne [dict get $use $name]} {
    fail "$name is $kind($name) in the abstract, [dict get $use $name] in the block"
  }
}
dict for {name boxes} $found {
  if {![dict exists $expected $name]} {
    fail "$name is a pin of the abstract but not of the block"
  }
}

# obstructions on every layer up to TopMetal1, none on TopMetal2, and none over a pin
set obstructed [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    fail "no obstruction on $layer"
  }
}
if {[dict exists $obstructed TopMetal2]} {
  fail "[llength [dict get $obstructed TopMetal2]] obstructions on TopMetal2"
}
dict for {name boxes} $found {
  foreach pin_box $boxes {
    lassign $pin_box layer x0 y0 x1 y1
    if {![dict exists $obstructed $layer]} continue
    foreach obstruction [dict get $obstructed $layer] {
      lassign $obstruction ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        fail "$name on $layer lies under an obstruction"
      }
    }
  }
}

set pin_count [dict size $expected]
if {$failures} {
  puts "FAIL abstract: $failures differences from the routed block"
  exit 1
}
puts "PASS abstract: $pin_count pins with the routed block's names, layers and boxes, obstructions on Metal1 to TopMetal1"
