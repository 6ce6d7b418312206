source flow/setup.tcl
set block [ord::get_db_block]
# global connections, then the switched cells are moved to VDD_SW below, since a region rule here
# would leave them on the first rule's net without a message
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set vdd [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]

# every cell of the switched group, and every cell without signal pins (fill, decap) placed inside its
# fence, takes VDD_SW
set region [$block findRegion sw_region]
set fence [lindex [$region getBoundaries] 0]
set switched [dict create]
foreach group [$region getGroups] {
  foreach inst [$group getInsts] {
    dict set switched $inst 1
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]} {
    dict set switched $inst 1
  }
}

set moved 0
set switched_cells 0
set switched_macros 0
foreach inst [$block getInsts] {
  set net [expr {[dict exists $switched $inst] ? $vdd_sw : $vdd}]
  set found 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "POWER"} continue
    set found 1
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
      incr moved
    }
  }
  if {$found && $net eq $vdd_sw} {
    if {[[$inst getMaster] isBlock]} {
      incr switched_macros
    } else {
      incr switched_cells
    }
  }
}
puts "supplies: $switched_cells cells and $switched_macros macros on VDD_SW, $moved supply pins reconnected"
