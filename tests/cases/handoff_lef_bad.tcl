# a copy of the abstract with rc_data[5] moved 1 um north and irq dropped
set channel [open $::env(MDS_LEF)]
set text [read $channel]
close $channel

set pattern {(PIN rc_data\[5\]\n.*?RECT )(\S+) (\S+) (\S+) (\S+)( ;)}
if {![regexp $pattern $text -> head x0 y0 x1 y1 tail]} {
  error "rc_data\[5\] not found in $::env(MDS_LEF)"
}
regsub $pattern $text "\\1$x0 [expr {$y0 + 1.0}] $x1 [expr {$y1 + 1.0}]\\6" text
if {![regsub {  PIN irq\n.*?  END irq\n} $text {} text]} {
  error "irq not found in $::env(MDS_LEF)"
}

set channel [open $::env(MDS_BAD_LEF) w]
puts -nonewline $channel $text
close $channel
puts "damage: rc_data\[5\] moved 1 um north and irq dropped in $::env(MDS_BAD_LEF)"
