Fourth full pass (route-3) and the ECO stage's route
====================================================

Run ``route-3`` takes the gated netlist through the floorplan of ``route-2`` (unchanged from placement on, whose stage keys kept ``place-6``) with a new clock tree step and antenna diodes at global route. Run ``eco-2b`` takes ``route-2``'s routed database through the ECO stage as restructured here. The RTL is the frozen one.

Diagnosis of route-2
--------------------

The sign-off command's figures on ``route-2``'s base variant, read path by path:

* **Setup, -1.426 ns at H0's A_DIN.** The path runs from ``u_sw/u_hist.bank_read_data[18]`` through the increment's adder to ``A_DIN[22]``. The launching register's clock arrives at 4.51 ns, H0's ``A_CLK`` at 3.00 ns (its own short tree from the branch root), so the macro captured 1.51 ns before the register launched. The data path took 8.89 ns, of it 1.02 ns in ``u_sw/place25602`` (``sg13g2_buf_1`` driving 167 fF at a slew of 1.06 ns). The read paths out of the same macro into the bank registers kept 1.58 ns (``A_DOUT[8]`` to ``bank_read_data[8]``), and the worst hold at an ``A_DIN`` pin was 0.114 ns at the fast corner (``snapshot[411]`` to H0's ``A_DIN[8]``). The repair after global route (``grt-5``) stopped at -0.713 ns on H0's ``A_DIN[5]`` and then left 569 hold endpoints, since its hold repair does not give up setup.
* **Clock-pin slew, 193 pins over 150 ps at the typical corner, worst 516 ps.** 181 of the pins belong to the region buffer. On the routed database they hang on 53 nets of registers alone, driven by level-3 and leaf buffers of the gates' subtrees, 253 to 677 um across, and one cluster net of the cluster step spans 1,157 um with two loads. The cluster step of ``flow/cts.tcl`` skipped a buffer's net whose loads are all registers, and it clustered by count alone.
* **Idle power, 20.3%.** Per instance, in the idle run's activity on ``route-2``'s layout: the tree builder's 328 latency-balancing delay buffers, all ``sg13g2_buf_8``, drew 2.43 mW of the 5.42 mW idle (3.00 mW at full rate), the rest of the tree 1.57 mW, every other cell 0.35 mW together. Most delay chains sit on free-running branches or ahead of the clock gates, so they toggle while the block idles.
* **ECO stage, 18,415 minimum-area and 9 spacing markers, one short.** The ECO's ``detailed_route``, called in the session of its repairs, reported one violation in its last round. The router's own checker, run in a new session on the database that the stage wrote (``drt::check_drc`` on a 20 um square at x = 1,495 um, y = 775 um), found 209 markers there, shorts and minimum-area, while the same check on the base variant's final database found none. The stage's results are therefore not the router's; the stock route stage, in a process of its own, gave a clean base variant.
* **Antennas.** The jumpers left 270 nets at global route and 272 after detailed routing; the ECO's 290 diodes then cost a full detailed route.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-2
   * - Each histogram macro's clock is delayed by a chain of ``sg13g2_buf_2`` ahead of its own clock buffer until it arrives 0.2 ns before the mean arrival of the registers that take its read data
     - the macros captured 1.5 ns before the bank registers launched, and the write data missed setup by 1.43 ns while the read path kept 1.58 ns
   * - The cluster step also takes a net of registers alone that spreads over more than 200 um, and it clusters by extent (80 um at most) as well as by count
     - 193 clock pins over 150 ps on nets of 253 to 1,157 um; at 150 um the step took 181 nets and 448 buffers on the first tree of this pass, so the limit is 200 um
   * - Inside each chain of the tree builder's delay buffers every buffer but the last is an ``sg13g2_buf_1``
     - 2.43 of the 5.42 mW idle in those buffers
   * - Port registers late by more than 0.12 ns are moved after each balancing round, and no upper net gets more than eight loads
     - with the new tree, late fabric registers appeared; a buffer inserted after an odb reconnect stopped the stage (EST-0104)
   * - Antenna diodes by the domain rule at global route, after the jumpers, on the checker's report of the global route's wires
     - detailed routing started without the diodes that the ECO stage then needed
   * - The ECO stage writes its repaired database as the variant's global route, and the flow's detailed route stage routes it in a process of its own
     - the ECO's own ``detailed_route`` wrote a database with thousands of markers
   * - The sign-off command's deck runs without the extra rules (``[decks] extra_rules = false``), as a release of over 10,000 cells does
     - on ``route-2``'s GDS the main rules ended in 15 minutes each with no marker, while the extra rules, which run in one thread, had not ended after 2 h 40 min

First tree and global route (cts-8, grt-6)
------------------------------------------

The tree stage with the changes above and the macros' target 0.2 ns before the mean (``cts-8``, slow corner, estimated wires) ended with setup +0.001 ns and hold met after 1,295 hold buffers (``route-2``'s ``cts-7``: 1,989). Its own lines:

.. code-block:: text

   cts: 266 delay buffers inside the builder's chains made sg13g2_buf_1
   cts: 279 buffers for registers on 119 gate outputs and inner tree nets
   cts: round 4, fabric_clk port registers 133, arrival mean 3.129 min 3.023 max 3.466 ns
   cts: round 4, sample_clk port registers 42, arrival mean 4.766 min 4.661 max 4.838 ns
   cts: 33 port registers delayed, 24 moved up
   cts: round 6, u_sw/u_hist.u_h0.u_macro clocked at 4.452 ns, target 4.496 ns
   cts: 46 delay buffers ahead of the histogram macros' clock buffers

The idle-power script on this database, with estimated wires (``build/power_cts3``), read 3.81 mW idle against 24.84 mW at full rate, 15.34% (``route-2``'s routed layout: 5.42 of 26.73 mW, 20.3%). The delay chains drew 0.82 mW idle instead of 2.43 mW, of it most in the 62 chain ends that stay ``sg13g2_buf_8`` (15 uW each); the rest of the tree drew 1.56 mW.

The first global route of this database (``grt-6``) overflowed in 2,273 router cells (total overflow 4,111, 1,685 of the cells on edges of zero capacity), against 5 in ``route-2``'s, all in the north half and most in and around the pin channel of H0 to H3 (x 400 to 1,600 um, y 1,200 to 1,600 um). Counting the cells in that channel (y 1,453.9 to 1,573.9 um) on both tree databases gave the cause:

.. list-table::
   :header-rows: 1

   * - Cells in the H0 to H3 pin channel
     - ``cts-7`` (route-2)
     - ``cts-8``
   * - ``sg13g2_dlygate4sd3_1``
     - 445
     - 1,038
   * - cell area
     - 96,363 um2
     - 106,092 um2

With the macros clocked about 0.6 ns later than their own short tree clocks them, the short paths into ``A_DIN`` (snapshot registers and the increment's low bits) missed hold, and the hold repair put its delay cells beside the macro pins, in the channel, which took 10% more cell area. The repair after global route started from -11.58 ns at H0's ``A_DIN[27]`` on the detoured wires and had reached -0.88 ns when the stage was stopped. The next tree (``cts-9``) keeps the macros 0.5 ns before the mean.

The ECO stage's route on route-2 (eco-2b)
-----------------------------------------

``route-2``'s routed base database went through the restructured ECO stage (commit 15848c6, ``flow/eco.tcl``), with the make target's commands run by hand at five threads instead of its six and ten, beside this pass's tree runs; a rerun through ``make eco`` may differ in detail, since the router's results depend on the thread count. Its own lines: 280 nets over the ratio, 290 diodes inserted, 3 gate pins left for the domain rule, 448 cells added, 3,020 nets changed and all 61,064 routed nets routed again. The flow's route stage then took 2 h 34 min at five threads and ended with 32 violations after 12 rounds (20 shorts and 12 spacing, all at x = 675 to 715 um, y = 1,537 to 1,554 um in the pin channel of H0 to H3, but one at y = 249 um in the channel of H4 to H7).

The sign-off command on its layout (``--only structure,placement,macros,grid,routing,antenna,lvs,parasitics,corners,slack,clocks,electrical,drc``):

.. list-table::
   :header-rows: 1

   * - Check
     - ECO of route-2 (in-session route)
     - ``eco-2b`` (flow's route stage)
   * - routing
     - 15,693 Metal2 and 2,722 Metal3 minimum-area, 9 Metal2 spacing markers
     - no minimum-area marker; 3 Metal2, 1 Metal3 and 8 Metal4 spacing and 8 Metal2 shorts, the router's own 31 violations
   * - lvs
     - 1 short
     - 6 shorts, at the same places
   * - drc (main rules)
     - not run
     - 10 markers (M2.b 4, M3.b 1, M4.b 5) at the same places
   * - antenna
     - 86 nets
     - 90 nets
   * - setup, slow corner
     - -1.908 ns, 178 endpoints
     - -1.852 ns, 180 endpoints, all at the histogram macros' ``A_DIN``
   * - hold, every mode and corner
     - passes
     - passes (worst +0.020 ns at the fast corner)
   * - slew and capacitance, slow corner
     - 45 and 28 pins
     - 39 and 28 pins
   * - clock-pin slew at the typical corner; port skew
     - 184 pins up to 498 ps; 0.556 ns
     - 185 pins up to 498 ps; 0.552 ns

The minimum-area markers were the in-session route's and are gone; what remains are the router's own unresolved violations in the pin channel of H0 to H3, which the ECO's 448 cells, many of them diodes beside macro pins, made denser than the base variant's channel (0 violations). The same deck on ``route-2``'s base GDS ran with the main rules to the end (``build/signoff/route2_drc2``, 1,244 s): no marker.

Second tree and global route (cts-9, grt-7)
-------------------------------------------

With the macros' target 0.5 ns before the mean (``cts-9``), the chains took 22 buffers and the macros arrived at 4.05 to 4.16 ns against targets of 4.03 to 4.20 ns (3.83 to 3.88 ns on their short tree); the stage ended with setup +0.001 ns and 1,447 hold buffers. The H0 to H3 pin channel held 679 ``sg13g2_dlygate4sd3_1`` and 100,309 um2 of cells after the tree, between ``cts-7`` (445, 96,363 um2) and ``cts-8`` (1,038, 106,092 um2).

The stage's lines from its log (``grt-7``):

.. code-block:: text

   Took 290 seconds: global_route ... -congestion_iterations 10 ... -allow_congestion
       final |      32 |     424 |      326 |      0 |    88 |    +0.1% |   -0.390 |      -60.4 |       -1.8 |     10 | u_sw/u_hist.u_h2.u_macro/A_DIN[11]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO ANT-0002] Found 275 net violations.
   grt_antenna: 275 nets over the ratio, 280 diodes inserted, 3 gate pins left for the domain rule
   [INFO ANT-0002] Found 46 net violations.

The first global route overflowed in 47 router cells (57 tracks; ``route-2``: 5 cells), in the pin channel of H0 to H3. The repair after global route started at -2.97 ns (H1's ``A_DIN[54]``) and ended at -0.390 ns on 10 endpoints, against ``route-2``'s -0.713 ns on 618: the later macro clock gave the write data the time that the adder needs. The antenna diodes went in by the domain rule, 280 of them, most in the always-on region around the list macros, and 46 nets stayed over the ratio on the global route's wires (``route-2``: 270 after jumpers alone). The global route after the diodes, however, reported 1,994 congested router cells (3,320 tracks, 1,213 of the cells on edges of zero capacity), now in both pin channels: x 200 to 800 um, y 0 to 400 um around H4 and H6, and the pin channel of H0 to H3.

Counting the cells of both pin channels on the global route's databases:

.. list-table::
   :header-rows: 1

   * - Pin channel
     - ``route-2`` (``grt-5``)
     - ``route-3`` (``grt-7``)
   * - H4 to H7, y 221.6 to 341.6 um: ``sg13g2_dlygate4sd3_1``; cell area
     - 669; 95,064 um2
     - 1,232; 106,445 um2
   * - H0 to H3, y 1,453.9 to 1,573.9 um: ``sg13g2_dlygate4sd3_1``; cell area
     - fewer than 578; 98,491 um2
     - 828; 104,324 um2

The same cause as in ``cts-8``, smaller but in both channels: the later macro clock asks for hold delay on the short paths into ``A_DIN``, the resizer puts the delay cells beside the macro pins, and the channels, sized for the pins' routing (doc/physical.rst, 120 um for 115 um of demand), take 6 to 12% more cell area. The detailed route (``route-3``) started from these guides.

Detailed route (route-3)
------------------------

The flow's route stage at ten threads started from ``grt-7``'s guides. Violations after each round, against ``route-2``'s:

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
   * - ``route-2``
     - 30,742
     - 11,088
     - 9,884
     - 593
     - 103
     - 17
     - 13
     - 12
     - 12
     - 2
     - 2
     - 0

After round 5 the router's report placed 816 violations (594 shorts, 214 spacing, 8 cut spacing) almost all in the two pin channels and over the histogram macros beside them: 236 at x 400 to 600 um, y 200 to 300 um (between H4 and H6), 164 at x 600 to 800 um, y 1,500 to 1,600 um (between H0 and H2), and most of the rest at y 0 to 400 um west of x 800 um. The last round (12) ended at 360 violations, about 3 h 5 min after the stage started (``route-2``: 0 after 73 minutes). The pass therefore does not route: the later macro clock that met setup at global route costs the pin channels the room that their routing needs.

What the next pass needs, from these figures: keep the macros' clock where the hold of the short ``A_DIN`` paths needs no delay cells in the channels (the short tree of ``route-2``), and make the write data fit the cycle by other means, or give the channels the room for the delay cells (about 11,000 um2 each, some 10 um of height), or place the hold delay at the launching registers instead of beside the macro pins. The changes of this pass that do not touch the macros' clock (the split register nets, the delay chains of ``sg13g2_buf_1``, the diodes at global route, the ECO's route stage) stand on their own figures above.

Sign-off figures of route-3 (base variant)
------------------------------------------

The sign-off command ran on the base variant with ``--only size,structure,placement,macros,grid,routing,antenna,power,ir,lvs,parasitics,corners,slack,clocks,electrical,drc`` (``build/signoff/route3_base``), and the project's own checks beside it. The figures that had come in when this was written:

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-2`` base
     - ``route-3`` base
   * - antenna
     - 272 nets after 129 jumpers
     - 87 nets after the jumpers and 280 diodes at global route (worst ratios about 308 on Metal2 at output buffers)
   * - setup, slow corner
     - -1.426 ns, 167 endpoints
     - -10.892 ns, 469 endpoints (``bank_read_data[273]`` to H4's ``A_DIN[25]``), on the nets that the router left shorted or detoured in the pin channels; one scan output at -1.305 ns
   * - hold
     - -0.164 ns at the fast corner
     - -0.287 ns at the fast corner, 21 endpoints (region buffer scan inputs)
   * - slew and capacitance, slow corner
     - 89 and 47 pins
     - 329 pins (worst 6.05 ns) and 98 (worst 700 fF at ``bank_enable[6]``)
   * - idle power (``make idle-power``)
     - 20.27% (5.42 of 26.73 mW)
     - 15.32% (3.81 of 24.87 mW), limit 15%
   * - clocks: clock-pin slew at the typical corner
     - 193 pins over 150 ps (516 ps)
     - passes on every pin, with the long register-only nets split at the tree
   * - clocks: port skew of the sample clock
     - 0.547 ns (slow corner)
     - 0.860 ns at the slow corner, 0.670 ns typical, 0.530 ns fast (``bank_read_data[326]``, a scan-out port register, at 5.243 ns against a mean of 4.382 ns)
   * - routing
     - passes
     - fails: 338 Metal4, 15 Metal2 and 3 Metal3 shorts, 50 spacing and 2 Via4 cut-spacing markers, many of them between VDD_SW straps and signal or clock nets over the histogram macros beside the pin channels
   * - lvs
     - passes
     - 4 shorts (supply and signal nets in the pin channels)
   * - drc (main rules)
     - passes
     - 29 markers: M2.b 3, M3.b 2, M4.b 11, M4.e 5, M5.b 8, at x 480 to 672 um in both pin channels
   * - ir (the command's 1.6%)
     - passes
     - passes
   * - structure, placement, grid, macros, parasitics, corners, power, size
     - pass
     - pass

The idle share fell by five points with the delay chains of ``sg13g2_buf_1``, as the tree stage's estimate (15.34%) foretold, and stays 0.32 points over the limit; the 62 chain ends of ``sg13g2_buf_8`` are the next place to look (15 uW each in idle). The antenna count fell to a third with the diodes at global route, and no clock pin is over 150 ps at the typical corner any more. The timing and electrical figures of this layout are those of a route that did not converge and say nothing about the tree. The command ended with SIGNOFF PARTIAL (9 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical open).
