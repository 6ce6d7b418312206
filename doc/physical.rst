Physical implementation
=======================

The block is implemented flat with OpenROAD-flow-scripts on the IHP SG13G2 platform. The top-level Makefile drives the flow from the repository root and writes everything under ``build/mds/``. The flow's settings are in ``flow/config.mk`` and its own steps are Tcl files in ``flow/``, each hooked into the stock stage that it belongs to. This chapter derives the floorplan, the pin order, the power grid and the clock and constraint structure.

Synthesis
---------

Yosys reads the SystemVerilog through its slang front end. The modules of ``u_sw``, ``u_aon`` and ``u_iso`` keep their hierarchy through synthesis (``flow/synth_keep.tcl``), and everything below them is flattened. After linking, every cell name therefore starts with its domain instance (``u_sw/``, ``u_aon/`` or ``u_iso/``), and the floorplan scripts find a cell's domain by that prefix. ABC runs the flow's area script, which also maps for delay, and the buffers that ABC inserts are removed at the floorplan. The region buffer's 4,480 bits of storage are flops, so the memory limit of synthesis is raised to 8,192 bits. The flow's synthesis maps no clock gates, so ``flow/synth.tcl`` runs the stock script with Yosys's ``clockgate`` just before the flops are mapped. Every group of at least eight flops that share a clock and an enable (the region buffer's storage, the register file, the tap registers and smaller groups) is put behind an ``sg13g2_slgcp_1`` whose test enable synthesis ties low. ``flow/scan_replace.tcl`` connects that test enable to ``test_mode`` at the floorplan, so these gates open in test mode as the wrappers' gates do.

The SRAM's Liberty states the output capacitance limit of ``A_DOUT`` as 6.4e-14 in a file whose unit is the picofarad. No buffer can meet that limit, so the placement and timing steps read a copy (``make views``) in which the value is taken as farads, 0.064 pF. Synthesis reads the kit's file unchanged.

Outline
-------

``flow/outline.tcl`` sizes the core from the synthesized netlist before the floorplan is initialized. The cell area counts every cell except the synthesis buffers, with each flop counted at the area of its scan twin, because the scan step replaces it. The core area is this cell area plus the macro area, divided by the 53% utilization target. The die adds 9.6 um on the west and east and 30.24 um on the north and south, where the supply bars run, and the core is shaped so that the die is 1.5 times as wide as it is high. With the core area A and the margins m\ :sub:`x` and m\ :sub:`y`, the core height h solves 1.5 h\ :sup:`2` + (3 m\ :sub:`y` - 2 m\ :sub:`x`) h = A. The height is rounded up to whole rows (3.78 um), and the width, 1.5 (h + 2 m\ :sub:`y`) - 2 m\ :sub:`x`, to whole sites (0.48 um).

.. list-table:: Outline from the first synthesis of the full RTL
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area (scan flops included)
     - 1.065 mm2, of which 0.906 mm2 in ``u_sw``
   * - Flops
     - 9,779 (their scan twins add 0.142 mm2)
   * - Macro area (ten macros)
     - 1.501 mm2
   * - Core
     - 2,736.5 x 1,776.6 um
   * - Die
     - 2,755.7 x 1,837.1 um
   * - Switched region
     - 1,769.3 um wide, full height
   * - Always-on region
     - 962.4 um wide, full height
   * - List macros
     - two rows (R0 and MX) across the merge channel (``route-0``; turned, one above the other, from ``route-2``)

Regions
-------

The switched region holds two columns of histogram macros (2 x 784.48 um), a gap of at least 80 um between the columns, widened so that the east column starts on a 7.2 um global-route cell edge (84.32 um), and a 342.4 um corridor east of the banks, which makes 1,996 um. The gap keeps no rows, so that it is a routing channel for the nets that cross a row of macros. The corridor holds the region buffer beside the boundary and carries the bank buses past it. ``flow/outline.tcl`` widens the region if the switched cells, at a density of 62%, do not fit in the area that the macros and their halos leave. The always-on region takes the remaining width less a 4.8 um strip that separates the two domains. No row and no cell lies in the strip, so the Metal1 rails of VDD and VDD_SW end apart.

Up to ``route-1`` the corridor was 180 um, sized for the bank buses alone, and the list macros lay in two rows across the east of the always-on region (893 um wide). The region buffer, 128 words of 35 bits in flops with its read multiplexer, took 298,532 um2 of cells on ``route-1``'s placement, against the corridor's 312,000 um2 of rows, so the placer filled the corridor at its density limit and spilled the buffer into the band; the always-on side held 140,000 um2 of cells in about 1.2 mm2 of free rows. The global route of ``route-1`` overflowed, and its detailed route failed, exactly where the bank rows end at the full corridor (runs/route-1.rst). With the list macros turned, the always-on region needs only the clamp strip, 200 um of logic, one turned macro and its halos (461 um), so the corridor takes 220 um of the width that the rows left over: at 400 um it offered 694,000 um2, and the global route of the placed database (``place-6``) had no overflow. Up to ``route-6`` the gap between the columns was 26.72 um. About 400 nets have pins on both sides of a macro row and none east of the bank columns, and with the gap full they went round by the corridor, up to 600 um out of their way. On ``route-6`` those wires left 990 pins over their slew limit on the routed layout, and once the ECO had buffered them a global route overflowed over H5 and H7 after 50 congestion rounds (runs/route-6.rst). The gap of 84.32 um takes its 57.6 um from the corridor, which keeps 594,000 um2 of rows, so the die is unchanged. On the placed database a global route then had 62 router cells over capacity after 5 rounds and none after 6, where ``route-6``'s placement had 3,343 and needed 9. A first try turned L0 and L1 to either side of a vertical merge channel, which enclosed the channel between two 784 um macros; its global route overflowed by 7,455 around the channel (runs/route-2.rst).

