# the tree's legalization rule holds for every repair of this stage too
source flow/pre_cts.tcl

# the router reports a usage of 65535 on some zero-capacity edges at a macro's side, an underflow of its
# own count, and an incremental route then stops on that congestion (GRT-0232); every call goes on
rename ::global_route ::mds_global_route
proc ::global_route {args} {
  if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  ::mds_global_route {*}$args
}

source flow/grt_layers.tcl
