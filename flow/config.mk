export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mds
export DESIGN_NICKNAME = mds

# sources
export VERILOG_FILES = $(MDS_RTL_FILES)
export SDC_FILE = constraints/mds_flow.sdc
export MDS_SDC = constraints/mds_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
MDS_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
MDS_SRAM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(MDS_SRAM_DIR)/lef/$(MDS_SRAM).lef
export ADDITIONAL_GDS = $(MDS_SRAM_DIR)/gds/$(MDS_SRAM).gds
export ADDITIONAL_LIBS = $(MDS_SRAM_DIR)/lib/$(MDS_SRAM)_slow_1p08V_125C.lib

# corners; the timing steps read a copy of the SRAM's Liberty (make views) whose A_DOUT limit of
# 6.4e-14 is taken as farads, since the kit's file states it in pF and no buffer could meet it
MDS_VIEWS = $(WORK_HOME)/views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(MDS_VIEWS)/$(MDS_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(MDS_VIEWS)/$(MDS_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(MDS_VIEWS)/$(MDS_SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(MDS_SRAM_DIR)/lib/$(MDS_SRAM)_slow_1p08V_125C.lib

# synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
# the region buffer (128 entries of 35 bits) is built from flops
export SYNTH_MEMORY_MAX_BITS = 8192
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# floorplan
export MDS_UTILIZATION = 53
export MDS_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/pin_order.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/clamps.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/taps.tcl

# placement
export PLACE_DENSITY = 0.62
# The timing-driven placement's repair buffers join no power-domain group, so, kept, they crowd the
# always-on group against the switched region, and its overflow stayed near 0.6 for 12,000 iterations
# (route-6). Its repairs stay virtual, and the resize step buffers the placed design.
export GPL_KEEP_OVERFLOW = 0
# the placement improver after legalization found 297 spacing errors in its own row model among cells that
# check_placement accepts, on the floorplan with turned list macros, and its random improver then stopped
# the stage (bad optional access); legalization alone is kept
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = flow/domains.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/domains.tcl

# clock tree; hold is repaired with a margin for the routed wires and the extraction, since a margin of
# 0.03 ns left 32 hold misses after routing
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
# the tree of route-1 was built of sg13g2_buf_16 alone (the builder's choice without a list), and its clock
# power kept idle power at 23.6%; on route-1's placement, sg13g2_buf_8 alone took the tree's power from
# 24.5 to 15.0 mW for 0.15 ns more insertion delay (4.16 to 4.31 ns). sg13g2_buf_4 at the leaves saved
# another 1.5 mW for 0.3 ns more, and on the turned-macro floorplan the sample clock's port registers then
# sat at 5.6 ns, so the leaves keep sg13g2_buf_8. CTS_ARGS replaces the settings above, so it repeats them
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 -buf_list sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
# The router stops once nothing overflows. On route-6's tree, 10 rounds left 1,115 overflows on 41 nets
# that cross a macro strip where the column gap was full, and 50 allowed rounds ended at none after 15
# (1.6% more wire). Global routing goes on with congestion, and detailed routing stops after a bounded
# number of rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -critical_nets_percentage 0
export DETAILED_ROUTE_END_ITERATION = 12
export POST_GLOBAL_ROUTE_TCL = flow/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = flow/route_fill.tcl
export FILL_CELLS =
# the sign-off command times the layout; the stock metrics reports would only repeat it
export SKIP_REPORT_METRICS = 1
