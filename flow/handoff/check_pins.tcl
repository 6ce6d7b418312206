read_db $::env(MDS_DB)
if {[info exists ::env(MDS_DAMAGE)] && $::env(MDS_DAMAGE) ne ""} {
  source $::env(MDS_DAMAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# planned pins from the hand-off file
set planned [dict create]
set channel [open $::env(MDS_PIN_ORDER)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "side,*" $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "unreadable pin order line: $line"
  }
  lassign $fields side order pin layer x y
  dict set planned $pin [list $side $order $layer $x $y]
}
close $channel

# edge of a pin box on the die boundary, or none
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return none
}

set failures 0
set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "FAIL [$bterm getName] has [llength $boxes] pin shapes"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  set side [edge_of $box $die]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set placed [$bterm getName] [list $side [[$box getTechLayer] getName] $x $y]
}

# every planned pin on its layer and edge, at its position along the edge
foreach pin [dict keys $planned] {
  lassign [dict get $planned $pin] side order layer x y
  if {![dict exists $placed $pin]} {
    puts "FAIL $pin is in the pin order but not a pin of the block"
    incr failures
    continue
  }
  lassign [dict get $placed $pin] placed_side placed_layer placed_x placed_y
  if {$placed_side ne $side || $placed_layer ne $layer} {
    puts "FAIL $pin is on $placed_layer at the $placed_side edge, planned $layer at the $side edge"
    incr failures
    continue
  }
  set along [expr {$side in {west east} ? $placed_y : $placed_x}]
  set planned_along [expr {$side in {west east} ? $y : $x}]
  if {abs($along - $planned_along) > 0.5 / $dbu} {
    puts [format "FAIL %s at %.3f um along the %s edge, planned %.3f" $pin $along $side $planned_along]
    incr failures
  }
}

# the order of all signal pins on the planned edges
foreach side {west south} {
  set expected {}
  dict for {pin entry} $planned {
    if {[lindex $entry 0] eq $side} {
      lappend expected [list [lindex $entry 1] $pin]
    }
  }
  set expected [lmap entry [lsort -integer -index 0 $expected] {lindex $entry 1}]
  set found {}
  dict for {pin entry} $placed {
    lassign $entry placed_side layer x y
    if {$placed_side eq $side} {
      lappend found [list [expr {$side eq "west" ? $y : $x}] $pin]
    }
  }
  set found [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
  if {$found ne $expected} {
    for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
      if {[lindex $found $index] ne [lindex $expected $index]} break
    }
    puts "FAIL $side edge order differs at position [expr {$index + 1}]: [lindex $found $index] in the block, [lindex $expected $index] planned"
    incr failures
  }
  puts "$side edge: [llength $found] pins in the block, [llength $expected] planned"
}

dict for {pin entry} $placed {
  if {![dict exists $planned $pin]} {
    puts "FAIL $pin is a pin of the block on the [lindex $entry 0] edge but not in the pin order"
    incr failures
  }
}

if {$failures} {
  puts "FAIL pin order: $failures differences"
  exit 1
}
puts "PASS pin order: [dict size $planned] pins on their layer, edge and position, in order"
