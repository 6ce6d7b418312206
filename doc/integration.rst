Integration notes
=================

Zhytomyr-MDS is delivered as a hard block, ``mds``, with its GDS, LEF abstract, Liberty views at the slow, typical and fast corners, gate-level netlist, SPEF, SDC by mode, UPF and the pin order of its read-channel and bus edges. ``make handoff`` builds all of them into ``build/handoff/`` from a clean checkout. The block is flat. Its switched region, on VDD_SW, takes the west part of the core and its always-on region, on VDD, the east part, both at full height. The read channel abuts the west edge, and the bus and test ports enter on the south edge. This chapter lists what the SoC must provide and respect.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Taps
     - Use
   * - VDD
     - 1.2 V
     - four, over the always-on region
     - bus slave, registers, power control, merge unit, clamps, L0 and L1
   * - VDD_SW
     - 1.2 V, switched outside the block
     - four, over the switched region
     - equalizer, detectors, histogram counters, H0 to H7, region builder, region buffer storage, sample-side registers
   * - VSS
     - 0 V
     - four, two over each region
     - shared ground, joined in metal inside the block

The power switch of VDD_SW is in the drive's power IC, outside the block. The block has no switch, no switch control output and no isolation library cells, so VDD_SW comes from the SoC, which turns it off and on under firmware control in the order given under Switched supply off below. VDD and VSS must stay up while the block is in use, since the list is read from VDD with the scanner off. Both rails run at the same voltage, so no level shifters are needed.

The UPF (``constraints/mds.upf``) describes the two domains, the three supplies and the clamp strategy. The SoC's UPF must connect VDD_SW to the output of its switch and VDD and VSS to its always-on supplies.

Supply taps
~~~~~~~~~~~

Each supply enters at four TopMetal2 taps, two on the north edge and two on the south edge, twelve in all. A tap is 40 um along the edge and 12 um deep and lies at the die edge over a 6 um TopMetal1 strap of its own net, to which an array of TopVia2 joins it. Below the taps, Metal5 bars in the north and south margins carry each domain's current along the edge, with VSS outermost across the whole width (Power grid, in the Physical implementation chapter). ``flow/taps.tcl`` places each tap on the TopMetal1 strap of its net nearest the point that the table gives, so the positions follow the outline. The north and south taps of a pair have the same x position.

.. list-table::
   :header-rows: 1

   * - Net
     - Terminals, north and south
     - On the strap nearest
     - Centre x from the floorplan of route-2 (um)
   * - VDD_SW
     - ``VDD_SW_north_1``, ``VDD_SW_south_2``
     - a quarter of the switched region's width
     - 534.6
   * - VDD_SW
     - ``VDD_SW_north_3``, ``VDD_SW_south_4``
     - three quarters of the switched region's width
     - 1,494.6
   * - VSS
     - ``VSS_north_5``, ``VSS_south_6``
     - the middle of the switched region
     - 984.6
   * - VDD
     - ``VDD_north_7``, ``VDD_south_8``
     - a sixth of the always-on region's width
     - 2,094.6
   * - VDD
     - ``VDD_north_9``, ``VDD_south_10``
     - five sixths of the always-on region's width
     - 2,574.6
   * - VSS
     - ``VSS_north_11``, ``VSS_south_12``
     - the middle of the always-on region
     - 2,364.6

At route-0 the south taps span y = 0 to 12 um and the north taps y = 1,825.08 to 1,837.08 um. Taps of different nets are at least 130 um apart, and at route-0 the closest are 170 um apart edge to edge. The SoC must feed every tap, because the grid and the drop figures assume four sources on each net.