The switched region is an exclusive fence (``sw_region``) with the group ``sw_domain``. ``flow/floorplan.tcl`` puts every cell of ``u_sw`` into the group. A cell that the flow adds later (tie cells, port buffers, repair and clock buffers) joins the group when every load that it drives is a switched cell or the data input of a clamp, so a VDD net is never buffered inside the switched region and a switched output is never buffered on VDD before its clamp. ``flow/domains.tcl`` applies this rule before every detailed placement and moves a cell that lies on the wrong side of the fence to the nearest legal side.

The 149 clamps of ``u_iso`` are fixed by ``flow/clamps.tcl`` in a 40 um strip on the always-on side of the boundary, in rows centred on the datapath band. Each clamp takes the width of the larger clamp gate, so that timing repair can grow it in place. The row cutter leaves whole any row that holds a placed cell (ODB-0386), so ``flow/tapcell.tcl`` releases the clamps while it cuts the rows around the macros and fixes them again.

Macros
------

``flow/macros.tcl`` places the macros by name order within their domain (``u_sw/u_hist.u_h0`` to ``u_h7`` are H0 to H7, ``u_aon/u_l0`` and ``u_l1`` are L0 and L1) and fixes them. Each bank has two rows of two macros whose pins face a common 120 um channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Position
   * - H0, H1
     - R0 (pins south)
     - north core edge, west edge and 84.32 um east of H0 (x = 878.4 um)
   * - H2, H3
     - MX (pins north)
     - below H0 and H1, across the 120 um pin channel
   * - H4, H5
     - MX (pins north)
     - south core edge, below H2 and H3's columns
   * - H6, H7
     - R0 (pins south)
     - above H4 and H5, across the 120 um pin channel
   * - L0
     - R270 (pins west)
     - north-east core corner
   * - L1
     - R270 (pins west)
     - south-east core corner

