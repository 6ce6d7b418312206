read_db $::env(MDS_DB)
if {[info exists ::env(MDS_DAMAGE)] && $::env(MDS_DAMAGE) ne ""} {
  source $::env(MDS_DAMAGE)
}
set block [ord::get_db_block]

set failures 0
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL $text"
  }
}

# the UPF is run in an interpreter that knows only the UPF commands below, each of which is recorded
set upf [interp create -safe]
set commands {upf_version set_design_top create_supply_port create_supply_net connect_supply_net create_supply_set
              create_power_domain add_power_state set_level_shifter set_isolation}
set calls {}
proc record {command args} {
  lappend ::calls [list $command {*}$args]
}
foreach command $commands {
  interp alias $upf $command {} record $command
}
set channel [open $::env(MDS_UPF)]
set text [read $channel]
close $channel
if {[catch {$upf eval $text} message]} {
  puts "FAIL UPF does not read: $message"
  exit 1
}

# options of a recorded command, with repeated ones collected
proc options {arguments} {
  set found [dict create]
  set key ""
  foreach argument $arguments {
    if {[string match -* $argument] && ![string is double $argument]} {
      set key $argument
      dict lappend found $key
    } elseif {$key ne ""} {
      dict lappend found $key $argument
    } else {
      dict lappend found "" $argument
    }
  }
  return $found
}

# a name of the UPF as the database holds it
proc database_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return [string map {\[ \\\[ \] \\\]} $name]
}

set supply_sets [dict create]
set domains [dict create]
set isolations {}
foreach call $calls {
  set arguments [lassign $call command]
  set given [options $arguments]
  switch $command {
    set_design_top {
      if {[lindex $arguments 0] ne [$block getName]} {
        fail "design top [lindex $arguments 0], block [$block getName]"
      }
    }
    create_supply_port {
      set net [$block findNet [lindex $arguments 0]]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "supply port [lindex $arguments 0] is no terminal of the block"
      }
    }
    create_supply_net {
      set net [$block findNet [lindex $arguments 0]]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        fail "supply net [lindex $arguments 0] is no supply net of the block"
      }
    }
    create_supply_set {
      foreach function [dict get $given -function] {
        lassign $function role net
        dict set supply_sets [lindex $arguments 0] $role $net
        set found [$block findNet $net]
        if {$found eq "NULL" || [$found getSigType] ne [string toupper $role]} {
          fail "supply set [lindex $arguments 0]: $role $net is no $role net of the block"
        }
      }
    }
    create_power_domain {
      set supply [lindex [dict get $given -supply] 0 1]
      set elements {}
      if {[dict exists $given -elements]} {
        set elements [lindex [dict get $given -elements] 0]
      }
      dict set domains [lindex $arguments 0] [list $supply $elements]
    }
    set_isolation {
      lappend isolations [list [lindex $arguments 0] $given]
    }
  }
}

# every named element exists, is in the switched group and is on the switched supply
set switched [dict create]
lassign [dict get $domains PD_SW] switched_set elements
set switched_power [dict get $supply_sets $switched_set power]
set switched_ground [dict get $supply_sets $switched_set ground]
lassign [dict get $domains PD_AON] aon_set
set aon_power [dict get $supply_sets $aon_set power]
set group [$block findGroup sw_domain]
proc supply_of {inst kind} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq $kind && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return none
}
foreach element $elements {
  set inst [$block findInst [database_name $element]]
  if {$inst eq "NULL"} {
    fail "PD_SW element [string trim $element] is no instance of the block"
    continue
  }
  dict set switched $inst 1
  if {[supply_of $inst POWER] ne $switched_power} {
    fail "[$inst getName] is in PD_SW but its power pin is on [supply_of $inst POWER]"
  }
  if {[supply_of $inst GROUND] ne $switched_ground} {
    fail "[$inst getName] is in PD_SW but its ground pin is on [supply_of $inst GROUND]"
  }
}

# and every cell of the netlist outside it is on the always-on supply; fill cells hold no logic
set counts [dict create switched 0 always_on 0 fill 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [string match *fill* [[$inst getMaster] getName]]} {
    dict incr counts fill
    continue
  }
  set power [supply_of $inst POWER]
  if {[dict exists $switched $inst]} {
    dict incr counts switched
    continue
  }
  dict incr counts always_on
  if {[$inst getGroup] eq $group} {
    fail "[$inst getName] is in the switched group but not in PD_SW"
  }
  if {[regexp {^u_sw/} [$inst getName]]} {
    fail "[$inst getName] is a cell of u_sw but not in PD_SW"
  }
  if {$power ne $aon_power} {
    fail "[$inst getName] is outside PD_SW but its power pin is on $power"
  }
}

# the clamps: on the always-on supply, enabled from the isolation signal through buffers alone, and on every
# net from the switched domain to the rest
set clamp_cells [dict create]
foreach isolation $isolations {
  lassign $isolation name given
  if {![dict exists $given -instance]} continue
  set signal [$block findNet [database_name [lindex [dict get $given -isolation_signal] 0]]]
  if {$signal eq "NULL"} {
    fail "isolation signal [dict get $given -isolation_signal] is no net of the block"
    continue
  }
  set reached [dict create]
  set nets [list $signal]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        dict set reached $inst [[$iterm getMTerm] getName]
      }
    }
  }
  foreach entry [lindex [dict get $given -instance] 0] {
    lassign $entry element pin
    set inst [$block findInst [database_name $element]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      fail "clamp [string trim $element] $pin is no pin of the block"
      continue
    }
    dict set clamp_cells $inst 1
    if {[dict exists $switched $inst]} {
      fail "clamp [$inst getName] is in PD_SW"
    }
    if {![dict exists $reached $inst]} {
      fail "clamp [$inst getName] is not enabled from [$signal getName]"
    }
  }
  puts "isolation: $name, [llength [lindex [dict get $given -instance] 0]] clamps from [$signal getName], which reaches [dict size $reached] cells"
}
set unclamped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![dict exists $switched $driver]} continue
  if {[llength [$net getBTerms]]} {
    fail "[$net getName] leaves the block from PD_SW without a clamp"
    incr unclamped
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $switched $load] || [dict exists $clamp_cells $load]} continue
    fail "[$net getName] reaches [$load getName] from PD_SW without a clamp"
    incr unclamped
  }
}

puts "domains: [dict get $counts switched] cells in PD_SW, [dict get $counts always_on] in PD_AON, [dict get $counts fill] fill cells"
if {$failures} {
  puts "FAIL upf: $failures differences from the final netlist"
  exit 1
}
puts "PASS upf: every element exists, PD_SW is the switched group on $switched_power, every crossing from it has a clamp"
