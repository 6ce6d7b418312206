set db_file [expr {[info exists ::env(MDS_DB)] ? $::env(MDS_DB) : "build/mds/results/ihp-sg13g2/mds/base/6_final.odb"}]
set corner [expr {[info exists ::env(MDS_CORNER)] ? $::env(MDS_CORNER) : "slow"}]
set views [expr {[info exists ::env(MDS_VIEWS)] ? $::env(MDS_VIEWS) : "build/mds/views"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# one corner a session
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  puts "FAIL clock tree: no corner $corner"
  exit 1
}
if {![file exists $db_file]} {
  puts "FAIL clock tree: no database at $db_file"
  exit 1
}
foreach library [dict get $libraries $corner] {
  if {![file exists $library]} {
    puts "FAIL clock tree: no Liberty file $library (make views writes the SRAM's)"
    exit 1
  }
}
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $db_file
if {[info exists ::env(MDS_DAMAGE)]} {
  source $::env(MDS_DAMAGE)
}
set block [ord::get_db_block]

# the port budgets refer to the built tree
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(MDS_SDC)] ? $::env(MDS_SDC) : "constraints/mds_func.sdc"}]
source $platform/setRC.tcl
if {[info exists ::env(MDS_SPEF)] && $::env(MDS_SPEF) ne ""} {
  set spef [string map [list %corner% $corner] $::env(MDS_SPEF)]
  if {![file exists $spef]} {
    puts "FAIL clock tree: no parasitics at $spef"
    exit 1
  }
  read_spef $spef
  puts "parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# clock network from each clock port: buffers, inverters and clock gates, each sink with the root gate
# above it, and every clock net
set group [$block findGroup sw_domain]
set region [$block findRegion sw_region]
if {$group eq "NULL" || $region eq "NULL"} {
  puts "FAIL clock tree: the database lacks the group sw_domain or the region sw_region"
  exit 1
}
set fence [lindex [$region getBoundaries] 0]
set cells [dict create]
set sinks [dict create]
set fanouts [dict create]
foreach clock {sample_clk fabric_clk} {
  set term [$block findBTerm $clock]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "FAIL clock tree: no clock port $clock"
    exit 1
  }
  set queue [list [list [$term getNet] ungated]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net branch
    # antenna diodes are no load of the fanout limit, as in the sign-off's electrical check ("antenna diodes
    # aside"): eco-6 put six on the histogram macros' clock net u_sw/macro_clock_1232311, with its 8 buffers
    set diodes [llength [lmap iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      set iterm
    }]]
    dict set fanouts $net [list $clock [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 - $diodes}]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set gate [expr {[string match *slgcp* $master] && $pin eq "CLK"}]
      if {$gate || [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        dict set cells $inst $clock
        set next $branch
        if {$gate && $branch eq "ungated"} {
          set next [$inst getName]
          regexp {u_cg_[a-z0-9_]+} [$inst getName] next
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
          }
        }
      } else {
        set name [expr {[[$inst getMaster] isBlock] ? "$branch macros" : $branch}]
        dict set sinks $iterm [list $clock $name]
      }
    }
  }
}

# clock pins as the timer knows them; a macro's BIST clock pin is no register clock pin in this mode
set timer_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}
foreach cell [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    foreach pin [get_pins -of_objects $cell] {
      dict set timer_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
}

# insertion delay of every sink: the late rise arrival with the constraints' derates
set delays [dict create]
set problems [dict create]
set other {}
dict for {iterm entry} $sinks {
  if {![dict exists $timer_pins $iterm]} {
    lappend other "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  set arrival [get_property [dict get $timer_pins $iterm] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    dict lappend problems {sinks without arrival} "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  dict lappend delays $entry $arrival
}

puts [format "%-11s %-18s %6s %8s %8s %8s %8s   ns, late rise arrival, %s corner" clock branch sinks min max mean skew $corner]
foreach clock {sample_clk fabric_clk} {
  set all {}
  foreach entry [lsort -index 1 [dict keys $delays]] {
    lassign $entry entry_clock branch
    if {$entry_clock ne $clock} continue
    set values [dict get $delays $entry]
    set all [concat $all $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-11s %-18s %6d %8.3f %8.3f %8.3f %8.3f" $clock $branch [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  if {[llength $all] == 0} {
    dict lappend problems {clocks without sinks} "$clock reaches no clock pin"
    continue
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "%-11s %-18s %6d %8.3f %8.3f %8.3f %8.3f" $clock all [llength $all] $low $high \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {$high - $low}]]
  puts [format "FIGURE clock_latency_%s_%s_ns %.3f" $clock $corner $high]
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock $corner [expr {$high - $low}]]
}
if {[llength $other] > 0} {
  puts "NOTE [llength $other] loads of the clock network are no register clock pins, such as [join [lrange $other 0 2] {, }]"
}

# supply of every clock cell: sample_clk cells in the switched group, inside the fence and on VDD_SW
set counts [dict create sample_clk 0 fabric_clk 0]
dict for {inst clock} $cells {
  dict incr counts $clock
  set supply [[$inst findITerm VDD] getNet]
  set supply [expr {$supply eq "NULL" ? "no net" : [$supply getName]}]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
  set member [expr {[$inst getGroup] eq $group}]
  if {$clock eq "sample_clk" && ($supply ne "VDD_SW" || !$inside || !$member)} {
    dict lappend problems {sample_clk cells off VDD_SW} "sample_clk cell [$inst getName] is on $supply, [expr {$inside ? "inside" : "outside"}] the fence, [expr {$member ? "in" : "not in"}] sw_domain"
  }
  if {$clock eq "fabric_clk" && ($supply ne "VDD" || $inside || $member)} {
    dict lappend problems {fabric_clk cells off VDD} "fabric_clk cell [$inst getName] is on $supply, [expr {$inside ? "inside" : "outside"}] the fence, [expr {$member ? "in" : "not in"}] sw_domain"
  }
}
puts "FIGURE clock_cells_sample_clk [dict get $counts sample_clk]"
puts "FIGURE clock_cells_fabric_clk [dict get $counts fabric_clk]"

# fanout of every clock net, the kit's limit of eight
set worst 0
dict for {net entry} $fanouts {
  lassign $entry clock fanout
  set worst [expr {max($worst, $fanout)}]
  if {$fanout > 8} {
    dict lappend problems {clock nets over fanout 8} "$clock net [$net getName] has fanout $fanout"
  }
}
puts "FIGURE clock_nets [dict size $fanouts]"
puts "FIGURE clock_max_fanout $worst"

if {[dict size $problems] > 0} {
  puts "FAIL clock tree at the $corner corner: [join [lmap {kind found} $problems {format "%d %s" [llength $found] $kind}] {, }]"
  dict for {kind found} $problems {
    foreach problem [lrange $found 0 9] {
      puts "  $problem"
    }
  }
  exit 1
}
puts "PASS clock tree at the $corner corner: clock cells on their domain's supply, fanout at most 8"