In the database each tap is a terminal of its own, named as in the table, and VDD_SW has no other terminal. The GDS labels the taps with the same names. The hand-off netlist script joins each supply's taps into one port in a copy of the database, so the netlists have the three supply ports VDD, VDD_SW and VSS, and the abstract gives each supply one pin with a port at each of its taps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Requirement
   * - ``sample_clk``
     - sample clock, 120 MHz (8.333 ns), 20 MHz in scan shift
     - from the read channel at the west edge, asynchronous to ``fabric_clk``
   * - ``fabric_clk``
     - HCLK, 100 MHz (10 ns), 20 MHz in scan shift
     - from the SoC's fabric
   * - ``sample_rst_n``
     - reset of the sample domain, active low
     - asserted asynchronously and released at any time, low for at least 4 ``sample_clk`` cycles with the clock running
   * - ``fabric_rst_n``
     - HRESETn, active low
     - asserted asynchronously and released synchronously to ``fabric_clk``, low for at least 4 ``fabric_clk`` cycles with the clock running

The two clocks are asynchronous, and the block synchronizes every crossing. The SoC's constraints must keep them asynchronous or bound the paths between them as the hand-off SDC does. The root clock gates are inside the block, so the SoC's clock tree ends at the two clock pins. The Liberty models give the minimum and maximum clock tree path of each clock pin.

``fabric_rst_n`` resets the bus slave's address phase straight from the port, so its release is timed at those flops against ``fabric_clk`` with the bus budget, as recovery and removal. Outside test mode ``sample_rst_n`` reaches only the reset and ready synchronizers and the sticky reset request. It takes the read channel's budget, which binds in test mode, where it resets every sample flop directly. A fabric reset also sets ``CLAMP`` and ``HOLD`` and so resets the sample domain. What each reset does is in the Resets section of the Interface chapter.

The ten SRAM macros hang on short clock trees of their own from the roots of their branches, so they are clocked earlier than the registers of their domain. The list macros stay at that early point, which meets their input hold time without hold buffers at their pins. Each histogram macro's clock is delayed from there to 0.5 ns before the mean arrival of the bank registers that take its read data, which shares the cycle between the read path into those registers and the write data computed from them (Clock tree, in the Physical implementation chapter). The paths from the histogram unit's snapshot registers into the histogram macros' write data have no hold check, since the snapshot loads only when no flush of its previous contents is pending and so never changes at an edge where a macro writes (``constraints/mds_exceptions.sdc``, with its reason); the hand-off SDC carries the same exception. The skew that results is a designed figure, and it is in the README's table of targets and results with the run that measured it. It is internal to the block and needs nothing from the SoC.

Ports and boundary timing
-------------------------

The port budgets are the specification's. Each counts from the mean arrival of its clock at the block's registers, as the sign-off does, and every minimum delay is 0. The constraints assume an ``sg13g2_buf_2`` driving each input and a load of 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Clock
     - Budget outside the block (ns)
   * - ``sample_clk``
     - west, Metal3
     - 
     - 
   * - ``rc_data[23:0]``, ``rc_valid``, ``rc_wedge``, ``sample_rst_n``
     - west, Metal3
     - ``sample_clk``
     - input 3.75
   * - ``fabric_clk``
     - south, Metal2
     - 
     - 
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``, ``fabric_rst_n``
     - south, Metal2
     - ``fabric_clk``
     - input 5.0
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - south, Metal2
     - ``fabric_clk``
     - output 5.0
   * - ``irq``
     - south, Metal2
     - ``fabric_clk``
     - output 4.0
   * - ``scan_sw_in[7:0]``, ``scan_sw_out[7:0]``
     - south, Metal2, at the domain boundary
     - ``sample_clk``
     - 20 in shift, 3.333 in the other modes
   * - ``scan_aon_in[1:0]``, ``scan_aon_out[1:0]``
     - south, Metal2
     - ``fabric_clk``
     - 20 in shift, 4.0 in the other modes
   * - ``test_mode``, ``scan_en``
     - south, Metal2
     - static
     - held by case analysis

The west edge holds 28 pins at a pitch of 15.12 um, centred on the datapath band, and the south edge 115 pins. Their order is in the Pin order section of the Physical implementation chapter, and ``make handoff-pins`` writes it with the planned centres. Each pin is 0.2 x 0.8 um on Metal2 or 0.8 x 0.2 um on Metal3, which meets the minimum metal area without a wire. The slave does not read ``ahb_htrans[0]`` or ``ahb_hwdata[31:26]``, which may be driven or tied.