The list macros stand one above the other along the east core edge with their pins facing west, and the always-on logic (merge unit, bus slave, register file and the buffer's read side) lies between them and the clamp strip, 421 um wide over the full height, so no always-on net has to cross a macro. The bus pins on the south edge end 20 um west of L1's halo, since L1 blocks the vertical layers above the south edge. The row arrangement of ``route-0`` and ``route-1`` (L0 and L1 across a horizontal merge channel at the east edge) needs an always-on region of at least 834 um; the turned pair needs 461 um, and the core is widened if even that does not fit. Every macro has a 10 um halo in which no row is kept, and row pieces shorter than two halos, left in the column gap, are removed, since no strap reaches them.

Channel budget
--------------

A macro's signal pins lie on Metal2 along one long edge, and the macro blocks Metal1 to Metal4 over its whole area. The wiring of its pins therefore runs along the channel in front of that edge on the horizontal layers, Metal3 and Metal5, until it reaches the column gap, the corridor or the end of the channel. Metal5 over a macro cannot be reached from the channel, because no vertical layer crosses the macro. The height of a channel is set by the nets that cross a vertical cut through it.

The demand is counted from the pins of the first pass's netlist. The 129 tied pins (``A_BM``, ``A_BIST_BM``, ``A_DLY``) each have a tie cell beside the pin and add nothing to a cut. Each macro has 128 data nets of its own (64 ``A_DIN``, 64 ``A_DOUT``), and a bank shares 90 nets among its macros (64 ``A_BIST_DIN``, 9 ``A_ADDR``, 9 ``A_BIST_ADDR`` and about 8 controls), each of which crosses a cut once. The estimate assumes that the worst cut carries the data nets of two macros and every shared net, 2 x 128 + 90 = 346 nets. In a histogram pin channel these are the two macros of the west column, whose nets pass the pins of the east column on their way to the bank logic. In the merge channel the cut is at the west end, since the east end is the core edge, and the two macros are L0 and L1. Their ``A_DIN`` nets are shared, which lowers the count, but the merge unit's own nets in the channel raise it.

The supply is counted at the global router's capacity. Metal3 and Metal5 have tracks at 0.42 um, 2.38 per um of channel height on each layer. The router's adjustments remove 40% of Metal3 and 15% of Metal5 (``flow/global_route.tcl``), which leaves 3.45 tracks per um. The Metal5 straps of the macro grids stay over the macros and take nothing from a channel. The core grid's via stacks from the Metal1 rails to the TopMetal1 straps do: each stack has a 0.2 um pad on Metal3, which takes one track, and a 0.62 um pad on Metal5, which takes three. A strap has a stack on every rail of its own net, one every 7.56 um of rows, so at each strap the stacks take 4 tracks per 7.56 um of rows, or 0.53 tracks per um. Rows stop 10 um short of each macro. A channel of height H thus offers about 3.45 H - 0.53 (H - 20) = 2.92 H + 10.6 tracks.

.. list-table:: Channel budget (measured figures are from the routed database of the first pass, counting the wires that cross vertical cuts 2 um apart)
   :header-rows: 1

   * - Channel
     - Height (um)
     - Nets at the worst cut
     - Capacity (tracks)
     - Height needed (um)
   * - Histogram pin channel, first pass
     - 100
     - 293 measured (128 on Metal3, 164 on Metal5)
     - 303
     - 97
   * - Histogram pin channel
     - 120
     - 346 estimated
     - 361
     - 115
   * - Merge channel, first pass
     - 200
     - 393 measured (213 on Metal3, 187 on Metal5)
     - 595
     - 131
   * - Merge channel
     - 200
     - 346 estimated
     - 595
     - 115

The histogram pin channels need 115 um for the estimated demand, so they are 120 um high. That sizing counts routing only: the channels also take the hold delay cells of the short paths into ``A_DIN``, which the resizer puts beside the macro pins, and with the macros clocked later (``route-3``) those cells took 6 to 12% more cell area in the channels and the global route after repair overflowed there (runs/route-3.rst). At 100 um the first pass measured 85% of that demand. With 40% of Metal3 removed its global route had 303 tracks for 293 nets and overflowed by one track in a few router cells near that cut (x = 1,037 to 1,138 um), and with 50% removed, as in the earlier placement runs, it had 279. The detailed router, which uses every track, routed the channel without violations. By tracks alone the merge channel needs about 130 um. It is 200 um because it also holds the merge unit. In the first pass its rows held 80,500 um2 of cells, which at the region's placement density of 62% needs 165 um of rows, or 185 um with the halos. The merge channel of these figures is that of ``route-0`` and ``route-1``; from ``route-2`` on, the turned list macros face the open always-on region, and no channel is left between them.

Pin order
---------

``flow/pin_order.tcl`` places every signal pin. Read-channel pins are on Metal3 at the west edge, centred on the datapath band at a pitch of 15.12 um, from south to north:

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 3
     - ``sample_rst_n``, ``rc_wedge``, ``rc_valid``
   * - 4 to 15
     - ``rc_data[0]`` to ``rc_data[11]``
   * - 16
     - ``sample_clk``
   * - 17 to 28
     - ``rc_data[12]`` to ``rc_data[23]``

All other pins are on Metal2 at the south edge, from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Place
   * - switched chains
     - ``scan_sw_in[7]`` to ``scan_sw_in[0]``
     - from 10 um west of the boundary westward, 4.8 um pitch
   * - clamped chain outputs
     - ``scan_sw_out[0]`` to ``scan_sw_out[7]``
     - from 10 um east of the boundary strip eastward, 4.8 um pitch
   * - test and always-on chains
     - ``test_mode``, ``scan_en``, ``scan_aon_in[0]``, ``scan_aon_out[0]``, ``scan_aon_in[1]``, ``scan_aon_out[1]``
     - 20 um further east, then at the bus pitch
   * - bus control
     - ``fabric_rst_n``, ``fabric_clk``, ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[0]`` to ``ahb_haddr[15]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - in order, at most 6 um pitch
   * - bus data
     - ``ahb_hwdata[i]``, ``ahb_hrdata[i]`` for i from 0 to 31
     - interleaved bit by bit, at the same pitch

Power grid
----------

``flow/pdn.tcl`` builds a grid for each domain. Metal1 rails follow the rows. TopMetal1 straps 6 um wide run north to south at a 60 um pitch, VDD and VSS in the always-on region and VDD_SW and VSS in the switched region, and reach both die edges. Metal5 straps 3 um wide at a 12 um pitch cross each histogram macro and meet its Metal4 pins (VDD! and VDDARRAY! on VDD_SW, VSS! on VSS), and vias join them to the TopMetal1 straps above. These macro straps are built in a pass of their own, because pdngen builds no macro grid inside a region domain. The turned list macros have their Metal4 pins (on VDD and VSS) running east to west, under the always-on grid's TopMetal1 straps, which they join by via stacks at each crossing; straps of their own on TopMetal1 would have overlapped the core straps of the other net (56 overlaps in the first try of the turned floorplan). At one strap edge of L0 the pin and strap overlap by 0.37 um, too little for a via, and pdngen reports 64 such crossings (PDN-0110).

``flow/taps.tcl`` adds Metal5 bars in the north and south margins, 12 um for the supplies and 10 um for the ground, 3 um apart, which fills 28 um of the 30.24 um margin: VSS outermost across the whole width, which joins the ground of both grids in metal, and inside it VDD_SW over the switched region and VDD over the always-on region. Each supply enters at four TopMetal2 taps, two on each of the north and south edges, 40 um along the edge and 12 um deep, each over a TopMetal1 strap of its own net:

.. list-table::
   :header-rows: 1

   * - Net
     - Tap positions
   * - VDD_SW
     - the straps nearest a quarter and three quarters of the switched region's width
   * - VDD
     - the straps nearest a sixth and five sixths of the always-on region's width (at a quarter, in the 673 um region of ``route-2``, they came within 110 um of the VSS taps, against the 130 um rule)
   * - VSS
     - the straps nearest the middle of each region

Taps of different nets are at least 130 um apart, and TopMetal2 carries nothing else. ``flow/supplies.tcl`` connects the supply pin of every cell of the switched group, and of every fill or decap cell inside the fence, to VDD_SW and all others to VDD, and prints the counts. It runs before the grid is built and again before every detailed placement, because a region rule of ``add_global_connection`` leaves cells on the first rule's net without a message.

Clocks
------

The clock tree is built per clock of ``sg13g2_buf_8`` (``CTS_ARGS``) with clusters of at most eight sinks, since the kit's fanout limit of eight binds clock nets too, and with buffers at most 200 um apart on the trunk. Without a list the tree builder chose ``sg13g2_buf_16`` for every level, and that tree held 87% of the idle power in ``route-1``; on ``route-1``'s placement the ``sg13g2_buf_8`` tree took 15.0 mW against 24.5 mW (default activity) for 0.15 ns more insertion delay, while ``sg13g2_buf_4`` at the leaves saved 1.5 mW more for another 0.3 ns (runs/route-2.rst). The root clock gates are in the RTL, and each gate of synthesis below them gets a subtree of its own. The tree builder then delays the ungated registers of each clock to the latency of its gated ones. After the tree, ``flow/cts.tcl`` does seven things before the repair:

* Inside each chain of the tree builder's latency-balancing buffers, every buffer but the last becomes an ``sg13g2_buf_1``, whose internal energy is a sixth of ``sg13g2_buf_8``'s at a similar delay with the light load of the next buffer. On ``route-2``'s layout the 328 delay buffers drew 2.43 of the 5.42 mW that the block drew armed but idle, since most of them sit on free-running branches or ahead of the clock gates, and the rest of the tree 1.57 mW (per-instance power of the idle run, runs/route-3.rst). ``route-3`` made 266 of them ``sg13g2_buf_1``. From ``route-4`` the last buffer of a chain becomes an ``sg13g2_buf_4`` where it drives one load (32 chain ends on ``cts-10``), and idle power on ``route-4``'s routed layout is 13.73% against 15.32% on ``route-3``'s.
* Every macro clock pin (``A_CLK`` and ``A_BIST_CLK``) moves to the root of its branch, the output of its clock gate above the tree's buffers, and gets a short tree of its own: an ``sg13g2_buf_8`` beside each macro, driven by one above them. The tree builder and its latency balancer had clocked the histogram macros 0.8 ns after the snapshot registers that write them, and with the macros' hold time of 0.83 ns at the slow corner, hold repair put 2.6 ns of delay cells into the increment's adder (``cts-6``: setup -4.5 ns). Tree buffers that drive nothing afterwards are removed.
* Every cluster of up to eight registers that the tree builder left on a gate's output, on an inner net beside the buffers, or on a net of registers alone that spreads over more than 200 um gets an ``sg13g2_buf_4``; the clusters are at most 80 um across. The clock slew limit of 150 ps at the typical corner was missed on such nets: 356 ps in ``route-0`` at a gate's output, and in ``route-2`` 193 pins up to 516 ps, on 53 register-only nets of 253 to 677 um (almost all the region buffer's) and on one cluster net of 1,157 um. Where the cluster buffers and the tree's own loads would give a net more than eight loads (three nets at 16 in ``route-1``), they are grouped again behind buffers of their own. ``route-3`` put 279 buffers on 119 nets (``route-2``: 41 on 35).
* The ``test_mode`` net, which the flow's constraints hold constant, gets a buffer tree (see Constraints).
* Port registers, those one or more gates behind a read-channel, bus or scan port, are balanced to within 0.12 ns of their clock's mean arrival, in up to six rounds. An early one gets a buffer or a delay cell ahead of its clock pin, and a late one moves to the net above its leaf buffer, at most eight loads on that net. Sign-off allows 0.5 ns with macros (1.5 ns in shift mode, where the scan ports' registers spread over 1.54 ns in ``route-1``), but it compares early-derated arrivals with the late-derated mean, which costs 5% of the latency on each side, and routing moved one register 0.15 ns further than placement estimated.
* Each histogram macro's clock is delayed by a chain of ``sg13g2_buf_2`` ahead of its own clock buffer until it arrives 0.5 ns before the mean arrival of the 64 registers that its ``A_DOUT`` pins reach directly or through one cell (the bank's read registers). On ``route-2``, clocked by the short tree alone, the macros were 1.5 ns before the bank registers on the routed layout, and the write data, computed from those registers through the increment's adder in one cycle, missed setup by 1.43 ns at H0's ``A_DIN``, while the read path into the same registers kept 1.58 ns. The 0.5 ns are left for the hold of the short paths into ``A_DIN``: at 0.2 ns (``cts-8``) hold repair put 593 more delay cells into the pin channel of H0 to H3, and the first global route overflowed in 2,273 router cells (runs/route-3.rst). Most of those cells sat on the paths from the snapshot registers, whose datapath branch arrives about 1.1 ns before the bank branch; from ``route-4`` those paths have no hold check (below), and the 0.5 ns serve the bank registers' own paths into ``A_DIN``: with the chain of ``sg13g2_buf_2``, which is slower in proportion at the fast corner, the macros and the bank registers arrive together there (2.08 and 2.06 ns on ``cts-9``), and those paths keep 0.10 ns of hold without delay cells. On the routed wires the chain does not hold its aim: the tree step measures on the placement's estimate, which puts the macros' long clock net later than its extracted wires do, and on ``route-4``'s base layout the histogram macros' clock pins arrive 1.1 to 1.2 ns before the bank registers at the slow corner (H5: 3.605 against 4.731 ns), so that the write data into H5's ``A_DIN`` misses setup by 0.52 ns while the read data keep 1.07 ns or more. The ECO's edits therefore measure each macro on the extracted wires and put ``sg13g2_buf_1`` cells (about 0.11 ns each at the slow corner) ahead of the buffer that drives its clock pin, by half the difference between the worst setup slack of its outputs and of its inputs, so that both sides keep the same margin; the fast corner's hold slack at the macro's inputs bounds the delay, with 0.15 ns of it kept, and binds first on ``route-4``: H2 gets two cells and H4 and H5 one each, with 0.21 to 0.39 ns of hold at the histogram macros' inputs. A failing input whose worst path has an edge slower than 1.0 ns, the repair's own limit, does not count, since the slew repair after the edits changes that path. On ``route-6``'s base layout, edges of up to 7.3 ns on nets routed round a macro row held H5's inputs at -4.411 ns, and without that rule H5 took the ten buffers that the edit allows, while its other inputs keep +0.108 ns.
* The snapshot registers of the histogram unit load only when no flush of their previous contents is pending or running, since a close that comes earlier (a ``STOP`` a few cycles after a strobe) is held until that flush has written its row. So no histogram macro writes at an edge where the snapshot changes, and the snapshot changes at the earliest one cycle after a write. ``constraints/mds_exceptions.sdc`` therefore takes no hold check from the snapshot to the macros' ``A_DIN``, the constraints' one false path inside a clock. Assertions beside the bank sequencer check the condition in every bench run on the RTL, ``make snapshot-hold`` runs them with closes 1 to 4 cycles apart, with and without a histogram read, and ``make test-snapshot-hold`` fails on an RTL copy whose snapshot loads at every close. The file is read by the sign-off modes and by ``flow/cts.tcl`` after the flow's SDC, since the floorplan's scan replacement destroys the synthesized flops that it names. On ``cts-9``'s database 851 of the 1,600 delay cells in the two pin channels lay on these paths (runs/route-4.rst).
* ``clock_tree_built`` is set and the SDC is read again, so that the port budgets refer to the mean arrival of the built tree. Setup and hold are then repaired at the slow and fast corners, hold with a margin of 0.1 ns, and the cells are legalized.

