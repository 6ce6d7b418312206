# liberty of one corner: the kit's standard cells and the run-time copy of the SRAM view
set corner $::env(MDS_CORNER)
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C 1.08}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C 1.20}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C 1.32}
}
if {![dict exists $corner_views $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_view sram_view corner_voltage
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib
read_liberty $::env(MDS_VIEWS)/$sram_view.lib
