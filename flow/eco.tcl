# The ECO stage in three sessions (MDS_ECO_PART): 'extract' extracts the routed layout's wires (in a process
# of its own, see ::mds_extract in flow/eco_session.tcl); 'edits' reads them, makes the clock edits of
# flow/eco_edits.tcl against them, puts the antenna diodes in (flow/eco_antennas.tcl) and writes the
# edited database; 'repair' reads that database and repairs slew, capacitance, setup and hold on the
# extracted wires, with the placement's estimate for each net that the edits or the repairs change. The
# estimator marks every net that a database edit touches after its first estimate, and a repair then refuses
# to start while such marks stand (EST-0104, on the first run of these edits), so the repairs begin in a
# session of their own
set part $::env(MDS_ECO_PART)
set ::mds_session_db [expr {$part eq "repair" ? $::env(MDS_ECO_EDITED) : $::env(MDS_ECO_INPUT)}]
source flow/eco_session.tcl
set block [ord::get_db_block]
if {$part eq "extract"} {
  ::mds_extract eco_before
  exit
}
if {$part eq "edits"} {
  ::mds_read_spefs eco_before
  ::mds_report_limits
}

# the nets' pins on the routed layout: the edits write them down, and the repairs compare with them, so that
# a net that either session changes counts as changed
set pins_file $::env(MDS_ECO_REPORTS)/eco_net_pins_before.txt
if {$part eq "edits"} {
  set before [::mds_net_pins]
  set out [open $pins_file w]
  puts -nonewline $out $before
  close $out
} else {
  set in [open $pins_file]
  set before [read $in]
  close $in
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

source flow/grt_layers.tcl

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
# the setup repair removes no buffer: under the incremental global route the first buffer that route-5's repair
# removed stopped the session (GRT-0703, no segment of the routing at the pin position), as remove_buffers did
# in the closing round's trial on eco-8 (flow/eco_close.tcl, ::mds_bypass)
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
repair_design -slew_margin 10 -cap_margin 10
::mds_report_limits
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
set changed_nets [::mds_changed_nets $before]
set changed [llength $changed_nets]
# every signal wire is routed again from the global route's guides. Kept wires did not serve: in trials on
# route-1's database the detailed router read some of them back with diagonal steps at off-track macro and
# port pins and stopped (DRT-1010), and with the nets at those pins routed again as well it reported 674,092
# violations in its first round, against the kept wires
# With MDS_ECO_KEEP_WIRES set to 1 (a trial on route-4's base layout, runs/route-4.rst), only the nets whose
# pins changed or moved lose their wires, as the ECO's closing round (flow/eco_close.tcl) and its round of
# antenna diodes do on the variant's own routed wires
set keep_wires [expr {[info exists ::env(MDS_ECO_KEEP_WIRES)] && $::env(MDS_ECO_KEEP_WIRES) eq "1"}]
set rerouted 0
foreach net [expr {$keep_wires ? $changed_nets : [$block getNets]}] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $changed nets changed, $rerouted routed nets to route again"

# the detailed route is the flow's own route stage, in a process of its own, on this database written as the
# global route's result of the variant. On route-2 a detailed_route called here, in the session of the
# repairs, reported one violation in its last round, while the database that it wrote held 209 shorts and
# minimum-area markers in a 20 um square at (1495, 775) um alone and 18,415 minimum-area markers in all in
# the sign-off command's routing check; the stock stage's database of the same design had none
write_db $::env(MDS_ECO_OUTPUT)
write_sdc $::env(MDS_ECO_SDC)
