Second full pass (route-1)
==========================

Run ``route-1`` takes the netlist with the clock gates of synthesis through the locked outline. The RTL is the frozen one. Its stages ran in the project's checkout, each kept by its stage key, with the files of the commits named below.

Floorplan and placement (``place-4``)
-------------------------------------

The outline script sized the core for the gated netlist at 53%: cells 950,395 um2 with the scan twins, macros 1,501,024 um2, core 2,674.1 x 1,735.0 um, die 2,693.28 x 1,795.50 um (4,835,783 um2, aspect 1.500), inside the locked outline. The changes against route-0 (commit 006d22a):

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-0
   * - East bank column on a 7.2 um global-route cell edge (x = 820.8 um, gap 26.72 um)
     - the router's usage count underflowed (65535) in the cell column at x = 820.8 um, wholly inside H3, next to the column that the macro's west edge cut
   * - Pin channels between facing histogram macros 120 um instead of 100 um
     - first overflow of the global route
   * - Pins 0.2 x 0.8 um on Metal2 and 0.8 x 0.2 um on Metal3
     - seven M2.d markers at y = 0.30 um, the bare pins of the unread bus inputs (0.12 um2 against 0.144 um2)
   * - Supply bars 12 um, ground bar 10 um, instead of 8 um
     - VDD_SW drop of 1.87% in the east corridor, farthest along the bar from its taps
   * - Rows shorter than two halos removed
     - the wider gap left 6.72 um row pieces between the halos, which no strap reached (PDN-0179)

Global placement reverted to a snapshot at an overflow of 0.193 after a divergence warning, as in route-0. The design area after placement was 2,460,393 um2 (53%). At the slow corner with estimated parasitics and ideal clocks, setup was -0.490 ns, on the path from ``u_aon/u_pwr.clamp_state`` through a chain of eight ``sg13g2_buf_1`` to the clamp of ``scan_sw_out[0]``, whose ``nor2b_1`` drives a 0.159 pF wire from the middle of the clamp strip to the pin on the south edge.

Clock tree (``cts-3``)
----------------------

The tree builder built 252 clock nets, most of them the outputs of the gates of synthesis below the root gates, each with its own subtree of two or three levels, and inserted 97 delay buffers on the fabric clock and 210 on the sample clock to balance the ungated branches against the gated ones (CTS-0033). ``flow/cts.tcl`` (commit 6c8f91b) then buffered 26 clusters of registers left on a gate output or an inner tree net, and balanced the port registers::

   cts: 26 buffers for registers on 26 gate outputs and inner tree nets
   cts: round 0, fabric_clk port registers 131, arrival mean 3.046 min 2.963 max 3.114 ns
   cts: round 0, sample_clk port registers 26, arrival mean 4.020 min 4.005 max 4.166 ns
   cts: round 2, sample_clk port registers 26, arrival mean 4.011 min 4.005 max 4.040 ns

A first try of that step also counted the clock gates as port registers, since their enables come from ports, and delayed two gates by 0.5 ns, which moved every register behind them. Registers now need a Q output. Hold was repaired with a margin of 0.1 ns, which inserted 3,065 delay cells, against 138 at 0.03 ns.

Insertion delay at the slow corner (``make clock-tree LAYOUT_STAGE=4_cts``, estimated parasitics), late rise arrival in ns:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Min
     - Max
     - Mean
   * - sample_clk, ``u_cg_dp``
     - 2,550
     - 3.350
     - 4.018
     - 3.789
   * - sample_clk, ``u_cg_hist``
     - 612
     - 3.835
     - 4.279
     - 4.020
   * - sample_clk, histogram macros
     - 16
     - 3.758
     - 3.942
     - 3.870
   * - sample_clk, gates of synthesis
     - 8 to 96 a gate
     - 4.005
     - 4.310
     - 
   * - fabric_clk, port registers
     - 131
     - 2.963
     - 3.114
     - 3.046

The sample clock's insertion delay rose from 2.6 ns in route-0 to about 4.1 ns. The gates of synthesis add a gate and two buffer levels below the root gate, and the latency balancer delays every ungated register to match. The macros are no longer clocked early (0.15 ns before the registers of their branch), because the delay buffers of their branches, which ``flow/cts.tcl`` removes, were not made this time.