The constraints in ``constraints/`` read the mean arrival from the sign-off's own procedures, so they cannot be read outside it. ``make handoff-sdc`` writes each mode's constraints at each corner with every budget as a number from the clock edge at the port, moved by the layout's mean clock arrival (Constraints, under Hand-off views). The SoC takes the boundary timing from those files or from the Liberty models.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for signals, with Metal2 to Metal5 routed, and Metal5 and TopMetal1 for its grid. The SoC may route TopMetal2 across the block away from the taps, keeping the kit's TM2.bR spacing of 5 um to a tap where either line is wider than 5 um and they run side by side for over 50 um. Nothing else may cross the block. The abstract obstructs Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 open.

Fill and metal density
----------------------

The block is handed over without metal fill. The flow's fill step is not enabled (``USE_FILL`` is unset), so the final database is the routed one, and the GDS holds the standard-cell fillers but no metal or active fill. The SoC's fill at chip level must therefore cover the block's area on every layer. The block needs fill kept out only on TopMetal2 at the twelve taps. For the same reason the sign-off's DRC deck did not check metal density, and the density over the block is first checked by the SoC's own DRC after its fill.

Supply drop and idle power
--------------------------

The static drop of each rail is computed from its four taps, held at 1.2 V (0 V for VSS), with the power of the bench's ``workload`` run on the final netlist at the typical corner, with parasitics estimated from placement, scaled by 1.25. That run is a sustained scan with a word in every sample cycle, every detector firing, histogram updates in every wedge and a merge pass of 64 regions against a full list. The drop during memory BIST is computed at its own power in mode ``mbist``. The drop counts from the taps, so the SoC's drop up to the taps adds to it, and the chip's budget must leave the block its share of the specification's limit.

Idle power is the standard-cell power, macros aside, of the bench's ``idle`` run against its ``workload`` run, on the final netlist at the typical corner in mode ``func``, with the same parasitics. In the idle run the scanner is armed (state WAIT), both rails are up and both clocks run, and no word, strobe or bus transfer arrives.

The limits and the measured figures are in the README's table of targets and results, which names the run. On ``route-5``, the layout of one ``make signoff`` from a clean checkout that passes the sign-off command, the drop at 1.25 times full-rate power is 0.2145% on VDD, 0.4968% on VDD_SW and 0.4481% on VSS, VSS drops 2.164% during memory BIST (VDD 0.463%, VDD_SW 0.462%), and idle power is 14.09% of full-rate standard-cell power (3.608 of 25.598 mW). On ``eco-11``, the trial layout that passed the sign-off command before it, the drop at 1.25 times full-rate power is 0.214% on VDD, 0.493% on VDD_SW and 0.449% on VSS, VSS drops 2.158% during memory BIST (VDD 0.462%, VDD_SW 0.464%), and idle power is 14.18% of full-rate standard-cell power (3.633 of 25.619 mW). On the ECO layout of run ``eco-7`` the drop at 1.25 times full-rate power is 0.21% on VDD, 0.49% on VDD_SW and 0.45% on VSS (base layout of ``route-4``: 0.24%, 0.49%, 0.44%). During the bench's memory BIST run VSS drops 2.154% on ``eco-7`` (``route-4``'s base layout: 2.08% at the run's own 94.4 mW, of which 80.1 mW is in the macros), worst at (611, 1,550) um in the pin channel of H0 to H3, in the west part of the switched region away from the VSS taps at the middle of each region; VDD and VDD_SW stay under 0.5% (``route-2``: the same 2.08% at 96.2 mW, worst in the south-west corner beside H4). For the SoC this means that BIST is the block's heaviest load on VSS, above the 2% that the specification allows for full-rate operation, so the SoC's own VSS drop up to the taps must be budgeted for the BIST case, or BIST run while the rest of the chip is quiet. Idle power is 13.95% of full-rate standard-cell power on ``eco-7`` (3.56 of 26.35 mW with the macros) and 13.73% on ``route-4``'s base layout, within the 15% limit.

Switched supply off
-------------------

