foreach corner {slow fast} {
  lappend corners $corner
}
define_corners {*}$corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(MDS_DB)
set block [ord::get_db_block]
set failures {}

# constraints of the mode; the log is searched for names that match nothing
set mode $::env(MDS_MODE)
read_sdc constraints/mds_$mode.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
  lappend failures "check_setup in mode $mode"
}

if {$mode eq "flow"} {
  # macros: fixed, in the core, on the 5 nm grid, apart
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMin] % 5 || [$box yMin] % 5} {
      lappend failures "illegal macro [$inst getName]"
    }
    foreach other $macros {
      set second [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend failures "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  # supplies: every supply pin on a net, every supply net fed by block pins and its grid connected
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    lappend failures "$open supply pins on no net"
  }
  foreach name {VDD VDD_SW VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      lappend failures "supply $name has no block pins"
      continue
    }
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
      lappend failures "supply $name: $message"
    }
  }
  puts "macros: [llength $macros] checked"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "check_flow: mode $mode clean"