At the clock tree stage, with estimated parasitics and the flow's constraints, setup was -1.330 ns and hold +0.066 ns. The worst setup endpoints were the reset pins of the sample side's synchronizer first stages, whose bound of one period counted the input delay and the clock's mean arrival as well, a fault of the constraint (see below), and the ``A_DIN`` pins of H5 and H7 at -1.31 ns. The histogram's adder path into ``A_DIN`` held six ``sg13g2_dlygate4sd3_1`` of 0.7 ns each from the hold repair.

Global route (``grt-2``, stopped)
---------------------------------

The stage's first global route was timing-driven and took 1,809 s, and left 87 congested cells (overflow 1 or 2), most at the north-east corner of H7 (x 1,550 to 1,650 um, y 500 to 600 um) and west of L1's south-west corner. No usage underflow was reported. The repair after the global route left setup at -1.395 ns on the same two reset pins (six endpoints) and hold at -0.079 ns against its margin. The antenna round with jumpers left 127 nets, and the diode round then stopped the stage::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  ANTENNA_172
   [INFO DPL-0035]  ANTENNA_70
   [INFO DPL-0035]  ANTENNA_68
   [ERROR DPL-0036] Detailed placement failed.
   Elapsed time: 1:13:32

The stage wrote no database. The same tree, with a hold margin of 0.05 ns, the two longer delay cells withheld from hold repair, and global routing without timing weights (``-critical_nets_percentage 0``), routed globally in 318 s with 41 congested cells, in a separate work tree (``grt-h``, stopped after the first repair). Global routing now runs without timing weights, and antennas are repaired with jumpers alone (commit 7c16b3b).

Global route (``grt-3``)
------------------------

With the same tree, global routing without timing weights took 649 s (the machine was also running CI). Its report held 75 congested cells with a total overflow of 130 after the first route, and the stage's last route, after repair and the antenna round, 154 cells with a total overflow of 229. No usage underflow was reported. Most of the overflow lies at the north-east corners of H3 and H7, where the east bank column meets the corridor (x 1,500 to 1,700 um), and 68 of the edges have no capacity at all: the router took vertical wires across the macros' edge there. The overflow is therefore not zero at the last global route before detailed routing. The repair after the global route inserted 8 hold buffers and stopped on scan data inputs of the region buffer (RSZ-0064). The jumper round inserted 85 jumpers on 83 nets and left 119 nets over the ratio with its margin. The stage took 45 minutes.