Firmware runs the power-down and power-up sequences of the Power sequences section of the Interface chapter through ``PWR_CTRL`` and ``PWR_STATUS``. The SoC may cut VDD_SW or stop ``sample_clk`` only after firmware has seen ``PWR_STATUS.ISOLATED`` and set ``HOLD``. On power-up VDD_SW must be up before firmware clears ``HOLD`` and then ``CLAMP``. A clamp request waits by itself until the sample domain has drained, the region buffer is empty and the merge is idle, so the last wedge's regions are in the list before the clamps close. A fabric reset sets ``CLAMP`` and ``HOLD``, so VDD_SW may rise together with VDD at power-on.

The clamps are 149 always-on gates in ``u_iso``, one on every signal from VDD_SW to VDD. Each gives the AND of its signal with the inverted clamp enable, so a clamped signal reads 0. The enable is the flat net ``clamp_enable``, driven from the always-on power control. While VDD_SW is off every output is driven from VDD. The bus slave and ``irq`` work as usual, so the always-on registers and the defect list read normally, while sample-side registers and histograms answer ERROR and ``PWR_STATUS.READY`` reads 0. ``scan_sw_out`` reads 0 through its clamps. ``make four-state`` checks on the final netlist that no output and no always-on flop becomes unknown with every VDD_SW net unknown.

Test
----

``test_mode`` opens every clock gate, takes each domain's reset straight from its port and forces the clamps and the hold bit off, so VDD_SW must be on during test. ``scan_en`` selects shift. Both clocks shift at 20 MHz, each chain on its own domain's clock, and ``test_mode`` and ``scan_en`` must be low in functional operation.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Ports
     - Clock
     - Flops a chain at route-0
   * - switched (VDD_SW)
     - 8
     - ``scan_sw_in[7:0]``, ``scan_sw_out[7:0]``
     - ``sample_clk``
     - 1,021 or 1,022
   * - always-on (VDD)
     - 2
     - ``scan_aon_in[1:0]``, ``scan_aon_out[1:0]``
     - ``fabric_clk``
     - 799

No chain crosses a domain, and ``scan_sw_out`` leaves through the clamps. ``make scan-shift`` shifts a pattern through every chain of the final netlist. Only the shift is a mode of the constraints, so capture in test mode is not timed on its own. During shift the histogram macros' enables come from the chains, so the macros may be written with chain data: firmware clears the histograms after a scan test.

Memory BIST runs in functional mode and is started by firmware, ``BIST_CTRL.START`` for L0 and L1 on ``fabric_clk`` and ``SCAN_CTRL.BIST_START`` for H0 to H7 on ``sample_clk``. The second needs VDD_SW on and the scanner in IDLE, and both may run at once. Each controller runs March C- and checkerboard through the macros' BIST ports in under 10,000 cycles of its clock and reports in ``BIST_STATUS``, ``SCAN_STATUS`` and ``BIST_CYCLES``, and the end of the L0 and L1 run raises ``BIST_DONE`` in ``IRQ_STATUS``. The registers are in the Interface chapter. BIST leaves the macros' contents undefined, so firmware clears the list and the histograms afterwards. Mode ``mbist`` of the constraints times the BIST paths, and ``make mbist-sim`` runs both controllers on the final netlist.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database, by default the flow's ``6_final.odb`` and ``6_final.gds`` and the floorplan geometry of the same run. The make variables ``HANDOFF_DB``, ``HANDOFF_GDS`` and ``HANDOFF_OBJECTS`` name other sources, and a view is rebuilt whenever its source changes. The scripts are in ``flow/handoff/``, and each view that can be checked is checked by the target that builds it. ``make test-handoff`` runs every check once more on a damaged input, which it must reject. The figures in this section are from run route-0, whose layout is not signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Checked by
   * - Layout
     - ``mds.gds``
     - copy of the flow's GDS
     - count of fill shapes
   * - Abstract
     - ``mds.lef``
     - ``abstract.tcl``, from the database
     - read back with the kit's technology LEF, pins compared with the routed block
   * - Timing models
     - ``lib/mds_slow.lib``, ``lib/mds_typ.lib``, ``lib/mds_fast.lib``
     - ``write_timing_model``, one session for each corner, mode ``func``
     - port checks against the routed block's, at the same corner
   * - Netlists
     - ``mds.v`` (simulation), ``mds_pwr.v`` (LVS)
     - ``write_verilog``
     - read by the constraint and model checks
   * - Parasitics
     - ``spef/mds_slow.spef``, ``spef/mds_typ.spef``, ``spef/mds_fast.spef``
     - ``extract_parasitics`` with the platform's rules
     - scale of each corner
   * - Constraints
     - ``sdc/mds_MODE_CORNER.sdc``, twelve files
     - the mode's SDC on the final layout, written with numbers
     - read alone on the hand-off netlist
   * - Power intent
     - ``mds.upf``
     - ``constraints/mds.upf`` with the names of the flat netlist
     - against the database's supply connections and clamps
   * - Pin order
     - ``mds_pin_order.csv``
     - ``flow/pin_plan.tcl``, which also places the pins
     - against the routed block's pins

