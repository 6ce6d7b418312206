read_db $::env(MDS_DB)
set out $::env(MDS_HANDOFF)/spef
file mkdir $out

# the kit's rules hold one nominal corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/mds_typ.spef

# slow and fast are the nominal extraction with every capacitance scaled by 1.12 and 0.88 and resistance kept,
# the parasitic corners of the sign-off timing; adjust_rc scales the extracted values, not the last adjusted ones
set scales {slow 1.12 fast 0.88}
dict for {corner scale} $scales {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $out/mds_$corner.spef
}

# total capacitance of the same net in each file
proc first_net_cap {path} {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net cap]} {
      close $channel
      return [list $net $cap]
    }
  }
  close $channel
  error "no D_NET in $path"
}
lassign [first_net_cap $out/mds_typ.spef] net typical
dict for {corner scale} $scales {
  lassign [first_net_cap $out/mds_$corner.spef] other cap
  set ratio [expr {$cap / $typical}]
  puts [format "FIGURE spef %s: net %s %.5f pF, %.3f of typical" $corner $net $cap $ratio]
  if {$other ne $net || abs($ratio - $scale) > 0.002} {
    puts "FAIL spef $corner: capacitance scale $ratio, not $scale"
    exit 1
  }
}
