# the tree builder's buffers join no power domain, and the flow legalizes them right after the tree is
# built; every detailed placement from here on first sorts new cells into their domain
rename ::detailed_placement ::mds_detailed_placement
proc ::detailed_placement {args} {
  source flow/domains.tcl
  ::mds_detailed_placement {*}$args
}