Layout
~~~~~~

The GDS is the flow's stream of the final layout, with the kit's cells and the SRAM layouts merged in. It contains the standard-cell fillers but no metal or active fill, because the flow leaves the density fill step off. The target counts the shapes on the kit's fill datatype on every layer, and route-0 has none, so the SoC's fill must cover the block. Each TopMetal2 tap carries a label of its own (``VDD_SW_north_1``, ``VSS_south_6`` and so on), as its terminal has in the database, while the abstract, the netlists, the Liberty views and the UPF name the supplies VDD, VDD_SW and VSS.

Abstract
~~~~~~~~

The LEF is a ``CLASS BLOCK`` macro of the die's size (2,755.68 x 1,837.08 um at route-0). Every signal pin has the routed block's shape on its layer at its edge, Metal3 on the west and Metal2 on the south. An input pin states the gate area of the cells that it drives and an output pin the diffusion area of its driver, both taken from the kit's cell LEF, so that the SoC's antenna check counts them. The supplies are three pins: VDD and VDD_SW (``USE POWER``) and VSS (``USE GROUND``), each with one port at each of its four TopMetal2 taps (40 x 12 um). The TopMetal1 strap ends that also reach the die edge are not pins, because the supplies enter only at the taps.

Obstructions cover Metal1 to Metal5 and TopMetal1 over the whole outline, apart from a clearance of one minimum spacing around each signal pin within a strip along its edge. TopMetal2 has no obstruction, so the SoC can route TopMetal2 across the block, keeping the kit's TM2.bR spacing to the taps. The abstract has no internal wiring, no obstruction on cut layers and no metal area of the wires behind the pins.

The check reads the kit's technology LEF and the abstract into an empty database, reads the routed database beside it and compares the size, every pin's name, layers and boxes, and the supplies' taps. It also requires an obstruction on every layer up to TopMetal1, none on TopMetal2 and none over a pin. At route-0 all 146 pins (143 signal pins and three supplies) agree. The damaged case moves ``rc_data[5]`` by 1 um and drops ``irq``, and gives three differences.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session that loads only that corner: the kit's standard-cell Liberty and the SRAM view of the corner, the corner's SPEF and the hand-off SDC of mode ``func`` at the corner. With several corners in one session, the fast model would take the slow corner's delays. The SDC is read without its ``set_driving_cell`` lines, because the model would count the port's driver into every arc, and the SoC times its own drivers. ``write_timing_model`` then gives setup and hold arcs for each input against its clock, a clock-to-output arc with tables by load for each output, and the minimum and maximum clock tree path of each clock pin (1.65 and 2.74 ns for ``fabric_clk``, 1.19 and 2.21 ns for ``sample_clk``, at the slow corner of route-0). An input's capacitance includes its wire inside the block.

The script then turns the supply terminals into ``pg_pin`` groups (VDD and VDD_SW as ``primary_power``, VSS as ``primary_ground``) with their ``voltage_map``, and gives every signal pin the supply of the cells at its port as ``related_power_pin``. An input that no cell reads (``ahb_htrans[0]`` and ``ahb_hwdata[31:26]`` at route-0) takes the supply of the region at its pin. A comment at the top of each file states the database, the SPEF, the clocks and the port budgets of the constraints.

