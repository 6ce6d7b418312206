# The session that the ECO stage's parts (flow/eco.tcl) and its closing round (flow/eco_close.tcl) share:
# both corners' views, the database named by ::mds_session_db, the wire and layer capacitance scaled per
# corner as the sign-off scales it, the flow's constraints with propagated clocks, no timing endpoint at an
# antenna diode, and the procedures that extract the routed wires and compare the nets' pins
source flow/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set views $::env(MDS_VIEWS)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_db $::mds_session_db
set block [ord::get_db_block]
source $platform/setRC.tcl
# the sign-off times its slow corner with the extracted capacitance 12% higher and its fast corner 12% lower
# (max and min RC: the C_UNIT of its parasitics files, 1.12 and 0.88 pF). The ECO reads its own extraction
# and estimates the same way; at one capacitance for both corners (to eco-6) the repair saw the slow corner's
# wires 12% light and the fast corner's 12% heavy, and the sign-off found setup and hold misses that the
# repair had reported met (hold -0.073 ns at the fast corner against the repair's margin of 0.08 ns)
set ::mds_cap_scale [dict create slow 1.12 fast 0.88]
set rc_in [open $platform/setRC.tcl]
set rc_lines [split [read $rc_in] \n]
close $rc_in
foreach line $rc_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command head cap tail]} continue
  dict for {corner scale} $::mds_cap_scale {
    $command -corner $corner {*}$head -capacitance [expr {$cap * $scale}] {*}$tail
  }
}
# the platform's cells that the flow does not use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_sdc $::env(MDS_SDC)
read_sdc constraints/mds_exceptions.sdc
set_propagated_clock [all_clocks]
# an antenna diode has no timing arc and no function, so no path ends at its pin. Under the flow's unclocked
# set_max_delay from scan_en (constraints/mds_flow.sdc; every sign-off mode holds scan_en by case analysis)
# the diode grt_antenna_177 on the scan_en net was the worst endpoint of eco-6's setup repair, at -1.27 ns
# without the capture clock's latency that the registers on the same net get, and the repair stopped after
# 42 moves with 722 endpoints left
proc ::mds_diode_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend names [$inst getName]/A
    }
  }
  return [get_pins -quiet $names]
}
set diode_pins [::mds_diode_pins]
if {[llength $diode_pins] > 0} {
  set_false_path -to $diode_pins
}
puts "eco: [llength $diode_pins] antenna diode pins are no timing endpoints"

# wires from the routed layout; the kit's extraction rules have one corner, so both corners read the same
# parasitics and the repair keeps margins
# The extractor puts the wires that it reads into its own order, and the detailed router then reads them back
# with diagonal steps at off-track macro and port pins and stops (DRT-1010 on 62 nets, the first closing
# round on eco-8's routed database; the same on route-1's, where kept wires were first tried): a database
# whose wires are routed again is extracted in a process of its own, which writes nothing but the
# parasitics, and the process that routes reads them
proc ::mds_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::env(MDS_ECO_REPORTS)/$name.spef
  ::mds_corner_spefs $name
  ::mds_read_spefs $name
  ::mds_report_limits
}
# the report ranks every pin, since before the repairs far more than the closing round's 200 pins can be near
# their limits (route-7's base layout)
proc ::mds_report_limits {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_fanout -violators
  set near [::mds_near_limit 0.02 100000]
  puts "near limit: [llength $near] pins over or within 2% of their slew or capacitance limit"
  foreach entry $near {
    puts [format "near limit: %s %s limit %.4f value %.4f slack %.4f" {*}$entry]
  }
}
# The pins over their slew or capacitance limit at either corner, or within 'margin' of it (a fraction of the
# pin's limit), as lists {kind pin limit value slack}, from the report ranked by slack. The report of
# violators (report_check_types -violators) did not list a pin 0.5 fF over its capacitance limit, nor did
# sta::max_capacitance_violation_count count it: L1's A_DOUT[19] at 64.5 fF against 64 fF on eco-10's final
# wires, where the ranked report marks it VIOLATED and the sign-off found 64.48 fF, so that no closing round
# put a buffer beside it. A pin whose slack is within the margin counts too, for the difference between the
# round's extraction and the sign-off's
proc ::mds_near_limit {margin {count 200}} {
  set found {}
  foreach kind {slew capacitance} {
    # the report's command goes in whole: with_output_to_variable runs its body in a scope of its own
    with_output_to_variable text [list report_check_types -max_$kind -max_count $count -digits 6]
    set listed 0
    set last_near 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} [string trim $line] -> pin limit value slack]} {
        continue
      }
      incr listed
      set last_near [expr {$slack < $margin * $limit}]
      if {$last_near} {
        lappend found [list $kind $pin $limit $value $slack]
      }
    }
    if {$listed == 0} {
      utl::error FLW 945 "the ranked report of max $kind lists no pin"
    }
    if {$listed >= $count && $last_near} {
      utl::error FLW 946 "all $count pins of the ranked report of max $kind are near their limit; more are not seen"
    }
  }
  return $found
}
# a copy of the extraction for each corner, with the capacitance unit scaled as the sign-off scales it
proc ::mds_corner_spefs {name} {
  set in [open $::env(MDS_ECO_REPORTS)/$name.spef]
  set text [read $in]
  close $in
  dict for {corner scale} $::mds_cap_scale {
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 930 "$name.spef has no capacitance unit of 1 pF to scale"
    }
    set out [open $::env(MDS_ECO_REPORTS)/${name}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}
proc ::mds_read_spefs {name} {
  foreach corner [dict keys $::mds_cap_scale] {
    read_spef -corner $corner $::env(MDS_ECO_REPORTS)/${name}_$corner.spef
  }
}

# pins of every net before the change
proc ::mds_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# the nets whose pins changed or moved since 'before' (::mds_net_pins), new nets among them
proc ::mds_changed_nets {before} {
  set after [::mds_net_pins]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    lappend changed $net
  }
  return $changed
}
