# The snapshot registers of the histogram unit load only when no flush of their last contents is pending or
# in progress: a close that comes earlier, such as a STOP a few cycles after a strobe, is held until that
# flush has written its row. So the snapshot never changes at an edge where a histogram macro writes, and
# changes at the earliest one cycle after one. Their paths into the macros' write data therefore have no hold
# check. The assertions beside the bank sequencer (rtl/mds_hist.sv) check the condition in every bench run
# on the RTL, and make snapshot-hold runs them with closes 1 to 4 cycles apart, with and without a histogram
# read. In mode shift the bank enables come from the chains, so a scan test keeps no histogram row in any
# case.
# The file is read by the sign-off modes and by the flow from the clock tree stage on (flow/cts.tcl), once the
# scan flops that replace the synthesized ones exist: a constraint on the replaced cells was written out
# with an empty -from list at the floorplan.
set snapshot_registers [get_cells -hierarchical *u_hist.snapshot*]
set histogram_write_data [get_pins -hierarchical *u_hist.u_h*.u_macro/A_DIN*]
set_false_path -hold -from $snapshot_registers -to $histogram_write_data