The model leaves out the following:

- power, since it has no leakage or internal power groups;
- OCV derates, which ``write_timing_model`` sets aside, so the SoC applies its own;
- every mode but ``func``, since ``test_mode`` and ``scan_en`` are held by case analysis and carry only their capacitance;
- slew dependence of the checks, which are scalars;
- recovery and removal of ``fabric_rst_n``, which appear as setup and hold arcs;
- design-rule limits (maximum transition and capacitance) on the pins;
- the bounds between the two clocks, which count without clock latency. The clamp enable's path to ``scan_sw_out`` appears as a ``fabric_clk`` arc that includes the latency, so it is pessimistic by that latency. The SoC's constraints must carry the same bounds between the clocks.

The check times a few port checks twice at each corner, once on the routed block with its SPEF and once on the model inside a top with the same ports, both under the model's constraints without derates, and requires them to agree within 20 ps. The damaged case times the fast model against the block at the slow corner and fails on all 13 checks.

.. list-table:: Slack of port checks at the slow corner, block and model (route-0)
   :header-rows: 1

   * - Port
     - Check
     - Block (ns)
     - Model (ns)
   * - ``ahb_hwdata[0]``
     - input setup
     - 0.109
     - 0.109
   * - ``ahb_hwdata[0]``
     - input hold
     - 1.425
     - 1.425
   * - ``ahb_haddr[2]``
     - input setup
     - 2.318
     - 2.318
   * - ``rc_data[0]``
     - input setup
     - 2.976
     - 2.976
   * - ``rc_data[0]``
     - input hold
     - 1.146
     - 1.146
   * - ``ahb_hrdata[0]``
     - output setup
     - 4.681
     - 4.682
   * - ``ahb_hrdata[0]``
     - output hold
     - -0.095
     - -0.095
   * - ``irq``
     - output setup
     - 5.569
     - 5.570
   * - ``scan_sw_out[0]``
     - output setup from ``sample_clk``
     - 0.996
     - 0.997
   * - ``scan_sw_out[0]``
     - output setup from ``fabric_clk`` (not judged)
     - 3.470
     - 1.525

At the typical and fast corners every judged check also agrees within 1 ps. The path from ``fabric_clk`` to ``scan_sw_out[0]`` is 1.29 ns pessimistic at the typical corner and 0.94 ns at the fast corner. The negative hold slack of ``ahb_hrdata[0]`` at the slow corner is without derates and against the hand-off SDC's mean arrival, and it is the routed block's own, which the model reproduces.

Netlists
~~~~~~~~

``mds.v`` is the final netlist for simulation, without fill, decap, tap and antenna cells (at route-0 only fill cells, 167,086 of them). ``mds_pwr.v`` is the netlist for the SoC's LVS, written with ``-include_pwr_gnd``, so that every cell's supply pins are connected and the module has the ports VDD, VDD_SW and VSS. Only the fill cells are left out of it, since they hold no device in the kit's CDL. Decap and antenna cells stay. In the database each TopMetal2 tap is a terminal of its own and VDD_SW has no other, so the script first joins each supply's taps into one port in a copy of the database. Without that, the netlist would have twelve supply ports and VDD_SW would be connected to none of them. Both netlists are flat, and the hierarchy of the RTL survives only in the name prefixes ``u_sw/``, ``u_aon/`` and ``u_iso/``. The SRAM models are the kit's, and no SDF is written.

Parasitics
~~~~~~~~~~

The platform's OpenRCX rules describe one nominal corner. The SPEFs therefore come from one extraction of the final layout with those rules, with via resistances from the technology LEF and coupling below 0.1 fF grounded:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mds_typ.spef``
     - the nominal extraction
   * - ``mds_slow.spef``
     - the same, with every ground and coupling capacitance scaled by 1.12 and resistance unchanged
   * - ``mds_fast.spef``
     - the same, with every capacitance scaled by 0.88 and resistance unchanged

