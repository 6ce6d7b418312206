read_db $::env(MDS_DB)
set block [ord::get_db_block]

if {[info exists ::env(MDS_DAMAGE)]} {
  source $::env(MDS_DAMAGE)
}

# macro instances as write_verilog prints them, for the pin monitors of the testbench
set file [open $::env(MDS_MACROS) w]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "\\[string map {\\ {}} [$inst getName]] "
    incr macros
  }
}
close $file
puts "macros: $macros"
if {$macros != 10} {
  puts "FAIL mbist netlist: $macros macros in $::env(MDS_DB), expected 10"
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