Netlist edits of these steps go through the timer (``replace_cell``, ``connect_pin``, ``insert_buffer``) or are followed by a new estimate of the parasitics before the next buffer goes in: a buffer inserted after a reconnect and before the next estimate stopped the stage (EST-0104). ``flow/pre_cts.tcl`` makes every detailed placement from the tree on sort new buffers into their domain first. The tree builder adds dummy loads that drive nothing, and a cell that drives nothing joins the domain of the cells that drive it, so the buffers above a dummy load stay in the switched group.

The insertion delay is set by the depth of the gated branches: the root gate, the trunk across the 2 mm switched region with a buffer every 200 um, a gate of synthesis and its two or three levels. The latency balancer brings every other register of the clock to that depth. In ``route-2`` (``cts-7``, slow corner, estimated wires) the sample clock's registers arrive at 3.90 to 4.95 ns with a mean of 4.57 ns, and the fabric clock's at 2.81 to 3.11 ns with a mean of 2.94 ns, against 4.1 and 3.0 ns in ``route-1`` and 2.6 ns before the gates of synthesis; the wider switched region and the smaller buffers add about 0.5 ns to the sample clock. The latency costs margin where sign-off applies the 5% derate to the whole latency: the port registers' spread (0.45 ns of the 0.5 ns allowed at 4.6 ns) and paths between branches that share little of the tree. The targets per branch, with their reasons, and what the tree stage of ``route-3`` (``cts-9``, slow corner, estimated wires) gave:

.. list-table::
   :header-rows: 1

   * - Branch
     - Target (slow corner)
     - Reason
     - ``cts-9``
   * - port registers of each clock
     - within 0.12 ns of the clock's mean
     - sign-off's port skew of 0.5 ns, less the derate on both sides and the change that routing makes
     - 4.66 to 4.84 ns sample (42 registers, mean 4.77 ns), 3.02 to 3.47 ns fabric (133, mean 3.13 ns); 33 registers delayed and 24 moved up
   * - histogram macros
     - 0.5 ns before the mean of the registers that take their read data
     - the write data runs from those registers through the increment's adder in one cycle, so a macro clocked earlier takes that time from the adder (``route-2``: 1.5 ns early, setup -1.43 ns at ``A_DIN``); the read path into the same registers gives up what the write path gains (1.58 ns to spare in ``route-2``); the 0.5 ns are for the hold of the short paths into ``A_DIN``, whose delay cells otherwise fill the pin channels (``cts-8`` at 0.2 ns)
     - 4.05 to 4.16 ns against targets of 4.03 to 4.20 ns (from 3.83 to 3.88 ns on their short tree), 22 delay buffers; 1,447 hold buffers in the stage
   * - list macros
     - before the merge unit's registers
     - the read path wants the macro early, and the fabric clock's 10 ns period leaves the write data room (``route-2``: the paths into and out of L0 and L1 kept 2.5 ns)
     - on their short tree (0.9 ns before the branch mean in ``cts-7``)
   * - gated and ungated registers of a clock
     - the tree builder's balance
     - paths between branches; what remains is repaired as skew
     - the balancer's chains, now of ``sg13g2_buf_1`` inside

Constraints
-----------

The SDC is arranged by clock and interface. ``constraints/mds_clocks.sdc`` holds the clocks, uncertainties, derates and fanout limit, and ``constraints/mds_ports.sdc`` the drivers and loads, port budgets, resets and crossings. Each mode file sets the periods, reads the clocks, sets its case analysis and then reads the ports, since the port budgets count from the clock arrival that the case analysis decides.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Clocks
     - Case analysis
   * - ``mds_func.sdc``
     - functional
     - 8.333 and 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST memory enables 0
   * - ``mds_sw_off.sdc``
     - VDD_SW off
     - 8.333 and 10 ns
     - as ``func``, and every clamp enable pin 1
   * - ``mds_shift.sdc``
     - scan shift
     - 50 ns both
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mds_mbist.sdc``
     - memory BIST
     - 8.333 and 10 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``mds_flow.sdc``
     - implementation
     - 8.333 and 10 ns
     - ``test_mode`` 0

Outside the shift mode, ``constraints/mds_scan_ports.sdc`` gives the scan ports 40% of each functional period, the share that the 20 ns scan budget takes of the 50 ns shift period, so that no port is left unconstrained in any mode. The implementation SDC holds ``test_mode`` at its functional value and leaves ``scan_en`` free, so that the flow also repairs the shift paths, and gives it the same share. A run that left ``test_mode`` free as well timed the test-mode reset bypass at the functional period and stopped with thousands of reset pins to repair (``cts-4``, runs/route-2.rst), which the shift mode clocks at 50 ns. Since a constant net gets no slew or fanout repair, ``flow/cts.tcl`` builds the ``test_mode`` net a buffer tree of its own: clusters of up to eight loads by location, the switched and always-on loads apart, each buffer named without a hierarchy prefix so that it joins the domain of its loads (250 loads and 46 buffers in ``route-2``). The clock crossings are bounded to 8.333 ns (50 ns in shift) without clock latency and have no hold check. Each reset takes an input delay on its own clock, the bus budget for ``fabric_rst_n`` and the read channel's for ``sample_rst_n``, so recovery and removal are checked at every flop that it resets directly. Only the first stage of each reset synchronizer has no removal check, since it takes a release at any time and the second stage samples it a cycle later.

Scan
----

Every flop is swapped for its scan twin at the floorplan, before the power grid, because scan_replace fails on this kit once the grid exists (``flow/scan_replace.tcl``). The scan enable of every flop is the port ``scan_en``, and the clock gates are opened by ``test_mode``. After global placement ``flow/scan_stitch.tcl`` stitches eight chains on the switched domain's flops and two on the always-on domain's, each domain's flops cut into stripes of equal count from west to east. A chain runs north through the west half of its stripe and back south through the east half, so both ends lie near the scan pins on the south edge. No chain ends on a synchronizer's first stage. The ECO's edits (``flow/eco_netlist.tcl``) move the end of a chain that ends on a flop without a reset, on a synchronizer's first stage, or on a flop whose clock comes through two clock gates: the nearest flop up the chain that has a reset and whose clock comes from the port's tree or from one gate on it becomes the last, and the flop after it takes its place. So every scan output is known once the domain has been reset (on ``route-7`` chain 4 ended on a snapshot flop, and ``scan_sw_out[4]`` stayed unknown in the four-state simulation), and the last flop, a port register, stays on a branch that the gate feed below can move (on ``eco-12`` the new end ``count[159]`` sat below a synthesis gate below the datapath's root gate, 0.414 ns after the sample clock's mean). Where no such flop is up the chain, a flop with a reset that already ends it stays, and otherwise the nearest flop with a reset serves. The last flop of a switched chain drives its clamp in ``u_iso``, so ``scan_sw_out`` leaves through the clamps as every other switched signal does. ``make scan-shift`` shifts a pattern through every chain of the placed netlist, and ``make test-scan-shift`` shows the same script failing on a broken chain.

