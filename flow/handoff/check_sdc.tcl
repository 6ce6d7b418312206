# a hand-off SDC must read on the hand-off netlist and the kit's Liberty alone, from any folder
source flow/handoff/corner.tcl
read_verilog $::env(MDS_HANDOFF)/mds.v
link_design mds

set failures 0
foreach path $::env(MDS_SDC_FILES) {
  set channel [open $path]
  set text [read $channel]
  close $channel
  # a Tcl variable is a dollar sign and a lower-case name; the netlist's names hold $_ in the middle
  set outside [regexp -all -line {^\s*source\s|-reference_pin|at_mean_arrival|mean_clock_arrival|(^|[^\w.])\$[a-z]} $text]
  if {$outside} {
    puts "FAIL [file tail $path]: $outside lines use variables, procedures or files outside the SDC"
    incr failures
    continue
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL [file tail $path]: $error"
    incr failures
    continue
  }
  set problems [regexp -all -line -inline {^.*(Warning|Error).*$} $messages]
  if {[llength $problems]} {
    puts "FAIL [file tail $path]: [lindex $problems 0]"
    incr failures
    continue
  }
  puts "[file tail $path]: [llength [all_clocks]] clocks, read without a message"
}
if {$failures} {
  puts "FAIL sdc: $failures files do not stand alone"
  exit 1
}
puts "PASS sdc: [llength $::env(MDS_SDC_FILES)] files stand alone"
