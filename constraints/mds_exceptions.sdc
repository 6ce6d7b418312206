# The snapshot registers of the histogram unit change only when a wedge closes, and no histogram macro
# writes at that edge: strobes come at least 32 cycles apart (Interface chapter, read channel) and a flush
# writes its row 4 cycles after the close, 7 behind a histogram read. Their paths into the macros' write
# data therefore have no hold check. The assertion beside the bank sequencer (rtl/mds_hist.sv) checks the
# condition in every bench run on the RTL, and make test-snapshot-hold shows it failing on closes 4 cycles
# apart. In mode shift the bank enables come from the chains, so a scan test keeps no histogram row in any
# case.
# The file is read by the sign-off modes and by the flow from the clock tree stage on (flow/cts.tcl), once the
# scan flops that replace the synthesized ones exist: a constraint on the replaced cells was written out
# with an empty -from list at the floorplan.
set snapshot_registers [get_cells -hierarchical *u_hist.snapshot*]
set histogram_write_data [get_pins -hierarchical *u_hist.u_h*.u_macro/A_DIN*]
set_false_path -hold -from $snapshot_registers -to $histogram_write_data