Antenna repair
--------------

The kit's antenna diode cell has a diode to its own supply rail as well as one to VSS. In the switched region that rail is VDD_SW, so a diode on a net that VDD or an input port drives would feed the switched rail while it is off. Antenna repair must therefore place no diode on VDD_SW for such a net, and the legalizer cannot put a diode outside the switched group beside a switched gate either. The stock repair of the global route stage is turned off, and ``flow/route_antennas.tcl`` repairs with layer jumpers alone, with a 20% margin on the antenna ratio. Jumpers left 103 nets in ``route-0`` and 127 in ``route-1`` over the ratio, most of them long Metal4 wires after detailed routing. Two runs with the stock diode repair stopped on diodes that found no legal site (DPL-0036), the second with the fence opened during the repair (runs/route-1.rst): a diode joins no placement group, so its legalization may not put it inside the exclusive fence beside a switched gate. The ECO stage therefore places diodes itself (``flow/eco_antennas.tcl``): it reads the checker's report of the routed database, puts one ``sg13g2_antennanp`` at each gate pin over the ratio, in the gate's own group, and routes the net again. A macro pin's diode goes just outside the macro's nearest edge: placed at the macro's corner, up to the macro's length of 784 um from the pin (to ``eco-5``), such diodes were joined to the net through Metal5 and did not count for the gate's lower layers. It does so when the net's drivers are on the gate's side of the boundary, and also for an always-on gate whose net the switched side drives, since such a net never rises above VDD and a diode to VDD cannot conduct. A switched gate on a net driven from the always-on side or a port gets no diode, and such nets stay listed. On ``route-1``'s database this placed 125 diodes for 133 pins, all legal, and on ``route-2``'s 290. From ``route-3`` on the global route stage runs the same script after the jumpers, on the checker's report of the global route's wires, so that detailed routing starts with the diodes: on ``route-2`` the jumpers left 270 nets at global route and the detailed route 272, and the ECO stage's diodes, placed after detailed routing, took a full detailed route again. The ECO stage keeps the script for what the detailed route leaves. The incremental global route of the nets that the diodes' legalization moved congested on ``route-3`` (1,994 router cells against 47 at the stage's first route), so from ``route-4`` the global route stage routes the whole design again after the diodes, with its congestion iterations, and puts jumpers into that route (26 congested cells on ``grt-8``). The diodes then no longer match the wires: 127 nets stayed over the ratio on the new route's estimate and 145 after detailed routing. The ECO stage does not route globally in full after its repairs, since on ``eco-4`` that moved the wires that the repairs had sized for; its diodes serve what the checker finds on the routed wires, before every wire is routed again. A round of diodes after the detailed route, in the route stage's own process, was tried on ``route-4``'s layout without new guides and left 5,606 violations after three rounds. From ``eco-8`` the ECO stage runs such a round after its own detailed route, in a process of its own (``flow/eco_antenna_round.tcl``, ``flow/eco_route_antennas.tcl``): diodes by the domain rule at the gate pins that the checker finds on the final wires, with the filler out, an incremental global route around them and the wires of the nets of new or moved cells removed, so that those nets get guides, then the filler back and the detailed router again. On ``eco-7``'s routed database it took 117 nets over the ratio to 9 (5 of them where the domain rule allows no diode) and the router to 0 violations after 14 rounds, in 46 minutes at five threads (from ``route-7`` the rounds run at twelve); without the incremental route the router left the diodes' pins unconnected (DRT-0206) (runs/route-4.rst). From ``eco-9`` the closing round (below) cuts the nets that the domain rule leaves: their switched gates move behind a switched buffer just inside the fence, fed by an always-on buffer just outside it (a port's net: a switched buffer beside the port), so that a diode is then allowed on each side, and a second round of diodes follows the closing round; ``eco-9`` passes the sign-off's antenna check. ``make antenna-domains`` checks the final database for a diode on VDD_SW whose net has an input port or a driver off VDD_SW.

Routing
-------

Signals are routed on Metal2 to Metal5. The global router keeps 50% of Metal2's tracks free for the cell and macro pins, 40% of Metal3's and 15% of Metal4's and Metal5's, routes without timing weights (the timing-driven route took 30 minutes against 5 for the same result), and the detailed router uses tracks at 0.48 um in x and 0.42 um in y, on the cells' grid. Filler cells go in before detailed routing (``flow/route_fill.tcl``), without the decap cells, whose Metal1 breaks M1.b beside some neighbours, and those inside the fence take VDD_SW. The stock repair of antennas after detailed routing is off, since each round would reroute the block. Global routing goes on with congestion, because the router's usage count can underflow on some placements (runs/grt-underflow.rst); the overflow that remains is read from the congestion report of the stage's last route. Detailed routing stops after 12 rounds. The ECO stage (``make eco``) works on the routed database in sessions of its own, with the global router's layer capacities of the flow (``flow/grt_layers.tcl``): an extraction, the edits and the repairs, then the detailed route, a round of antenna diodes, the closing round and a second round of diodes (below). Both read the routed wires as the sign-off reads them: the stage's own extraction, with the capacitance scaled by 1.12 for the slow corner and by 0.88 for the fast corner (max and min RC, the scale of the sign-off's parasitics files), and the placement's estimate with the same scale for every net that it adds or changes. With that scale the ECO's extraction of ``route-4``'s base layout gives setup -2.528 ns, the sign-off's own figure; at one capacitance for both corners (to ``eco-6``) the repair met a hold margin that the sign-off then missed by 0.073 ns. The extraction runs in a process of its own (``extract``), since the extractor reorders the wires that it reads (below); the first session (``edits``) reads it, delays the clock of each macro whose inputs miss setup (below), brings the port registers to their clock's mean latency (``flow/eco_edits.tcl``, below), gives each port register that is still more than 0.25 ns early a chain of ``sg13g2_buf_1`` ahead of its clock pin once the new trees are measured, removes the buffers that are left without a load and places the antenna diodes of the routed wires (``flow/eco_antennas.tcl``), so that the repairs time the nets with the diodes' load: placed after the repairs (``eco-6``), the diodes added 4 to 9 fF to nets of the histogram increment's adder and the write data into H5's ``A_DIN[62]`` reached the sign-off 0.73 ns later than on the base layout. The second session (``repair``) repairs slew, capacitance, setup and hold on the extracted wires of every net that the edits left alone and on the placement's estimate of the others, which the resizer keeps current for each net that it adds or changes. On the placement's estimate alone (``eco-6``) the write data into H5's ``A_DIN[62]`` read +0.357 ns where the extracted wires give -0.159 ns, since the estimate puts the macros' long clock net later than its wires do; with the global router's estimate the resizer legalized its new buffers while it updated the parasitics, outside the switched group, and the hold repair stopped on 330 of them (DPL-0036). An antenna diode's pin is no timing endpoint in either session (``set_false_path -to`` the diodes' pins): a diode has no arc and no function, and under the flow's unclocked ``set_max_delay`` from ``scan_en``, which no sign-off mode times, a diode on that net was the worst endpoint of ``eco-6``'s setup repair, which stopped after 42 moves. The repair holds every net to a 1.0 ns edge (the ECO's own limit, not a sign-off constraint), takes the non-default rule off the root net of every clock branch (on ``route-4`` the detailed route's last 10 violations were Metal2 spacing and shorts against such nets of the always-on region, and on ``eco-6``, where only those had lost the rule, the router's hot spots lay around the root nets of the switched region's gates), removes every signal wire, and writes the result as its variant's global route. A repair in the session of the edits stopped with EST-0104, since the estimator marks every net that a database edit touches after its first estimate and a repair refuses to start while such marks stand. The flow's own detailed route stage then routes the result in a new process, with 20 rounds (``flow/eco.mk``), followed by filler, finish and GDS.

The ECO stage ends with a closing round on its own routed database (``flow/eco_close.tcl``, from ``eco-9``), between the two rounds of antenna diodes, for what the detailed route leaves. It works on the extraction of the final wires, written by a process of its own: the extractor puts the wires that it reads into its own order, and the detailed router read such wires back with diagonal steps at off-track macro and port pins and stopped (DRT-1010 on 62 nets in the first trial on ``eco-8``'s database, as in the trials of kept wires on ``route-1``'s). The round's edits, on those wires: a clock pin over 0.20 ns at the slow corner gets its own ``sg13g2_buf_4`` halfway from its driver (``u_aon/u_merge.h_offset[12]``, 120 um from its leaf buffer, read 0.241 ns there and 170 ps at the typical corner); each load pin over its slew limit or within 2% of it gets a buffer beside it, and each driver over or within 2% of its slew or capacitance limit, or a load pin whose edge is mostly its driver's, an ``sg13g2_buf_8`` beside the driver for all its loads (on ``route-7`` the read multiplexer's ``sg13g2_nand3_1`` ``u_sw/_57273_`` drove 248 fF over 600 um with buffers only at its far pins, and the sign-off found 3.34 ns edges and setup -0.567 ns) (the list comes from the ranked report, since the report of violators missed L1's ``A_DOUT[19]`` 0.5 fF over its limit on ``eco-10``), since the repair sizes by its own estimate of a net, which the routed wires beside the congested list macros exceed (L1's ``A_DIN[26]`` at 0.953 ns over 550 um of wire from a buffer that the estimate found strong enough); every gate pin over the antenna ratio gets a diode by the domain rule, a switched gate on a net that the always-on side drives gets a cut (its net's switched gates behind a switched buffer just inside the fence, fed by an always-on buffer just outside it, or for a port's net a switched buffer beside the port, with diodes on both sides where the rule now allows them), and a gate whose diode the router joined only above the long wire gets a buffer halfway to its driver; and a hold delay cell on a failing setup path goes when the hold slack through it exceeds 2.5 times its earliest delay plus 0.1 ns (on ``eco-8``: three cells, among them ``hold33875`` on H5's write data). The nets that the edits change lose their extracted wires and take the placement's estimate, and the round repairs slew and capacitance, then setup by sizing alone with 0.15 ns of margin (with buffering allowed, the first trial's repair strung 47 ``sg13g2_buf_1`` on a side path of the region buffer, and the bus read data then missed setup by 1.96 ns on the routed wires), then hold with 0.06 ns without setup violations. The legalization moves only new, resized and moved cells, and only the nets whose pins changed or moved get an incremental global route and lose their wires before the router runs with the route stage's arguments; every other wire stays. The round ends with an extraction of the final wires, after the database is written, for its log. A second closing round follows the second round of diodes (from ``eco-10``), with one more edit: every register whose ``D`` still misses setup, where the hold slack at its ``D`` and the setup slack at its ``Q`` leave room, takes its clock from a chain of new ``sg13g2_buf_4`` on its leaf net, one for each 0.12 ns of the miss (useful skew). On ``eco-9`` sizing alone found no move for the region buffer's drop counters, whose capture clock arrives 0.52 ns before their launch clock; with 18 such buffers for 23 registers the final wires gave -0.023 ns. A first round of this kind names its cells ``close_``, the second ``close2_``. From ``eco-12`` the second and third rounds give the nets that their own route leaves over the antenna ratio a round of diodes before they write their database (``MDS_CLOSE_ANTENNAS``), since ``route-7``'s third round left two such nets. A third round with the second's settings (``close3_``) follows it in ``make eco`` from commit b533479: on ``eco-10`` the second round's own repairs had moved a path that it had not listed (``region_drops[15]``, +0.005 ns before the round and -0.022 ns after it), and a third and a fourth round on ``eco-10``'s route gave ``eco-11``, which passes the sign-off. A fourth round (``close4_``, ``make eco_close4``) runs when the third leaves a miss, with the second's settings and a limit margin of 10% (``CLOSE4_SETTINGS`` in ``flow/eco.mk``). On ``route-9`` the read multiplexer's ``sg13g2_nand3_1`` ``u_sw/_57672_``, which has no larger size, drove a 2.29 ns edge into a long wire, 9% under its limit. The 2% margin left it to sizing, and the sign-off found the bounded read crossing at -0.091 ns. The fourth round put an ``sg13g2_buf_8`` beside it, and on that round's final wires the crossing reads +0.02 ns. The rounds' worst setup figure also counts the flow's own unclocked limit from ``scan_en``, which no sign-off mode times, so ``scripts/close_needed.sh`` can call a round for it alone.

The port registers, as the sign-off counts them (the registers on timed paths from every input but the clocks, ``test_mode`` and ``scan_en``, and to every output: 47 of the sample clock and 137 of the fabric clock in mode ``func``), are measured in the ECO against their clock's mean latency over all of its registers on the extracted wires. On ``route-4``'s layout the late ones were ungated registers below the end of the tree builder's latency chain and the registers of two clock gates of the bus slave. Each clock's late ungated port registers get a short tree of their own: a feed buffer (``sg13g2_buf_2``) beside a tap of the latency chain, a root and a leaf ``sg13g2_buf_8`` for each cluster of up to eight registers. A clock gate whose port registers are late on average gets a feed buffer of its own from an earlier tap, which moves its whole branch. The latency chain's taps lie above the root gates, so a gate below another gate takes its feed from an earlier buffer of that gate's own branch, which keeps the upper gate's enable; on ``eco-12`` a synthesis gate below the datapath's root gate took a tap of the chain, and its 13 registers lost the root gate's enable. The tap is chosen so that its extracted arrival plus the new tree's delay, measured on the global router's estimate after legalization, meets the clock's mean, and chosen again once in a second round. The incremental route holds no route for a new net until it ends, so it ends and starts again before each estimate; without that the new trees measured with no wire (0.35 against 0.67 ns on the sample clock's tree in ``eco-6``). An early port register gets a delay cell ahead of its clock pin. The target is the mean itself, with 0.25 ns allowed before a register is moved, since the sign-off allows 0.5 ns and measures on its own extraction, whose means lay 0.03 to 0.09 ns before the ECO's on ``route-4``. On ``route-2`` a ``detailed_route`` called in the repairs' session reported one violation in its last round, while the database that it wrote gave 18,415 minimum-area and 9 spacing markers in the sign-off command's routing check, and the router's own checker found 209 shorts and minimum-area markers on it in one 20 um square (runs/route-3.rst). The flow's metal fill step is not enabled, so the block is handed over without metal fill and the SoC's fill covers it.

Make targets
------------

Each flow stage keeps its database while a digest of its inputs is unchanged (``scripts/stage_key.sh``): the previous stage's digest, the stage's own Tcl files and its part of ``flow/config.mk``. A fresh checkout with new file dates therefore keeps every stage whose inputs are the same, and a changed input reruns its stage and every later one. The flow runs at six threads, and detailed routing at fourteen, since the results depend on the thread count, and the route stage's digest holds its thread count. The ECO stage is eight stages of this kind, each with a database of its own in the variant's results: ``eco_repair`` (extraction, edits and repairs, ``5_1_grt.odb``), ``eco_route`` (the flow's detailed route, ``5_2_drt.odb``), ``eco_antenna1``, ``eco_close1``, ``eco_antenna2``, ``eco_close2`` and ``eco_close3`` (the rounds, each on a copy of the previous part's database; the third closing round has the second's settings) and ``eco`` (filler, metal fill and GDS); their digests also hold the part's settings from ``flow/eco.mk`` and its thread count. The whole flow to sign-off took 5 h 16 min on this machine for ``route-7``, and a run that stops between parts goes on from the first part whose digest is missing or changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``finish``
     - the stock stages with the hooks above, each after the one before; ``finish`` writes the final database and netlist and the GDS, without metal fill
   * - ``make signoff``
     - ``make finish``, then ``signoff run signoff/mds.toml`` in every mode and every own check with its damaged case (``scripts/signoff.sh``); it fails if the command or any own check fails
   * - ``make ci-flow``
     - synthesis through detailed placement (``make ci-place``), then ``check-flow`` on that database
   * - ``make check-flow``
     - each mode's SDC read on the database in a session of its own (``check-flow-MODE``, the flow's SDC as mode ``flow``): ``check_setup`` must be clean and no name may match nothing; macros fixed, inside the core, on the 5 nm grid and apart; every supply pin on a net and every supply net fed by pins and connected; then the floorplan check (``check-flow-floorplan``)
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``: outline and utilization, macro orientation and edges, halos and the boundary strip, domain membership and supplies, clamp positions, pin sides, TopMetal2 taps, signal layers and scan chains
   * - ``make scan-shift``, ``four-state``, ``layout-checks``, ``idle-power``, ``ir-maps``
     - the project's own checks of the final layout (see the verification chapter); each has a ``test-`` target that runs it on a damaged input and succeeds only if the check fails
   * - ``make timing``
     - timing of every mode at both corners with estimated parasitics, with propagated clocks once a tree is built
   * - ``make congestion``
     - a global route of the placed database and its congestion report
   * - ``make image``
     - a picture of the layout of ``STAGE``
