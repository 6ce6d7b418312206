Fifth full pass (route-4): the snapshot's hold exception and a full global route after the diodes
=================================================================================================

Run ``route-4`` takes the gated netlist from synthesis through the floorplan and placement of ``route-2`` and ``route-3`` (unchanged scripts) with the clock tree step of ``route-3`` and three changes that follow from route-3's figures. The RTL gains one assertion and no logic. Synthesis removes the assertion's formal cell, but the netlist is not the same as route-3's: the sign-off command counts 55,595 synthesized cells (route-3: 55,544), and synthesis's own net and cell names are numbered anew, so placement was run again.

Diagnosis of route-3
--------------------

Route-3 did not converge in detailed routing (360 violations after 12 rounds, in and beside both histogram pin channels). Its global route reported two things:

* **Hold delay cells in the pin channels.** On ``cts-9``'s database (route-3's tree with its hold repair), every ``sg13g2_dlygate4sd3_1`` inside the two pin channels was traced to the worst hold path through it at the fast corner (``make channel-cells STAGE=4_cts``, ``scripts/channel_delay_cells.tcl``). Of the 706 cells in the channel of H0 to H3 (11,529 um2) and the 894 in the channel of H4 to H7 (14,582 um2), 410 and 441 lay on paths from the snapshot registers (``u_sw/u_hist.snapshot``) into the macros' ``A_DIN`` pins, three cells to a path (after the register, after the adder's ``xnor2`` and ahead of the pin). A further 133 and 141 cells carried paths from the bank registers (``bank_read_data``) to ``A_DIN``, which share the adder with the snapshot's; those registers arrive with the macros at the fast corner (2.06 and 2.08 ns), and their own paths keep 0.10 ns of hold without a delay cell (``bank_read_data[511]`` to H7's ``A_DIN[62]``). Most of the rest are scan-shift paths into ``SCD`` pins. On ``route-2``'s tree, with the macros clocked 1.5 ns earlier, the snapshot's paths already held 458 delay cells in the channels.
  The snapshot registers are clocked by the datapath branch, which arrives 1.1 ns before the bank branch (route-2: 3.41 against 4.51 ns at the slow corner), and the macros' hold time on ``A_DIN`` is 0.35 to 0.38 ns at the fast corner. A macro clock set for the write data's setup from the bank registers therefore always leaves the snapshot's short paths short.
* **Congestion after the diodes.** The stage's first full global route overflowed in 47 router cells. After the antenna diodes, the incremental route of the nets that the legalization of the diodes moved reported 1,994 congested router cells, 1,213 of them on edges of zero capacity over the macros (for example a net at x = 770 um, y = 1,634 um over H0), which a full route with congestion iterations does not produce.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-3
   * - No hold check from the snapshot registers to the histogram macros' ``A_DIN`` (``constraints/mds_exceptions.sdc``, read by every sign-off mode and by the flow from the clock tree stage on). The snapshot changes only when a wedge closes, strobes come at least 32 cycles apart, and a flush writes its row 4 cycles after the close (7 behind a histogram read), so no macro writes at an edge where the snapshot changes. An assertion beside the bank sequencer in ``rtl/mds_hist.sv`` checks that condition in every bench run on the RTL (the bench's 14 items pass with it), and ``make snapshot-hold`` / ``make test-snapshot-hold`` run the histogram unit alone with closes 32 cycles apart (passes, 6 rows written) and 4 cycles apart (the assertion fails at the first flush write)
     - 851 of the 1,600 delay cells in the two pin channels on the snapshot's paths
   * - The tree builder's delay chains end in an ``sg13g2_buf_4`` where the end drives one load
     - idle power 15.32%, 0.32 points over the limit, with 62 chain ends of ``sg13g2_buf_8`` at about 15 uW each in idle
   * - After the antenna diodes the whole design is routed globally again with the stage's congestion iterations, and the jumpers are put into that route
     - 1,994 congested router cells after the incremental route of the diodes' moves

Tree (cts-10)
-------------

Placement was run again on the renumbered netlist (same scripts as ``place-6``). The tree step of ``route-3`` then gave:

* 275 delay buffers inside the builder's chains made ``sg13g2_buf_1``, 32 chain ends with one load made ``sg13g2_buf_4``;
* macro clock pins on 2 branch roots with 12 buffers of their own; 344 cluster buffers on 148 gate outputs and inner tree nets; 46 buffers on the ``test_mode`` net;
* port registers: 87 delayed and 19 moved above their leaf buffer. After the last round the sample clock's 42 port registers arrive at 4.893 to 5.629 ns (mean 5.012 ns) and the fabric clock's 134 at 3.197 to 3.626 ns (mean 3.313 ns). Two sample registers, ``u_sw/u_ctrl.word_valid`` and ``wedge_strobe``, were moved above their leaf buffer in the first round and came out later (5.36 to 5.63 ns), since the upper buffer stands far from them, and their upper net was then full, so they stayed 0.62 ns after the mean;
* the histogram macros clocked at 4.434 to 4.536 ns against targets of 4.449 to 4.502 ns (their read registers' means 4.949 to 5.002 ns, less 0.5 ns), with 9 delay buffers;
* hold repair inserted 2,086 delay cells (``cts-9``: 1,447), but in the two pin channels there are now 380 and 420 ``sg13g2_dlygate4sd3_1`` (``cts-9``: 706 and 894), of 6,205 and 6,858 um2 (``cts-9``: 11,529 and 14,582), by ``make channel-cells STAGE=4_cts``. None of them lies on a path from the snapshot; the largest groups are scan-shift paths into ``SCD`` pins of the snapshot, counter and bank registers, and cells whose worst path runs from the bank registers to ``A_DIN``.

At the end of the stage, with placement-estimated wires, the worst setup slacks are -0.635 ns on the bounded crossing into ``u_sw/u_ctrl.access_read_data[0]``, -0.265 ns in the sample clock (``u_sw/u_det_env.level[8]``) and -0.011 ns in the fabric clock; the write data into ``A_DIN`` keeps +1.011 ns (``bank_read_data[273]`` to H4) and the read path out of ``A_DOUT`` +1.051 ns.

Global route (grt-8)
--------------------

* First full route: 31 congested router cells after 5 congestion iterations and 17 after 10 (``grt-7``: 43), then 32 after the incremental routes of the repairs, all at x = 2,420 to 2,540 um, y = 790 to 1,145 um, beside the list macros; none in the histogram pin channels.
* Repair after global route: setup from 932 violating endpoints to -0.016 ns on one endpoint (``grt-7``: -0.390 ns on 10), 275 cells sized up and 33 buffers inserted; hold from 1,075 endpoints to +0.027 ns with 21 delay cells (RSZ-0064: the 0.1 ns margin not reached everywhere).
* Antennas: jumpers, then 216 diodes on 200 nets by the domain rule (9 gate pins left, switched gates on nets driven from the always-on side). The full route after the diodes ended with 26 congested router cells (29 after 10 iterations; ``grt-7``'s incremental route: 1,994). On that route the checker found 217 nets over the ratio, the jumpers of the second round took 92 of them, and 127 nets remain at the global route's estimate, since the diodes had been placed for the first route's wires.
* The stage took 48 min 39 s.

Timing of the global route's database in mode ``func`` (``MDS_PARASITICS=global_routing make timing STAGE=5_1_grt MODES=func``, wires estimated from the global route): setup -0.545 ns at the slow corner (the bounded crossing into ``access_read_data[45]``), -0.16 ns in the sample clock (H5's ``A_DIN[62]``), -0.21 ns in the fabric clock (``u_aon/u_rbuf_rd.fifo``); hold -0.200 ns (``u_aon/u_merge.h_limit``, fabric clock) and -0.03 ns on the removal check of the sample side's reset synchronizer outputs. The repair's own figures were taken before the full route after the diodes, which moved wires.

Detailed route (route-4)
------------------------

The flow's route stage at ten threads from ``grt-8``'s guides took 1 h 41 min. Violations after each round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``route-4``
     - 31,338
     - 12,000
     - 11,104
     - 1,032
     - 229
     - 140
     - 113
     - 91
     - 59
     - 51
     - 45
     - 45
     - 10
   * - ``route-3``
     - 37,379
     - 13,360
     - 12,287
     - 2,341
     - 1,218
     - 816
     - 764
     - 658
     - 621
     - 581
     - 427
     - 404
     - 360

After round 5 the 140 violations were Metal2 spacing (98) and shorts (35) with a few on Metal3 to Metal5, spread over the always-on region (x = 2,200 to 2,600 um, y = 800 to 1,000 um, where the global route had its few congested cells) and single spots in the switched region; none in the histogram pin channels. After round 10, 41 of the 45 were Metal2 spacing or shorts between a clock net with the tree's non-default rule (``clknet_0_u_aon/merge_clock``, ``clknet_0_u_aon/_4364_``, ``clknet_1_0_0_u_sw/_39591_`` and others, double spacing) and a signal or supply net. All 10 that the last round left are of that kind, at three spots of the always-on region: (2,222, 538), (2,378, 592) and (2,401, 838) um. The checker found 145 nets over the antenna ratio on the routed wires.

Sign-off figures of route-4 (base variant)
------------------------------------------

The sign-off command ran on the base variant with ``--only size,structure,placement,macros,grid,routing,antenna,power,ir,lvs,parasitics,corners,slack,clocks,electrical,drc`` (``build/signoff/route4_base``, 35 minutes at four jobs beside the ECO stage), and the project's own checks beside it on the same database (``STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-3`` base
     - ``route-4`` base
   * - routing
     - fails: 338 Metal4, 15 Metal2 and 3 Metal3 shorts, 50 spacing, 2 cut spacing
     - fails: 5 Metal2 shorts and 2 Metal2 spacing markers at two spots, (2,222, 538) and (2,401, 838) um, each between a clock root net with the tree's non-default rule (``clknet_0_u_aon/_4364_``, ``clknet_0_u_aon/merge_clock``) and a signal net
   * - lvs
     - 4 shorts
     - 2 shorts, the same two pairs of nets
   * - drc (main rules)
     - 29 markers
     - 1 marker, M2.b at (2,400.89, 838.11) um, the second spot
   * - antenna
     - 87 nets
     - 145 nets (worst 317.9 on Metal2 at the output buffer ``output1625``); the diodes at global route were placed for the first route's wires, and the full route after them and the detailed route moved those wires
   * - setup, slow corner
     - -10.892 ns, 469 endpoints
     - -2.528 ns, 256 endpoints in mode ``func``: the bounded crossing from ``u_aon/u_regs.access_address[13]`` to ``u_sw/u_ctrl.access_read_data[45]`` through ``u_sw/_57246_`` (``sg13g2_a221oi_1`` driving 276 fF at a slew of 5.3 ns, 4.16 ns of delay), and ``u_sw/u_mbist`` paths through weak cells on long wires (-2.514 ns; ``sg13g2_xor2_1`` at 174 fF, ``sg13g2_a21oi_1`` at 264 fF). These nets were rerouted by the full global route after the diodes, which no repair followed
   * - hold
     - -0.287 ns at the fast corner, 21 endpoints
     - -0.079 ns at the fast corner on 21 scan inputs (``bank_read_data[328]`` to ``snapshot[149]``'s ``SCD``), -0.051 ns at the slow corner on 2
   * - slew and capacitance, slow corner
     - 329 and 98 pins
     - 148 slew pins (worst 5.31 ns at ``u_sw/place22635/A``) and 50 capacitance pins (worst 416.6 fF at ``u_aon/u_merge.memory_write_data[13]``, and L1's ``A_DOUT[11]`` at 169.8 fF against the macro's 64 fF)
   * - clocks
     - clock-pin slew passes; port skew 0.860 ns
     - one clock pin at 178 ps at the typical corner (``u_aon/u_merge.h_offset[12]``); port skew 0.822 ns on the sample clock (``u_sw/u_ctrl.word_valid`` at 5.201 ns against a mean of 4.379 ns, 7 of 47 port registers over 0.5 ns) and 0.579 ns on the fabric clock (``u_aon/u_pwr.clamp_state``, 12 of 137)
   * - ir, power, structure, placement, grid, macros, parasitics, corners, size
     - pass
     - pass
   * - idle power (``make idle-power``)
     - 15.32%
     - passes: 13.73% (3.48 of 26.20 mW with the macros; limit 15%)
   * - IR maps (``make ir-maps``)
     - 0.22%, 0.44%, 0.45%; BIST 0.46%, 0.43%, 2.08%
     - passes: 0.24% VDD, 0.49% VDD_SW, 0.44% VSS; during BIST 0.46%, 0.46%, 2.08%
   * - layout checks (``make layout-checks``)
     - pass
     - pass: TM2.bR, utilization 58.86% final (41.00% cell density), domains, antenna domains, clock tree at both corners
   * - scan shift, four-state, memory BIST (``make scan-shift``, ``four-state``, ``mbist-sim``)
     - scan shift and four-state pass; memory BIST not run
     - pass: 10 chains; 45 outputs and 1,638 always-on state elements known with the rail off and through power-up; March C- and checkerboard on all ten macros in 7,175 cycles

The port skew figures show that the sign-off does not judge against the flow's mean. Its mean is the clock's mean latency over all of its registers, the figure ``clock_latency_ns`` of the same run (4.3788 ns for the sample clock, the "mean 4.379" of the port skew item), the same mean from which the port budgets count (``mean_clock_arrival`` in the constraints). The flow's tree step and ``flow/eco_edits.tcl`` balance the port registers against the mean of the port registers alone (4.625 and 3.180 ns on the same layout), which sits 0.25 and 0.33 ns later because the port registers hang deeper in the tree than the average register. The sign-off also counts a few more registers (47 and 137 against the flow's 42 and 134, with the mode's case analysis).

ECO stage (eco-4)
-----------------

``make eco`` on ``route-4``'s routed database, with the ECO script of commit 2029ffa and the edits of commit 8e7dbab:

* Extracted from the routed wires, the flow's constraints gave setup -1.708 ns and hold -0.131 ns. ``repair_design`` found 90 slew, 8 fanout and 51 capacitance violations and inserted 78 buffers on 140 nets; ``repair_timing`` took setup from -1.426 ns on 58 endpoints to -0.580 ns on 3 (its own figure, 101 cells sized up), and hold to +0.080 ns with 114 delay cells.
* ``flow/eco_edits.tcl`` moved ``u_sw/u_ctrl.word_valid`` to ``clknet_leaf_23_sample_clk`` behind an ``sg13g2_dlygate4sd3_1`` and ``wedge_strobe`` to ``clknet_leaf_22_sample_clk`` (0.658 ns after the flow's mean of 4.625 ns on the routed wires).
* Antennas: 150 nets over the ratio on the routed wires, 158 diodes (4 gate pins left by the domain rule); after the full global route and its jumpers 75 nets, and 76 more diodes; the detailed route then left 75 nets. 43 of those 75 nets already carry one to three diodes (one carries 25). The kit's rules raise the allowed ratio from 200 to 3,200 once a diode of at least 0.16 um2 joins the node, so a diode that the checker counted would clear them; the likely cause, not checked wire by wire, is that the router joins the diode to the net through a branch that meets the gate's lower-layer segment only on a higher layer, where the checker no longer counts it for the lower layer. Diodes placed beside the gate before the detailed route therefore do not close this class; a repair after the detailed route that routes each diode on the gate's own segment would.
* 351 cells added in all, the tree's non-default rule taken off 728 clock nets, 3,260 nets changed, and all 68,284 signal nets routed again. Both full global routes ended with 6 congested router cells.
* The detailed route took 43 min 33 s at ten threads: 25,669, 7,806, 7,071, 282, 54, 39, 37, 37, 1, 1, 1 and 0 violations after rounds 0 to 11 (``route-4``: 31,338 to 10 in 1 h 41 min). The hot spot of rounds 5 to 7 sat beside L0's pins at x = 2,482 to 2,492 um, y = 975 to 984 um, where the repair's buffers crowd the macro's pins.

Sign-off of eco-4 (the ECO variant, every check)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mds.toml --out build/signoff/route4_eco`` (all checks, ten jobs, 25 minutes) ended with SIGNOFF FAIL: 22 checks passed, among them bench, coverage, mutants, crossings, equiv, gatesim, exceptions (with the snapshot's false hold path), constrained, sdc, power and ir; routing, lvs and drc passed too, and failed only because their pending rows named nothing that failed. Open:

* antenna: 75 nets (worst 276.95 on Metal2 at ``output1653/A``), 43 of them with diodes already;
* slack: setup -2.006 ns on 352 endpoints in mode ``func`` (``u_aon/u_rbuf_rd.region_read_index[0]`` to ``fifo[17]``) and -1.391 ns in ``sw_off``, on wires that the full global route after the repairs had moved; hold -1.111 ns at the slow corner on 20 endpoints from ``u_sw/u_ctrl.wedge_strobe``, which the edits moved to an earlier clock net after the hold repair; removal -0.160 ns from ``sample_rst_n`` at ``u_sw/u_ctrl.reset_sticky``;
* electrical: 60 slew pins at the slow corner (H0's ``A_DIN[36]`` at 1.52 ns against the macro's 0.595 ns) and 36 capacitance pins (``u_sw/place27603`` at 702.9 fF);
* clocks: port skew 1.104 ns on the sample clock (``u_sw/u_ctrl.u_reset_sync.data_out`` at 5.683 ns against a mean of 4.578 ns) and 0.819 ns on the fabric clock (57 of 137 registers over), one clock pin at 186.7 ps at the typical corner. Without the non-default rules the clock nets are slower: the sign-off's means rose from 4.379 to 4.578 ns and from 2.85 to 3.046 ns, and the skew grew;
* record (no passing run yet).

The non-default rules' removal therefore cleared routing, LVS and the deck at the cost of the clock tree's skew, and the full global route after the repairs undid the timing repair. The second ECO of this pass (commit of the ECO script that follows) keeps the non-default rules off, puts the edits before the repairs and routes only the changed nets again.

Repair after the full global route (grt-9, stopped)
---------------------------------------------------

To repair the nets that the full global route after the diodes moves, a trial of the global route stage (in a second checkout, not committed) added ``estimate_parasitics -global_routing``, ``repair_design_helper`` and ``repair_timing_helper``, a detailed placement and an incremental route after the full route and its jumpers. The stage repeated ``grt-8`` exactly up to the diodes (same repair figures, 200 nets and 216 diodes) and then stopped in that repair with EST-0104 after 51 min 41 s; the parasitics have to be estimated again between the jumpers' route changes and each repair call before this can be judged.

Second ECO (eco-5)
------------------

``make eco`` again on ``route-4``'s routed database, with the ECO script of commit ff2635f: the edits before the repairs, and only the changed nets routed again:

* The repairs gave the same figures as in ``eco-4`` (setup -0.580 ns on 3 endpoints by the repair's own count, hold +0.080 ns with 119 delay cells); 158 diodes; 356 cells added; the non-default rules taken off 728 clock nets; 3,281 nets changed.
* The detailed route took 1 h 17 min: 28,690, 10,002, 9,661, 777, 139, 66, 58, 58, 5, 5, 5, 2 and 2 violations after rounds 0 to 12. The 2 left are a Metal2 short and a Metal4 spacing marker between VSS and signal nets at (2,482, 975) um, beside L0's pins, where the repair's buffers crowd. The checker found 84 nets over the antenna ratio.
* ``signoff run signoff/mds.toml`` (every check, ``build/signoff/route4_eco5``): setup -1.691 ns on 291 endpoints in mode ``func`` (``u_aon/u_rbuf_rd.region_read_index[0]`` to ``fifo[17]``, the same path as in ``eco-4``, so not the full global route alone); hold -0.115 ns at the slow corner on 7 endpoints (``u_sw/u_ctrl.word_valid`` to ``activity[1]``) and -0.037 ns at the fast corner on 1; removal -0.168 ns from ``sample_rst_n`` at ``u_sw/u_ctrl.reset_sticky`` (and -0.329 ns at ``u_sw/u_ctrl.u_reset_sync.data_out`` in mode ``shift``); 55 slew pins (L0's ``A_WEN`` at 1.195 ns against 0.595 ns) and 32 capacitance pins (L1's ``A_DOUT[11]`` at 176.8 fF against 64 fF); port skew 1.099 ns on the sample clock (``u_sw/u_ctrl.u_reset_sync.data_out`` at 5.677 ns against 4.577 ns) and 0.684 ns on the fabric clock; one clock pin at 175.3 ps at the typical corner; 84 antenna nets; routing 1 short and 1 spacing marker at the spot above, 1 LVS short there (VSS with L0's ``A_DIN[41]`` net) and 1 deck marker (M4.b at (2,481.77, 975.24) um). The command ended with SIGNOFF FAIL (22 checks passed; routing, lvs and drc failed, since their pending rows had been removed after ``eco-4``). Lock, design, size, bench, structure, placement, coverage, crossings, equiv, grid, macros, parasitics, corners, constrained, exceptions, sdc, gatesim, power, ir, mutants and rtl pass.
* Own checks on the ECO's layout: idle power 13.74% (passes), TM2.bR, utilization, domains and antenna domains pass, scan shift passes (10 chains); the clock-tree check fails: the clock net ``u_sw/macro_clock_1232311``, which drives the histogram macros' own clock buffers, has 14 loads after the ECO (8 at most on ``route-4``'s base layout). Four-state, memory BIST, IR maps and the damaged cases were not run on ``eco-5``.

Of the three layouts of this pass, ``eco-5`` has the smallest setup miss and no hold miss beyond 0.12 ns, ``eco-4`` is the only one that routes clean, and ``route-4``'s base variant has the smallest port skew.

Third ECO (eco-6)
-----------------

What ``eco-5``'s sign-off showed, class by class, and what the ECO stage does about it since:

* **Setup.** The worst path (``region_read_index[0]`` to ``fifo[17]``, -1.691 ns) ran through a buffer that the ECO's own repair had added, ``eco_294_fanout35864``, an ``sg13g2_buf_1`` driving 338 fF at a slew of 2.13 ns (1.61 ns of delay), and through three nets of the route with edges of 0.8 to 2.5 ns, under the cells' own limit of 2.51 ns. The repair had run on the extracted wires alone: every net that it added or changed had no parasitics (EST-0027, wire load models), so it sized new buffers for no wire at all. The repairs now run on an estimate of every net, which the resizer keeps current for each net that it changes, and hold every net to a 1.0 ns edge (``set_max_transition`` in the ECO session only, not in the sign-off constraints). ``repair_design`` runs again after the hold repair, and the diodes come last.
* **Port skew.** The ECO's own list of port registers, from the timed paths of every input but the clocks, ``test_mode`` and ``scan_en`` and to every output, now matches the sign-off's (47 sample and 137 fabric registers in mode ``func``); the old list missed the registers that the resets reach. Measured against each clock's mean latency over all registers (4.469 and 2.881 ns on the extracted wires, against the sign-off's 4.379 and 2.850 ns): every fabric port register is late (+0.137 to +0.575 ns, 59 beyond 0.25 ns), and 7 sample registers (the reset synchronizer, ``reset_sticky``, ``word_valid``, ``wedge_strobe``) at +0.81 ns, all of them ungated registers below the end of the tree builder's latency chain, or registers behind two clock gates of the bus slave (``u_aon/_8954_`` and ``_8956_``, 34 registers at +0.42 to +0.44 ns). ``flow/eco_edits.tcl`` now builds the late ungated registers a short tree of their own (a feed buffer beside a tap of the latency chain, a root and a leaf buffer for each cluster of up to eight), and gives each late clock gate a feed of its own from an earlier tap; the tap is chosen again from the new tree's delay measured on the global router's estimate, whose clock arrivals lie 10 to 15% after the extracted ones, so the tap's extracted arrival plus that delay meets the mean. The move to a nearby tree net, which put 14 loads on the histogram macros' clock net in ``eco-5``, is gone.
* **Antennas.** A diode was placed at the gate cell's origin; for a macro pin that is a corner of the macro, up to its length of 784 um from the pin, and the router joined such diodes through Metal5, where they do not count for the gate's lower layers (L0's ``A_ADDR[8]`` at a cumulative ratio of 394.87 on Metal4, with the diode counted only from Metal5 on). ``flow/eco_antennas.tcl`` now places each diode at the gate pin, and a macro pin's diode just outside the macro's nearest edge. This file also serves the global route stage, whose key it changes; ``eco-6`` runs on ``route-4``'s databases as they stand.
* **Routing.** The non-default rules come off only the root nets of the always-on region's clock branches, where ``route-4``'s 10 violations lay; the other clock nets keep them (taken off all 728, the clocks slowed by 0.2 ns). The ECO variant's detailed route takes 20 rounds (``flow/eco.mk``) against the flow's 12, since ``eco-5`` stood at 2 violations in its last two rounds.

Trials of this ECO on ``route-4``'s base layout, in sessions of their own:

* The edits, measured on the global router's estimate: the fabric clock's port registers from -0.119 to +0.445 ns of the mean (none beyond 0.5 ns), the sample clock's from -0.225 to +0.201 ns; the feeds' taps moved by one or two chain buffers in the second round.
* A repair after the edits in the same session stopped with EST-0104 (inconsistent parasitics state), on each of two tries: the estimator marks every net that a database edit touches after its first estimate, a repair refuses to start while such marks stand, and a new estimate does not clear them. The stage therefore runs in two sessions: ``edits`` (extraction and edits, then the edited database) and ``repair``.
* A round of antenna diodes after the detailed route, in the route stage's own process (148 diodes legalized among the routed cells, the nets of the diodes and of 172 moved cells routed again by a second ``detailed_route``): the router found 8,153 violations in its first round, 5,642 in its second and 5,606 in its third (four threads, stopped there). A second ``detailed_route`` begins again from a full first round, so this is not used; nor is a second call to clear the last few violations.

The run (``eco-6``), on ``route-4``'s base databases as they stand, with the ECO stage of commit 920b8c3 run step by step in this checkout (the edits and repair sessions, then the flow's detailed route with 20 rounds, filler, finish and GDS), except that its edits ran with the measurement of commit de13542 (below):

* Edits: the figures of the trial above; four feeds (a tree of one leaf for the sample clock's 7 late registers from ``delaybuf_249_sample_clk``, a tree of four leaves for 23 fabric registers from ``delaybuf_60_fabric_clk``, and feeds for the gates ``u_aon/_8956_`` and ``_8954_`` from ``delaybuf_88_fabric_clk``); one clock driver sized up (``port_clock_buffer_3532737``, ``sg13g2_buf_1`` to ``sg13g2_buf_4``, whose ``list_overflow[12]`` clock pin read 0.25 ns).
* A first repair session on the global router's estimate: ``repair_design`` found 589 slew, 8 fanout and 12 capacitance violations (599 buffers, 328 cells sized); the hold repair then stopped with DPL-0036 on 330 new buffers, which the resizer legalized outside the switched group while it updated the parasitics. The repair session runs on the placement's estimate since: 759 slew, 8 fanout and 14 capacitance violations (901 buffers, 468 cells sized); setup from -1.270 to -1.015 ns (the worst endpoint an antenna diode's pin on the ``scan_en`` net, under the flow's ``set_max_delay -from scan_en``, which no mode of the sign-off times); hold from -0.282 ns on 65 endpoints to +0.083 ns with 52 delay cells; 248 nets over the antenna ratio on the routed wires and 272 diodes at the gate pins (7 pins left by the domain rule).
* The edits' measurement was wrong: a new session on the edited database read the sample clock's port registers at 5.719 ns against a mean of 5.179 ns on the global router's estimate (+0.54 ns), where the edits had measured +0.201 ns, since the incremental route held no route for the new nets and the estimate left them without parasitics (the new tree 0.35 ns from its tap, against 0.67 ns). With the route ended and started again before each estimate (commit 920b8c3), the same edits, run again in a session of their own, chose ``delaybuf_145_sample_clk`` and ``delaybuf_59_fabric_clk`` and put the port registers at -0.226 to +0.199 ns (sample) and -0.109 to +0.339 ns (fabric) of the mean; a new session on that database read the sample registers at 5.101 ns (-0.08 ns). ``eco-6`` itself went on with the first edits.
* A timing report of the ECO's database in mode ``func`` on the global router's estimate (``report_checks``, not the sign-off): setup -0.916 ns on 43 endpoints, the worst at H5's ``A_DIN[62]`` through three hold delay cells of the tree and global route stages (``hold33875``, ``hold33876``, ``hold35403``, 0.75 to 0.85 ns each) on the increment's adder, and -0.118 ns in the merge unit (``u_aon/u_merge.old_fifo_count[2]``); hold -0.139 ns.

* The detailed route took 2 h 14 min at ten threads: 45,637, 21,387, 20,141, 2,263, 541, 249, 180, 146, 136, 106, 62, 25, 11, 11, 3, 2, 2, 1, 1 and 1 violations after rounds 0 to 19 (``eco-5``: 28,690 to 2 in 12 rounds). The one left is a Metal2 short at (2,305.3, 589.5) um in the always-on region. After round 5 the 249 violations lay mostly on Metal2 around the root nets of the switched region's clock gates, which keep their non-default rule (``clknet_0_u_sw/_39615_``, ``_39579_``, ``_39635_``, ``_39629_``, and ``clknet_1_0_0_u_sw/_39591_``, at x = 1,150 to 1,250 um, y = 900 um), beside L0's pins (x = 2,450 um, y = 950 um, Metal2 to Metal5) and at (2,450, 650) um: the 901 buffers of the repair crowd those spots. The root nets of the switched region's gates need the rule taken off as well.
* The checker found 128 nets over the antenna ratio after the detailed route (``eco-5``: 84): 91 on Metal4, 68 on Metal3 and 10 on Metal2 by pin, 13 of them at macro pins (``eco-5``: most of its worst were L0's). The diodes at the gate pins did not bring the count down: the repair's 901 buffers and the new routes made more nets over the ratio than the diodes of the routed wires cleared.

Sign-off of eco-6 (the ECO variant, every check)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mds.toml -j 10 --out build/signoff/route4_eco6``, with ``signoff/pending`` still holding ``eco-5``'s rows:

* The final netlist names a cell and a net alike: each new net of the port trees took the name of the buffer that drives it (``eco_port_feed_fabric_clk_1`` and 10 more). Yosys refuses that netlist, so rtl, structure, crossings, equiv, power and ir stopped with an error and gatesim's final build failed (its other 10 items passed); the extraction annotated none of the 11 nets (parasitics fails: 11 of 69,117 loaded nets without parasitics). The project's own scan shift, idle power, four-state and IR maps stopped in Icarus and Verilator on the same names. Commit ebba936 names the new nets apart; ``eco-6`` was not run again.
* slack: setup -1.303 ns on 152 endpoints at the slow corner in modes ``func`` and ``mbist`` (``u_sw/u_hist.bank_read_data[369]`` to H5's ``A_DIN[62]``, through three hold delay cells of the tree and global route stages on the increment's adder; ``eco-5``: -1.691 ns on 291 endpoints through the ECO's own ``sg13g2_buf_1``); hold -0.073 ns at the fast corner on 47 endpoints and -0.040 ns at the typical corner on 3 (``u_sw/u_region.region_entry[0]`` to ``u_sw/u_rbuf.region_store[3535]``), and none at the slow corner; no removal miss in any mode (``eco-5``: -0.329 ns in ``shift``).
* clocks: the port skew passes in every mode and corner, but the 11 nets of the new trees had no parasitics, so the figure leaves their wires out and does not close the item; one clock pin at 164.4 ps at the typical corner (``u_aon/u_merge.h_offset[12]``, ``eco-5``: 175.3 ps).
* electrical: 40 slew pins at the slow corner (``u_sw/_46494_/C`` at 2.967 ns, L0's ``A_DIN[46]`` at 1.036 ns against 0.595 ns) and 14 capacitance pins (``u_sw/place27603/X`` at 712.9 fF against 600 fF); ``eco-5``: 55 and 32.
* antenna: 128 nets.
* routing: 1 Metal2 short between VSS and ``u_aon/_4365_`` (the output net of the clock gate ``u_aon/_8950_``) at (2,305.4, 589.7) um, the router's last violation; lvs: the same short; drc: the deck's main rules find no marker (the check failed only on ``eco-5``'s pending row, now removed). The command ended with SIGNOFF FAIL: 14 checks passed, 9 failed (gatesim, equiv, rtl, structure, crossings, power, ir and parasitics on the netlist's names, drc on its stale pending row) and 7 were open. The layout picture is runs/eco-6.png (``make image STAGE=6_final VARIANT=eco``).
* Passed: lock, design, size, bench, coverage, mutants, placement, corners, grid, macros, exceptions, constrained, sdc and goals.
* Own checks: ``make layout-checks`` passes (TM2.bR, utilization 59.27%, domains, antenna domains, and the clock tree at both corners once antenna diodes are left out of the fanout, as the sign-off's electrical check leaves them: the 6 diodes that the ECO put on the histogram macros' clock net, beside its 8 buffers, made the fanout 14 on ``eco-5`` and ``eco-6``); ``make test-clock-tree`` rejects its damaged input.

Fourth ECO (eco-7)
------------------

What ``eco-6``'s sign-off showed, traced on its databases and on ``route-4``'s base layout (``openroad`` sessions with the sign-off's own database, parasitics and constraints, and trials of the ECO's repair session on ``eco-6``'s edited database):

* **The sign-off's corners scale the capacitance.** Its parasitics files for the slow and fast corners carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` over one extraction (its corners check notes that the kit's rules are nominal only, with max and min RC as the capacitance times 1.12 and 0.88). The ECO extracted once and read the same wires at both corners, so its slow corner was 12% light and its fast corner 12% heavy: its repair met a hold margin of 0.08 ns where the sign-off found -0.073 ns. With the scale, the ECO's extraction of ``route-4``'s base layout gives setup -2.528 ns, the sign-off's figure for that layout.
* **The repair's estimate.** ``eco-6``'s repair ran on the placement's estimate of every net. On ``eco-6``'s edited database that estimate gave +0.357 ns at H5's ``A_DIN[62]``, the extracted wires -0.159 ns (before the diodes and the new route) and the sign-off -1.303 ns: the estimate puts the macros' long clock net (``macro_clock_buffer_12``, 443 to 451 fF over the histogram banks) later than its wires do. Reading the extraction after the estimate (the resizer then keeps the estimate only for the nets that it adds or changes) gave setup -1.708 ns at the bounded crossing into ``access_read_data[45]`` and -1.662 ns at ``u_sw/u_mbist.mismatch[2]``, paths that the estimate had not shown, and ``repair_design`` then ran without an estimator error.
* **The repair stopped early.** ``repair_timing`` stopped after 42 moves with 722 endpoints left; its worst endpoint was ``grt_antenna_177/A``, an antenna diode on the ``scan_en`` net, under the flow's unclocked ``set_max_delay`` from ``scan_en`` (constraints/mds_flow.sdc), where a diode pin gets no capture latency while the registers on the same net do. No sign-off mode times ``scan_en``.
* **The diodes after the repair.** The 272 diodes that ``eco-6`` put in after its repairs added 4 to 9 fF to nets of the histogram increment's adder (``u_sw/_48357_`` 16.3 to 25.0 fF, ``_48376_`` 19 to 27 fF), and the write data into H5's ``A_DIN[62]`` arrived 0.73 ns later than on the base layout (13.97 against 13.23 ns).
* **The macros' clocks.** On the base layout the histogram macros' clock pins arrive 1.1 to 1.2 ns before the bank registers that launch their write data (H5: 3.605 against 4.731 ns), where the tree step aimed at 0.5 ns on its estimate; the write data into H5 missed setup there by 0.52 ns while the read data kept 1.07 ns or more. The path into ``A_DIN[62]`` carries three hold delay cells of the tree and global route stages (``hold35403`` after the bank register, ``hold33875`` after the carry chain and ``hold33876`` at the pin, 2.4 ns at the slow corner), although its hold slack at the fast corner is 0.55 ns on the base layout.

Changes (commit dedde89): the ECO reads its extraction per corner with the sign-off's scale and sets the estimate's layer capacitance the same way; the repair session reads the extraction after the placement's estimate; the diodes go in at the end of the edits session, so that the repairs time their load; a diode's pin is no timing endpoint in either session (``set_false_path -to``); the non-default rule comes off the root net of every clock branch (252 nets), not only the always-on region's; and the edits delay the clock of each macro whose inputs miss setup by half the difference of its outputs' and inputs' worst setup slack, bounded by its inputs' hold slack at the fast corner (``flow/eco_edits.tcl``). A first edits session stopped in ``insert_buffer`` on the first macro, with no message in the log, and the chain is now made of new cells and nets in the database; on the second, H2's chain went to the macro's pin behind an ``sg13g2_buf_1`` placed at the macro's centre (an edge of 1.9 ns on the global router's estimate), so a chain at a pin now starts at the pin's position and ends in an ``sg13g2_buf_8``. Both sessions were stopped and the stage run again.

The run (``eco-7``), on ``route-4``'s base databases, with the ECO stage of commit dedde89 run step by step in this checkout (the recipe of ``make eco``: the two sessions, the flow's detailed route with 20 rounds, filler, finish and GDS):

* Edits (24 min): the macros' slacks on the extracted wires, inputs against outputs, were H2 -0.086 against 1.353 ns, H4 -0.169 against 1.306 ns and H5 -0.523 against 1.416 ns, with 0.21 to 0.39 ns of hold at the histogram macros' inputs; the hold bound gave H2 two cells and H4 and H5 one each (H5's at the macro's pin, since the tree's buffer there drives one more pin than ``A_CLK``). The port trees as in ``eco-6``: a tree of four leaves for 23 fabric registers from ``delaybuf_59_fabric_clk``, one leaf for 7 sample registers from ``delaybuf_145_sample_clk``, feeds for ``u_aon/_8956_`` and ``_8954_`` from ``delaybuf_87_fabric_clk``; on the global router's estimate the port registers then lay from -0.019 to +0.407 ns (fabric) and -0.206 to +0.177 ns (sample) of their means. The checker found 145 nets over the antenna ratio on the routed wires, and 148 diodes went in (4 gate pins left by the domain rule).
* Repair (11 min): on the scaled extraction setup -2.528 ns and hold -0.906 ns; ``repair_design`` found 1,177 slew, 16 fanout and 33 capacitance violations (1,177 buffers, 780 cells sized); ``repair_timing`` took setup from -0.438 ns on 90 endpoints (the worst H5's ``A_DIN[62]``) to +0.103 ns in 130 moves (29 cells sized up, 11 buffers); the hold repair from -0.906 ns on 285 endpoints to +0.080 ns with 25 delay cells, and setup then read -0.289 ns. 1,339 cells added, 13,276 nets changed.
* Detailed route (2 h 6 min, ten threads): 44,403, 20,124, 19,347, 1,648, 535, 209, 151, 147, 136, 112, 32, 32, 14, 14, 8, 8 and 0 violations after rounds 0 to 16 (``eco-6``: 45,637 to 1 after 20 rounds). After round 5 the 209 violations (147 shorts, 62 Metal spacing) lay in the always-on region at (2,400, 900) um (105) and (2,200, 500) um (81), on signal nets of the register file and the merge unit, and 3 in the switched region; ``eco-6``'s hot spots around the switched region's clock roots were gone.
* The checker found 117 nets over the antenna ratio after the route (``eco-6``: 128).

Sign-off of eco-7 (the ECO variant, every check)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mds.toml -j 10 --out build/signoff/route4_eco7``, with ``signoff/pending`` still holding ``eco-6``'s rows, ended with SIGNOFF FAIL: 15 checks passed; gatesim, equiv, rtl, structure, crossings, routing, power, ir, lvs and parasitics failed only because their pending rows named nothing that failed (the rows are removed since); open:

* slack: setup -0.954 ns on 87 endpoints at the slow corner in modes ``func``, ``sw_off`` and ``mbist`` (``eco-6``: -1.303 ns on 152), still ``bank_read_data[368]`` to H5's ``A_DIN[62]``: the bank register at 4.822 ns, the three hold delay cells (``hold33663``, ``hold33875``, ``hold33876``, 2.29 ns), the carry chain of 24 single-drive gates on nets of 12 to 28 fF, and the macro's clock at 3.696 ns behind the new ``eco_macro_delay_4`` (0.095 ns); hold -0.043 ns at the fast corner on 4 endpoints and -0.023 ns at the slow corner on 1 (``u_sw/u_region.region_entry[11]`` to ``u_sw/u_rbuf.region_store[4141]``; ``eco-6``: -0.073 ns on 47); no removal miss;
* electrical: 41 slew pins at the slow corner, the worst at the list macros' ``A_DIN`` (L1's ``A_DIN[26]`` at 0.971 ns against the macro's 0.595 ns), and 11 capacitance pins (L1's ``A_DOUT[14]`` at 90.95 fF against 64 fF); ``eco-6``: 40 and 14;
* clocks: one clock pin at 170.65 ps at the typical corner (``u_aon/u_merge.h_offset[12]``, as in every run of this pass); the port skew passes in every mode and corner with every net annotated, at most 0.339 ns on the fabric clock and 0.214 ns on the sample clock in ``func`` at the slow corner;
* antenna: 117 nets (worst ``access_write_data[1]`` at ``place28572/A``, ratio 274.70 on Metal4);
* record (no passing run yet).

Passed besides: lock, design, size, bench, coverage, mutants, placement, grid, macros, corners, exceptions, constrained, sdc, goals and drc (the deck's main rules: no marker); routing (the router left none), LVS and parasitics (every loaded net annotated) passed their items, and the netlist checks (rtl, structure, crossings, equiv, gatesim, power, ir) judged the final netlist, which now reads. The figures: 70,211 placed cells, 59.46% utilization, 5.37 m of wire, router violations 0, IR drop 0.232%.

A second run of the command on the same layout with ``eco-7``'s pending rows (``build/signoff/route4_eco7b``, eight jobs) ended with SIGNOFF OPEN: 25 checks passed, and open are antenna, slack, clocks, electrical and record, each with its row in ``signoff/pending``.

The hand-off views, built by ``make handoff`` from ``eco-7``'s final database (``HANDOFF=build/handoff_eco7``, 14 minutes at three threads beside the sign-off), all built and passed their checks: the GDS without fill shapes (no fill on any layer), the abstract read back with 146 pins matching the routed block's names, layers and boxes, obstructions on Metal1 to TopMetal1; the SPEF per corner (the slow and fast files at 1.120 and 0.880 of typical); the stand-alone SDC of the four modes at each corner, with the port budgets written as numbers at the sign-off's mean arrivals (sample clock 4.417, 2.728 and 1.791 ns, fabric clock 2.841, 1.744 and 1.124 ns at the slow, typical and fast corners); the Liberty models, each within 0.020 ns of the block's own timing on 13 port checks at its corner; the UPF (58,350 switched cells, 149 clamps from ``clamp_enable``); and the pin order (143 pins on their layer, edge and position). ``make test-handoff`` on the same views then saw each view's check reject its damaged input (an abstract without ``irq``, the mode's own SDC that counts from the sign-off's procedures, the fast model against the slow block, a switched flop on VDD, ``rc_data[3]`` moved 7.56 um north).

The project's own checks on the same database (``STAGE=6_final VARIANT=eco``) all pass: ``make layout-checks`` (TM2.bR, utilization 59.42%, domains, antenna domains, clock tree at both corners), ``make scan-shift`` (10 chains, 9,773 scan flops), ``make idle-power`` (13.95%: 3.56 of 26.35 mW with the macros), ``make four-state`` (45 outputs and 1,638 always-on state elements known with the rail off and through power-up) and ``make ir-maps`` (0.21% on VDD, 0.49% on VDD_SW and 0.45% on VSS at 1.25 times full-rate power; during BIST 0.462%, 0.458% and 2.154%).

What the next pass needs
------------------------

From ``eco-7``, class by class:

* **Setup into the histogram macros.** The ECO's own view and the sign-off's now start from the same figure, but they part over the ECO's full detailed route: the repair left H5's ``A_DIN[62]`` at +0.103 ns after its setup repair and the whole design at -0.289 ns after its hold repair, and the sign-off found -0.954 ns, with the adder's nets rerouted (12 to 28 fF). The path carries 2.29 ns of hold delay cells from the tree and global route stages, placed while the tree step's estimate put the histogram macros' clocks at 4.43 to 4.54 ns, where the routed wires of the base layout put H5's at 3.61 ns; two of them sit after the carry chain, where every path into the pin shares them. On ``eco-7``'s sign-off parasitics (an ``openroad`` session with its database, its slow and fast parasitics and the ``func`` constraints) only these three delay cells lie on the 200 worst failing setup paths, with a hold slack through them at the fast corner of 0.451, 0.990 and 0.571 ns and a delay there of 0.293, 0.277 and 0.253 ns: without ``hold33875`` and ``hold33876`` (0.755 and 0.744 ns at the slow corner) the path would gain 1.50 ns of setup, and every path through them would keep at least 0.318 ns of hold (every path through ``hold33875`` also runs through ``hold33876``). The next ECO should take out, on the extracted wires, each delay cell whose paths keep their hold without it, or move its delay before the point where the short and long paths meet, before it delays the macros' clocks further, and its repair should keep a margin for the reroute (or keep the wires of the nets that it does not touch).
* **Hold.** Four endpoints of the region buffer at -0.043 ns at the fast corner after the reroute, against the repair's +0.080 ns: the same margin question.
* **Electrical.** 41 slew pins, most at the list macros' ``A_DIN`` in the always-on region beside the congested router cells (0.971 ns against 0.595 ns), and 11 ``A_DOUT`` nets of the list macros over 64 fF: the repair met them on its own wires (33 capacitance violations found and repaired), and the reroute around the congestion at (2,400, 900) um lengthened them.
* **Antennas.** 117 nets after diodes on the pre-ECO wires; a round of diodes on the ECO's own routed wires, with the router again (``flow/eco_route_antennas.tcl``), was tried on ``eco-7``'s routed database (below).
* **Clock pin.** ``u_aon/u_merge.h_offset[12]`` at 170.65 ps has been the one clock pin over the limit in every run of this pass.
* **The flow's own stages.** The tree and global route stages still time one capacitance for both corners and the placement's estimate of the macros' clock nets; with the sign-off's scale there, their repairs would see what the ECO now sees.

From the figures before ``eco-6``, class by class:

* **Port skew.** The port registers must be balanced against the clock's mean latency over all its registers (``mean_clock_arrival``, which the constraints already use for the port budgets), not against their own mean, which lies 0.25 to 0.33 ns later. The clocks check cannot judge the tree's database (``-D stage=4_cts -D variant=base --only clocks`` stops: extraction found no routed net), so the flow has to compute the figure itself. At the typical and fast corners the port skew passed on ``route-4``'s base layout (0.444 and 0.245 ns on the sample clock), so the slow corner decides. A trial of the tree step's rounds against that mean, with a move taken back when it left its register further away, run on ``cts-10``'s database (after its repair) in a session of its own, moved 82 registers above their leaf buffers and brought neither clock's port registers nearer: the fabric clock's stayed at a mean of 3.31 ns against the clock's 2.91 ns, and their latest grew from 3.63 to 3.82 ns, since each move saves one level at most and adds load to an upper net. The port registers sit a level or two deeper than the average register, so they need a short tree of their own from their branch's root, as the macros have, with delay cells to bring each to the clock's mean latency. The trial was not committed.
* **Clock nets' non-default rules.** Taking them off all 728 clock nets cleared routing, LVS and the deck but slowed the clock nets (the sign-off's means rose by 0.2 ns) and widened the port skew. Only the few root nets that the detailed router reports in violations (three in ``route-4``) need the rule taken off.
* **Antennas.** Diodes placed before the detailed route do not close the class, since 43 of the 75 nets left on ``eco-4`` carry diodes already. A repair after the detailed route that routes each diode on the gate's own segment (the flow's post-route antenna repair with an incremental detailed route, by the domain rule) is the next attempt.
* **Timing after the global route.** Every full global route after the repairs undoes them (``route-4`` base: -2.528 ns; ``eco-4``: -2.006 ns). The diodes' legalization must leave the route incremental, or the repair must follow the last full route (the ``grt-9`` trial stopped with EST-0104).
* **Hold in the ECO.** Edits that move clock pins come before the hold repair (``eco-5``).
