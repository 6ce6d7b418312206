# the same port checks timed on the routed block and on its timing model, at one corner and without OCV
# derates, since the model carries none
set corner $::env(MDS_CORNER)
set work $::env(MDS_HANDOFF)/work
set checks {
  {ahb_hwdata[0] from max} {ahb_hwdata[0] from min} {ahb_haddr[2] from max} {ahb_haddr[2] from min}
  {rc_data[0] from max} {rc_data[0] from min} {rc_valid from max}
  {ahb_hrdata[0] to max} {ahb_hrdata[0] to min} {ahb_hrdata[31] to max} {ahb_hreadyout to max} {irq to max}
  {scan_sw_out[0] to max sample_clk} {scan_sw_out[0] to max fabric_clk shown}
}

# constraints of the model: the hand-off constraints without port drivers, and here without derates
set channel [open $work/model_$corner.sdc]
set constraints [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel

proc port_slacks {checks} {
  set slacks [dict create]
  foreach check $checks {
    lassign $check port side delay clock
    set launch {}
    if {$clock ne ""} {
      set launch [list -from [get_clocks $clock]]
    }
    set ends [find_timing_paths {*}$launch -$side [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $delay path $side $port"
    }
    dict set slacks $check [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
  return $slacks
}

if {$::env(MDS_SIDE) eq "design"} {
  read_db $::env(MDS_DB)
  source flow/handoff/corner.tcl
  set sdc $work/compare_design_$corner.sdc
  set channel [open $sdc w]
  foreach line $constraints {
    if {![string match set_timing_derate* $line]} {
      puts $channel $line
    }
  }
  close $channel
  read_sdc $sdc
  read_spef $::env(MDS_SPEF)
  set channel [open $work/compare_design_$corner.txt w]
  puts $channel [port_slacks $checks]
  close $channel
  exit
}

# the model inside a top of the same ports, under the clocks, the port constraints and the bounds between the
# clocks, which the SoC's constraints must carry too
set model $::env(MDS_MODEL)
read_liberty $model
set channel [open $::env(MDS_HANDOFF)/mds.v]
set declarations {}
set ports {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+);} $line -> direction range port]} {
    lappend declarations [string trim $line]
    lappend ports $port
  }
  if {[regexp {^\s*wire } $line]} break
}
close $channel
set top $work/compare_top.v
set channel [open $top w]
puts $channel "module compare_top ([join $ports {, }]);"
foreach declaration $declarations {
  puts $channel "  $declaration"
}
puts $channel "  mds u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design compare_top
set sdc $work/compare_model_$corner.sdc
set channel [open $sdc w]
foreach line $constraints {
  set kept [regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load)} $line]
  if {$kept || ([regexp {^(set_max_delay|set_false_path)} $line] && ![string match *get_pins* $line])} {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc
set model_slacks [port_slacks $checks]

set channel [open $work/compare_design_$corner.txt]
set design_slacks [read $channel]
close $channel

# the clamp enable's path to the switched chain outputs is bounded between the clocks without their latency,
# which a clock-to-output arc cannot express, so that line is shown and not judged
set tolerance 0.020
set failures 0
set judged 0
puts [format "  %-16s %-6s %-5s %-10s %11s %11s %10s" port check delay launch "block (ns)" "model (ns)" difference]
foreach check $checks {
  lassign $check port side delay clock shown
  set block_slack [dict get $design_slacks $check]
  set model_slack [dict get $model_slacks $check]
  set difference [expr {$model_slack - $block_slack}]
  puts [format "  %-16s %-6s %-5s %-10s %11.3f %11.3f %10.3f%s" $port [expr {$side eq "from" ? "input" : "output"}] $delay \
    [expr {$clock eq "" ? "any" : $clock}] $block_slack $model_slack $difference [expr {$shown eq "" ? "" : "  not judged"}]]
  if {$shown ne ""} continue
  incr judged
  if {abs($difference) > $tolerance} {
    incr failures
  }
}
if {$failures} {
  puts "FAIL liberty [file tail $model]: $failures port checks differ from the block's at the $corner corner by over $tolerance ns"
  exit 1
}
puts "PASS liberty [file tail $model]: $judged port checks within $tolerance ns of the block's at the $corner corner"
