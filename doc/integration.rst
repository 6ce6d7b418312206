Integration notes
=================

Zhytomyr-MDS is delivered as a hard block, ``mds``, with its GDS, LEF abstract, Liberty views at the slow, typical and fast corners, gate-level netlist, SPEF, SDC by mode, UPF and the pin order of its read-channel and bus edges. ``make handoff`` builds all of them into ``build/handoff/`` from a clean checkout. This chapter lists what the SoC must provide and respect.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Entry
     - Use
   * - VDD
     - 1.2 V
     - four TopMetal2 taps, two on the north edge and two on the south, at a quarter and three quarters of the always-on region's width
     - bus slave, registers, merge unit, clamps, L0 and L1
   * - VDD_SW
     - 1.2 V, switched
     - four TopMetal2 taps placed the same way over the switched region
     - equalizer, detectors, histograms H0 to H7, region buffer
   * - VSS
     - 0 V
     - four TopMetal2 taps, at the middle of each region on both edges
     - shared ground, joined in metal inside the block

The power switch of VDD_SW is in the drive's power IC, outside the block. The block contains no isolation library cells. Its clamps are always-on NOR gates in ``u_iso``, enabled from the always-on register ``PWR_CTRL.CLAMP``. TopMetal2 belongs to the SoC apart from the twelve taps. Keep 5 um between a SoC TopMetal2 line and a tap where either is wider than 5 um and they run side by side for over 50 um.

The UPF (``constraints/mds.upf``) describes the two domains, the three supplies and the clamp strategy. The SoC's UPF must connect VDD_SW to the output of its switch and VDD and VSS to its always-on supplies.

Clocks and resets
-----------------

``sample_clk`` (120 MHz) and ``fabric_clk`` (100 MHz) are asynchronous to each other, and the block synchronizes every crossing. ``sample_clk`` and every ``rc_*`` pin must come from the read channel, which abuts the west edge, with the 3.75 ns input delay that the SDC states. ``fabric_rst_n`` is HRESETn and must be released synchronously to ``fabric_clk``. ``sample_rst_n`` may be asynchronous. Both must be held low for at least four cycles of their own clock.

The root clock gates are inside the block, so the SoC's clock tree stops at the clock pins. The block's insertion delay is reported in runs/ for each clock.

Test
----

``test_mode`` opens every clock gate, takes the resets straight from their ports and forces the clamps and the hold bit off. In shift mode (``test_mode`` and ``scan_en`` high) both clocks run at 20 MHz. The switched domain's eight chains run from ``scan_sw_in`` to ``scan_sw_out`` on ``sample_clk``, and the always-on domain's two chains from ``scan_aon_in`` to ``scan_aon_out`` on ``fabric_clk``. No chain crosses a domain. Memory BIST runs in functional mode through registers (``BIST_CTRL`` and ``SCAN_CTRL.BIST_START``).

Firmware
--------

The power sequences and the register map are in the Interface chapter. Firmware must stop a scan and wait for ``PWR_STATUS.ISOLATED`` before the rail is cut, and must clear the histograms after any BIST run or power-up.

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
