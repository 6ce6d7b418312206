read_db $::env(MDS_DB)
set block [ord::get_db_block]

set vdd_sw [$block findNet VDD_SW]
set group [$block findGroup sw_domain]
if {$vdd_sw eq "NULL" || $group eq "NULL"} {
  puts "FAIL four-state netlist: no net VDD_SW or no group sw_domain in $::env(MDS_DB)"
  exit 1
}

# switched instances, by group and by supply pin, which must agree on every cell that drives a signal
set switched [dict create]
set by_group 0
set by_supply 0
set disagree 0
set unpowered 0
foreach inst [$block getInsts] {
  set drives 0
  set on_sw 0
  set powered 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set drives 1
    }
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set powered 1
      if {[$iterm getNet] eq $vdd_sw} {
        set on_sw 1
      }
    }
  }
  if {!$drives} continue
  if {!$powered} {
    if {$unpowered < 5} {
      puts "unpowered: [$inst getName] ([[$inst getMaster] getName]) has no supply net"
    }
    incr unpowered
  }
  set member [expr {[$inst getGroup] eq $group}]
  incr by_group $member
  incr by_supply $on_sw
  if {$member != $on_sw} {
    if {$disagree < 5} {
      puts "disagree: [$inst getName] ([[$inst getMaster] getName]) group $member, supply on VDD_SW $on_sw"
    }
    incr disagree
  }
  if {$member || $on_sw} {
    dict set switched $inst 1
  }
}
puts "switched instances: $by_group in sw_domain, $by_supply on VDD_SW"
if {$disagree > 0 || $unpowered > 0 || $by_group == 0} {
  puts "FAIL four-state netlist: $disagree instances differ between sw_domain and VDD_SW, $unpowered have no supply"
  exit 1
}

if {[info exists ::env(MDS_DAMAGE)]} {
  source $::env(MDS_DAMAGE)
}

# names as write_verilog prints them
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# every net that a switched instance drives, macro outputs included
set nets [dict create]
set macro_nets 0
dict for {inst unused} $switched {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $nets $net]} continue
    dict set nets $net 1
    if {[[$inst getMaster] isBlock]} {
      incr macro_nets
    }
  }
}
set file [open $::env(MDS_SWITCHED_NETS) w]
dict for {net unused} $nets {
  # a port's net is written as the port's bit
  if {[llength [$net getBTerms]] > 0} {
    puts $file [string map {\\ {}} [$net getName]]
  } else {
    puts $file [verilog_name [$net getName]]
  }
}
close $file
puts "switched nets: [dict size $nets], $macro_nets of them macro outputs"

# state elements of the always-on side, each by its output pin
set file [open $::env(MDS_AON_STATE) w]
set flops 0
foreach inst [$block getInsts] {
  if {[dict exists $switched $inst]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set pin Q
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    set pin GCLK
  } else {
    continue
  }
  puts $file "[verilog_name [$inst getName]].$pin"
  incr flops
}
close $file
puts "always-on state elements: $flops"

# macros, each with 1 if it is on VDD_SW
set file [open $::env(MDS_MACROS) w]
set macros 0
set switched_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set on_sw [dict exists $switched $inst]
    puts $file "$on_sw [verilog_name [$inst getName]]"
    incr macros
    incr switched_macros $on_sw
  }
}
close $file
puts "macros: $macros, $switched_macros of them on VDD_SW"
if {[dict size $nets] == 0 || $flops == 0 || $macros == 0 || $switched_macros == 0} {
  puts "FAIL four-state netlist: nothing to force or nothing to watch"
  exit 1
}

# physical cells have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|tap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(MDS_NETLIST)
puts "netlist written"