These are the parasitic corners of the sign-off timing, about 11% from nominal, and not extractions with corner rules. The kit's maximum and minimum rule sets for LibreLane differ from nominal by 15 to 19% in capacitance and by about 21% in resistance, and a SoC that signs off at those corners must extract the block itself. The target checks that one net's total capacitance stands in the stated ratio in each file. The SPEFs hold the 75,812 signal nets of route-0 and no supply net.

Constraints
~~~~~~~~~~~

There is one SDC for each mode and corner, since the port budgets count from the mean clock arrival at the registers, which differs between corners. Each file is made in a session of its own. The mode's SDC is read on the final database at the corner with the clock tree built, the SPEF is read after it, and the sign-off's own procedure gives each clock's mean arrival at its registers. OpenSTA's ``write_sdc`` then writes the constraints as the timer holds them, and every port delay that counted from a register's clock pin is written as a number from the clock's edge at the port. An input delay becomes the budget plus the mean arrival, and an output delay the budget less it. Each file states that it is generated, by which script, from which mode's SDC and at which corner, with the mean arrivals that it used. It holds the clocks, uncertainties, propagated clocks, port delays, loads and drivers, case analysis, derates, the fanout limit and the exceptions, with object lists expanded. The reasons for the case analysis and the exceptions are the comments of the mode's SDC in ``constraints/``.

.. list-table:: Mean clock arrival at the registers (route-0, the same in every mode)
   :header-rows: 1

   * - Corner
     - ``sample_clk`` (ns)
     - ``fabric_clk`` (ns)
   * - slow
     - 2.323
     - 2.773
   * - typ
     - 1.474
     - 1.727
   * - fast
     - 0.995
     - 1.131

The sign-off counts each budget from the register nearest the mean, at its own early and late arrival, while the hand-off files count from the mean itself, so the two can differ by that register's offset from the mean and by the derate spread. The check reads every file with the kit's Liberty and ``mds.v`` alone and requires no sourced file, no variable, no reference pin and no message from the reader. The damaged case is the mode's own SDC, which depends on the sign-off's procedures and fails.

Power intent
~~~~~~~~~~~~

``mds.upf`` is ``constraints/mds.upf`` with the RTL hierarchy resolved for the flat netlist. PD_SW lists its cells by name (65,153 at route-0: the switched placement group, with the flow's buffers and the eight histogram macros), the isolation strategy lists the 149 clamps with their outputs, and the isolation signal is the flat net ``clamp_enable``. Names are written in the escaped form of the flat netlist.

The check evaluates the UPF with its commands recorded and then holds it to the database. Every supply port must be a terminal of the block and every supply net a supply net, and every PD_SW element must exist with its power pin on VDD_SW and its ground pin on VSS. Every other cell, fill aside, must be on VDD and neither in the switched group nor named ``u_sw/``. The clamps must lie outside PD_SW and be enabled from the isolation signal through buffers alone, and every net from PD_SW to the rest of the block must end at a clamp. Route-0 passes with 65,153 cells in PD_SW and 10,616 in PD_AON. The damaged case puts one flop of the switched group on VDD and fails. In the database VDD_SW has no terminal of that name, only its four taps. The UPF has no power switch, which is outside the block, and no retention or level shifters, since both rails run at the same voltage.

Pin order
~~~~~~~~~

``mds_pin_order.csv`` lists the read-channel and bus pins with their side, order along the edge, name, layer and planned centre in um. It is written from ``mds_pin_plan`` in ``flow/pin_plan.tcl``, the procedure that places the pins, with the floorplan geometry of the same run. The west edge holds 28 pins on Metal3, counted from south to north, and the south edge holds 115 pins on Metal2, counted from west to east. The check requires every pin of the list on its layer and edge within one database unit of its planned position along the edge, the same order on each edge and no other signal pin on either edge. Pin sizes are compared by the abstract's check, not here. At route-0, whose geometry was read from its own database, all 143 pins agree, and the damaged case moves ``rc_data[3]`` by 7.56 um and fails.
