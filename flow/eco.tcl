# The ECO stage in two sessions (MDS_ECO_PART): 'edits' extracts the routed layout's wires, makes the clock
# edits of flow/eco_edits.tcl against them, puts the antenna diodes in (flow/eco_antennas.tcl) and writes the
# edited database; 'repair' reads that database and repairs slew, capacitance, setup and hold on the
# extracted wires, with the placement's estimate for each net that the edits or the repairs change. The
# estimator marks every net that a database edit touches after its first estimate, and a repair then refuses
# to start while such marks stand (EST-0104, on the first run of these edits), so the repairs begin in a
# session of their own
source flow/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set part $::env(MDS_ECO_PART)

set views $::env(MDS_VIEWS)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_db [expr {$part eq "edits" ? $::env(MDS_ECO_INPUT) : $::env(MDS_ECO_EDITED)}]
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
proc ::mds_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::env(MDS_ECO_REPORTS)/$name.spef
  ::mds_corner_spefs $name
  ::mds_read_spefs $name
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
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
if {$part eq "edits"} {
  ::mds_extract eco_before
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
set before [::mds_net_pins]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

# the global router's layers and capacities of the flow's global route stage (flow/global_route.tcl), which
# a session of its own does not inherit from the database
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# the edits measure against the extracted wires, and the new nets of their clock trees on the global
# router's estimate. The repairs then work on the placement's estimate of every net, which the resizer keeps
# up to date for each net that it adds or changes. On eco-5 the repairs ran on the extracted wires
# alone, where a new net had no parasitics (EST-0027, wire load models), and the repair sized a new fanout
# buffer as an sg13g2_buf_1 that drove 338 fF at a slew of 2.1 ns on the worst path of the sign-off
# (eco_294_fanout35864, setup -1.691 ns)
remove_fillers
global_route -start_incremental
if {$part eq "edits"} {
  estimate_parasitics -global_routing
  ::mds_read_spefs eco_before
  if {[file exists $::env(MDS_ECO_EDITS)]} {
    source $::env(MDS_ECO_EDITS)
  }
  # the diodes on the routed wires, before the repairs, so that the repairs time the nets with the diodes'
  # load: put in after the repairs (eco-6), they added 4 to 9 fF to nets of the histogram increment's adder,
  # and the write data into H5's A_DIN[62] reached the sign-off 0.73 ns later than on route-4's base layout
  source flow/eco_antennas.tcl
  source flow/domains.tcl
  detailed_placement
  global_route -end_incremental -allow_congestion
  write_db $::env(MDS_ECO_EDITED)
  exit
}
# the repairs time the extracted wires of every net that the edits left alone, and the placement's estimate
# of the others, which the resizer keeps current for each net that it adds or changes. On the placement's
# estimate alone (eco-6) the write data into H5's A_DIN[62] read +0.357 ns where the extracted wires give
# -0.159 ns and the sign-off -1.303 ns, since the estimate put the macros' long clock net later than its
# wires do. The global router's estimate does not serve: with it the resizer legalized its new buffers while
# it updated the parasitics, outside the switched group, and the hold repair stopped on 330 buffers without a
# legal site (DPL-0036, eco-6's first repair session). The edited nets keep the extraction's wires for the
# pins that they still have (STA-1651 for each pin that moved)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
::mds_read_spefs eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair in place: slew and capacitance first, then setup, then hold, and slew and capacitance again after
# the hold buffers. The repair holds every net to a 1.0 ns edge at the slow corner, tighter
# than the cells' own limit of 2.5 ns: on eco-5's worst path four nets with edges of 0.9 to 2.5 ns took
# 5.9 ns of the 10 ns period. The limit is the ECO's own and is not part of the sign-off constraints
set_max_transition 1.0 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
# the resizer names a new cell after its driver's hierarchy; without that prefix the cell joins a domain by
# the loads it drives, as every other cell that the flow adds
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} continue
  $inst rename eco_[incr added]_[regsub {^.*[/.]} [$inst getName] {}]
}
puts "eco: $added cells added"
source flow/domains.tcl
detailed_placement
global_route -end_incremental -allow_congestion

# the clock tree's non-default rules (double spacing) are taken off the root nets of the clock branches:
# the 10 violations that route-4's detailed route left after 12 rounds were all Metal2 spacing and shorts
# between such a net of the always-on region (clknet_0_u_aon/_4364_, clknet_0_u_aon/_4354_,
# clknet_0_u_aon/merge_clock) and a signal net, and after round 5 of eco-6's route, where only those had lost
# the rule, most of the 249 violations lay around the root nets of the switched region's clock gates
# (clknet_0_u_sw/_39615_ and others at x = 1,150 to 1,250 um, y = 900 um). Taken off all 728 clock nets
# (eco-4, eco-5), the rule's loss slowed the clock nets by 0.2 ns at the sign-off and widened the port
# skew, so the nets below the roots keep it
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![string match clknet_0_* [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr ndr_nets
}
puts "eco: $ndr_nets root nets of the clock branches without their non-default rule"

# the design is not routed globally again in full: on eco-4 a full route with jumpers and a second round of
# diodes after the repairs moved the wires that the repairs had sized for, and the sign-off found setup
# -2.006 ns on 352 endpoints (u_aon/u_rbuf_rd.region_read_index to fifo) against the repair's -0.580 ns, while
# 43 of the 75 nets left over the antenna ratio carried diodes already. Only the nets that the changes
# touched are routed again, so the detailed route starts from the guides that the repairs were timed on
check_antennas -report_file $::env(MDS_ECO_REPORTS)/eco_antennas_final_grt.log

# nets whose pins changed or moved, for the record
set after [::mds_net_pins]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr changed
}
# every signal wire is routed again from the global route's guides. Kept wires did not serve: in trials on
# route-1's database the detailed router read some of them back with diagonal steps at off-track macro and
# port pins and stopped (DRT-1010), and with the nets at those pins routed again as well it reported 674,092
# violations in its first round, against the kept wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $changed nets changed, all $rerouted routed nets to route again"

# the detailed route is the flow's own route stage, in a process of its own, on this database written as the
# global route's result of the variant. On route-2 a detailed_route called here, in the session of the
# repairs, reported one violation in its last round, while the database that it wrote held 209 shorts and
# minimum-area markers in a 20 um square at (1495, 775) um alone and 18,415 minimum-area markers in all in
# the sign-off command's routing check; the stock stage's database of the same design had none
write_db $::env(MDS_ECO_OUTPUT)
write_sdc $::env(MDS_ECO_SDC)
