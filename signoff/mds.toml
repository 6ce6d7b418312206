include = "signoff/mds.limits.toml"
design = "design.json"

# a stage other than the final one can be judged while working: -D stage=4_cts -D variant=base
[vars]
stage = "6_final"
variant = "eco"

# the final layout is the ECO's (make eco), built on the flow's routed database
[files]
synth = "build/mds/results/ihp-sg13g2/mds/base/1_2_yosys.v"
odb = "build/mds/results/ihp-sg13g2/mds/$variant/$stage.odb"
gds = "build/mds/results/ihp-sg13g2/mds/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the deck's main rules; the extra (maximal) rules are left out, as a release of over 10,000 cells leaves
# them out: on route-2's GDS the main rules ended in 15 minutes each, while the extra rules, which the deck
# runs in one thread, had not ended after 2 h 40 min
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/mds_func.sdc"]

[[mode]]
name = "sw_off"
sdc = ["constraints/mds_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mds_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mds_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_sw_out*", "scan_aon_out*", "scan_sw_in*", "scan_aon_in*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "rc_*"
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]

# each reset takes the budget of the interface that it comes with
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "sample_rst_n"
input_ns = [0.0, 3.75]

# outside shift the scan ports keep the 40% share of each period that the 20 ns budget is of 50 ns
[[timing.port]]
name = "scan_sw_*"
modes = ["func", "sw_off", "mbist"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "scan_aon_*"
modes = ["func", "sw_off", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a file whose unit is the
# picofarad, a limit that no cell's input meets; these pins are held to the SDC's limits instead
[[timing.macro_pin]]
name = ["u_aon/u_l*.u_macro/A_DOUT*", "u_sw/u_hist.u_h*.u_macro/A_DOUT*"]
reason = "A_DOUT's capacitance limit in the SRAM's Liberty is 6.4e-14 pF, below any cell input; the flow reads it as 0.064 pF"

# AHB-Lite inputs that the slave does not need: htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which
# the slave treats alike, and no writable field lies above bit 25
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes only htrans[1], and no writable field lies above bit 25"

# clock-domain crossings; the sample domain also takes its reset from the power controller
[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_pwr.u_ready_sync.data_out", "u_aon.u_rbuf_rd.record_binary[2]", "u_aon.u_rbuf_rd.record_read_pointer", "u_aon.u_rbuf_rd.region_binary[7]", "u_aon.u_rbuf_rd.region_read_pointer", "u_aon.u_regs.access_request", "u_sw.u_ctrl.access_acknowledge", "u_sw.u_ctrl.sample_drained", "u_sw.u_ctrl.sample_ready", "u_sw.u_rbuf.record_write_binary[2]", "u_sw.u_rbuf.record_write_pointer"]
reason = "Gray-coded buffer pointers, the access request and acknowledge toggles and the drained and ready levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_regs.access_address", "u_aon.u_regs.access_write", "u_aon.u_regs.access_write_data", "u_sw.u_ctrl.access_read_data"]
reason = "register access words held from the request toggle until the acknowledge returns, and taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sw.u_rbuf.record_store", "u_sw.u_rbuf.region_store"]
reason = "region buffer words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_aon.u_reset_sync.*"]
reason = "fabric reset synchronizer"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_aon.u_ahb.*"]
reason = "the bus slave's address phase takes HRESETn straight from the port, since AHB-Lite releases it synchronously to HCLK; its release is timed against fabric_clk with recovery and removal checks"

[[crossing]]
scheme = "other"
from = ["sample_rst_n", "u_aon.u_pwr.clamp_state", "u_aon.u_pwr.hold_request"]
to = ["u_sw.u_ctrl.*"]
reason = "the sample domain's reset is the port reset, the clamp and the hold request together; it asserts asynchronously and is released through the two-flop reset synchronizer, and the ready level is held low by the same reset"

[[crossing]]
scheme = "other"
from = ["u_aon.u_pwr.clamp_state"]
to = ["scan_sw_out*"]
reason = "the clamp enable changes only with the switched domain drained and idle, and scan_sw_out carries data only in test mode, where the clamps are forced off"