Timing of the global-route database (``make timing STAGE=5_1_grt``, estimated parasitics of the global route, propagated clocks, the flow's constraints) at the slow corner: setup -1.372 ns, only at the reset pins of the two sample-side synchronizer first stages, whose one-period bound also counted the input delay and the clock's mean arrival. Every other endpoint met setup. Hold was +0.050 ns at the slow corner and +0.033 ns at the fast corner, in every mode.

The fault of that bound is in the constraints, not the layout: a max delay without clock latency still counts an input delay that refers to a register's clock pin. The first stages keep the recovery check of their port instead, with the removal check removed (constraints/mds_ports.sdc). That change came after this pass's databases were built, so the databases were made with the earlier bound on those two pins, and ``make signoff`` from the final commit rebuilds from synthesis.

Detailed route
--------------

Filler went in before detailed routing, and the router ran at ten threads to its bound of 12 rounds (3 hours, against about 35 minutes in route-0). It did not converge::

   [INFO DRT-0199]   Number of violations = 32815.
   [INFO DRT-0199]   Number of violations = 12685.
   [INFO DRT-0199]   Number of violations = 11996.
   [INFO DRT-0199]   Number of violations = 1675.
   [INFO DRT-0199]   Number of violations = 838.
   ...
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 165.
   [INFO DRT-0199]   Number of violations = 150.
   [INFO ANT-0002] Found 124 net violations.

The last rounds ran on one thread for most of their time. Of the 150 violations left, 112 are Metal spacing and 38 are shorts, and 143 of them lie in x 1,500 to 1,700 um and y 500 to 700 um, at the north-east corner of H7 where the east bank column meets the corridor. That is the place of most of the global route's overflow, including the 68 edges without capacity. The routed picture (runs/route-1.png) shows the corridor east of the banks filled with wiring, densest where it meets the bank rows. The likely cause is the bank buses of the east column turning from the pin channels into the 180 um corridor at those corners. The next floorplan should give the corners room, with a wider corridor at the bank rows, and this was not tried.

Sign-off
--------

Metal fill is not enabled in the flow (its fill step copies the routed database), so the GDS has none. ``finish`` wrote the final database, netlist and GDS in five minutes. The sign-off command then ran on the base variant (``-D variant=base``), since the ECO stage was not run on this pass for lack of time. It ran as two processes: every check but ``drc`` (``--out build/signoff/route1_base``), and ``drc`` alone (``--out build/signoff/route1_drc``). The constraints were those of commit 3891824, whose only change against the databases' is the first-stage reset bound. The command's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  placement    3 of 3 items passed, 126 s
   PASS  bench        14 of 14 items passed, 126 s
   OPEN  antenna      0 of 1 items passed, 157 s
           fail nets: 124 nets break an antenna rule: access_write_data[23] on Metal3 at u_sw/place23992/A (ratio 227.22, at most 200.00), net1556 on Metal2 at u_aon/_4488_/C1 (ratio 210.28, at most 200.00), region_read_index[5] on Metal4 at u_sw/_58804_/A (ratio 253.03, at most 200.00) and 121 more; see /var/cache/mds-build/signof
   PASS  grid         9 of 9 items passed, 168 s
   PASS  crossings    13 of 13 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  macros       7 of 7 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 652 s
   OPEN  electrical   1 of 37 items passed, 659 s
           fail slew/func/slow_1p08V_125C: 373 pins over; worst u_sw/_80370_/SCE 12.67 ns (at most 2.507), u_sw/_80378_/SCE 12.67 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 38 pins over; worst u_sw/place21064/X 444.4 fF (at most 300), u_sw/place21014/X 443.8 fF (at most 300); listed pins need set_max_capacitance on the design
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_sw/_39470_/X 16 (at most 8), clkbuf_0_u_sw/_39471_/X 16 (at most 8)
   PASS  corners      18 of 18 items passed, 718 s
   OPEN  slack        63 of 84 items passed, 720 s
           fail setup/func/slow_1p08V_125C: -2.8694 ns (at least 0), u_aon/u_ahb.request_space[1]$_DFFE_PN0N_/Q to u_aon/u_ahb.ahb_hrdata[16]$_DFFE_PN0P_/D; 208 of 20544 endpoints miss, by 146.3 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.72997 ns (at least 0), u_aon/u_pwr.clamp_state$_DFFE_PN1P_/Q to scan_sw_out[2]; 5 of 45 endpoints miss, by 1.996 ns in all
           fail hold/func/slow_1p08V_125C: -0.11904 ns (at least 0), u_sw/u_hist.snapshot[355]$_DFFE_PN0P_/Q to u_sw/u_hist.u_h1.u_macro/A_DIN[4]; 9 of 20394 endpoints miss, by 0.438 ns in all
           fail hold/func/typ_1p20V_25C: -0.071316 ns (at least 0), u_sw/u_hist.snapshot[355]$_DFFE_PN0P_/Q to u_sw/u_hist.u_h1.u_macro/A_DIN[4]; 12 of 20394 endpoints miss, by 0.3093 ns in all
           fail removal/func/fast_1p32V_m40C: -0.051145 ns (at least 0), fabric_rst_n to u_aon/u_ahb.request_address[1]$_DFFE_PN0P_/RESET_B; 2 of 9771 endpoints miss, by 0.07539 ns in all
           fail hold/func/fast_1p32V_m40C: -0.06437 ns (at least 0), u_sw/u_hist.snapshot[352]$_DFFE_PN0P_/Q to u_sw/u_hist.u_h1.u_macro/A_DIN[2]; 27 of 20394 endpoints miss, by 0.6242 ns in all
   PASS  power        4 of 4 items passed, 791 s
   PASS  gatesim      20 of 20 items passed, 925 s
   PASS  rtl          6 of 6 items passed, 1009 s
   PASS  exceptions   3 of 3 items passed, 1012 s
   PASS  constrained  33 of 33 items passed, 1013 s
   OPEN  clocks       27 of 32 items passed, 1013 s
           fail port_skew/shift/slow_1p08V_125C/sample_clk: 1.5398 ns (at most 1.5), u_sw/u_rbuf.region_store[1654]$_DFFE_PN0P_/CLK at 5.257, mean 3.717; 4 of 8175 port registers over
   PASS  sdc          39 of 39 items passed, 1013 s
   PASS  ir           3 of 3 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1311 s
   FAIL  routing      4 of 12 items passed, 1339 s
           fail rules/Metal_Spacing/Metal2: 30 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: VDD_SW and delaynet_60_sample_clk at 1617.432 532.980 um, VSS and u_sw/u_rbuf.region_store[301] at 1641.767 589.680 um, clknet_0_u_sw/_39465_ and u_sw/_26773_ at 1631.410 580.673 um and 27 more
           fail rules/Metal_Spacing/Metal3: 2 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: clknet_0_u_sw/_39458_ at 1712.400 356.965 um, clknet_0_u_sw/_39458_ at 1712.400 356.998 um
           fail rules/Metal_Spacing/Metal4: 2 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: VDD_SW and u_sw/_20831_ at 1617.432 540.540 um, u_sw/net24193 at 1673.757 557.947 um
           fail rules/Short/Metal2: 21 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: VSS and clknet_0_u_sw/_39546_ at 1706.160 627.480 um, VSS and clknet_0_u_sw/_39551_ at 1583.040 619.920 um, clknet_0_u_sw/_39458_ and net21757 at 1682.880 539.827 um and 18 more
           fail rules/Short/Metal3: 4 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: VDD_SW and net21759 at 1613.760 540.540 um, net26238 and net30429 at 1607.520 532.890 um, net26238 and net30429 at 1607.520 532.980 um and 1 more
           fail rules/Short/Metal4: 9 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: VDD_SW and clknet_3_2__leaf_u_sw/_39457_ at 1600.800 532.140 um, VDD_SW and clknet_3_2__leaf_u_sw/_39457_ at 1600.800 532.457 um, VDD_SW and delaynet_60_sample_clk at 1614.240 540.540 um and 6 more
           fail rules/Short/Metal5: 2 in /var/cache/mds-build/signoff/route1_base/routing/violations.txt: clknet_3_2__leaf_u_sw/_39457_ and net21790 at 1604.300 531.720 um, net30845 and u_sw/_17345_ at 1606.580 532.980 um
           fail shorts: 19 shorts: VSS to clknet_0_u_sw/_39551_ on Metal2 at 1583.040 619.920 um, clknet_0_u_sw/_39590_ to u_sw/net24064 on Metal2 at 1599.850 636.700 um, clknet_0_u_sw/_39543_ to u_sw/net22741 on Metal2 at 1605.600 648.092 um, u_sw/_24098_ to u_sw/net22826 on Metal2 at 1630.080 580.597 um, clknet_0_u_sw/_39598_ to 
   FAIL  lvs          9 of 10 items passed, 1461 s
           fail shorts: 12 shorts: VSS [u_aon/_4382_/VSS (2055.60, 319.41)] with clknet_0_u_sw/_39551_ [clkbuf_0_u_sw/_39551_/X (1588.56, 580.23)] with clknet_0_u_sw/_39546_ [clkbuf_0_u_sw/_39546_/X (1678.32, 478.17)], VDD_SW [place26206/VDD (1131.84, 1513.89)] with net21759 [place21760/X (1663.68, 534.87)] with net21790 [place2177
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mds (not signed off): 22 passed; failed: routing, lvs; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults; not run: drc

The project's own checks on the same database (``make CHECK STAGE=6_final VARIANT=base``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the route-1 database
   * - ``scan-shift``, ``test-scan-shift``
     - PASS, 10 chains holding all 9,773 scan flops; the miswired chain fails
   * - ``four-state``, ``test-four-state``
     - PASS, no unknown at 45 outputs or 1,638 always-on state elements over 15,309 fabric cycles with the rail off and 2,696 cycles of power-up, none after both resets; the open clamp fails
   * - ``layout-checks``
     - FAIL in the clock tree part only: 3 clock nets at fanout 16. TM2.bR, utilization and outline (59.22% final), domains (55,639 switched cells) and antenna domains (no diode) pass
   * - ``test-clock-tree``
     - PASS, the damaged tree fails
   * - ``idle-power``, ``test-idle-power``
     - FAIL, 23.62% (8.23 of 34.87 mW); the open datapath gate fails too
   * - ``ir-maps``
     - PASS at 1.25 times full-rate power: VDD 0.21%, VDD_SW 0.43%, VSS 1.02%; during BIST 0.37%, 0.59% and 1.80%
   * - ``test-ir-maps``
     - FAIL: the damaged grid (VDD_SW fed at one tap, its edge bars cut) reads 1.88%, under the limit, so the check no longer rejects it. A harsher damage that also removed every other VDD_SW strap left unconnected rail pieces, which the analysis refuses (PSM-0038), so the damaged case is unchanged and listed in signoff/pending
   * - ``mbist-sim``
     - PASS, March C- and checkerboard on all ten macros, longest run 7,175 cycles of the 10,000 allowed
   * - ``test-mbist-sim``
     - PASS, the stuck output bits in H5 and L1 fail both BIST runs


Diagnosis
~~~~~~~~~

* Routing and LVS fail on the same shorts: the 150 violations that the detailed router left at H7's north-east corner include 19 shorts, 12 of which LVS finds between supply and clock nets of the subtrees of the gates of synthesis.
* Setup misses (-2.869 ns on 208 endpoints) run through nets of 280 to 320 fF that global routing estimated short, in the always-on bus slave's read path and elsewhere. Global route timing met setup, so the detours of the detailed router and the long wires around the congested corridor are the likely cause. The ECO stage, which repairs on the extracted layout, was not run.
* Hold misses are at the histogram macros' ``A_DIN`` (-0.119 ns), and removal from ``fabric_rst_n`` misses by 0.051 ns at the fast corner at two bus-slave flops, a check that the corrected reset constraints now make.
* The worst slew is on the test-mode input of the gates of synthesis (12.7 ns): ``test_mode`` is held at 0 in the flow's constraints, so repair never buffers its net, which fans out to every gate and clamp. It needs a buffer tree of its own.
* Three clock buffers drive 16 loads: ``flow/cts.tcl`` added cluster buffers to inner tree nets without keeping the net's fanout within eight.
* Clock-pin slew at the typical corner misses on 114 pins (342 ps), and port skew in shift mode reaches 1.54 ns against 1.5 ns. Port skew in the functional modes passes after the balancing step.
* Idle power: 87% of the idle power is the clock tree, built of ``sg13g2_buf_16`` with 307 balancing delay buffers, and the gates of synthesis hang on the always-running tree.
* The supply drop on VDD_SW fell from 1.87% to 0.43% with the wider supply bars and the lower power of the gated netlist.

The DRC deck ran as its own sign-off process (3,930 s)::

   OPEN  drc          3 of 6 items passed, 3930 s
           fail rule/M2.b: 22 of 'M2.b: Min. Metal2 space or notch: 0.21 um' at (1619.20, 559.63) in mds, (1631.84, 579.41) in mds, (1617.43, 532.98) in mds and 19 more
           fail rule/M3.b: 1 of 'M3.b: Min. Metal3 space or notch: 0.21 um' at (1712.40, 356.87) in mds
           fail rule/M4.b: 2 of 'M4.b: Min. Metal4 space or notch: 0.21 um' at (1617.43, 540.54) in mds, (1673.60, 557.95) in mds
           note: density was not checked

Every marker lies at the corner where the detailed router stopped with violations. No M2.d marker is left, so the larger pin shapes removed route-0's seven.
