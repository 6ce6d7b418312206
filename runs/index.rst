Runs
====

Each row is one run of the flow on the full design. Up to the clock tree, slack figures are the project's own timing script (``make timing``) at the slow corner for setup and the worse of both corners for hold, in the worst mode, with 5% derates, the specification's uncertainty and estimated parasitics; clocks are ideal before the tree and propagated after it. Hold before the tree is for information only, because hold repair comes after the tree. Runs before ``place-2`` had no scan chains. Overflow is the global router's. Design area is the standard-cell area without filler. Figures of routed runs are the sign-off command's, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Design area (um2)
     - Record
   * - ``trial-synthesis``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 881,607 (cells)
     - trial-synthesis.rst
   * - ``place-0``
     - detailed placement
     - -0.462
     - -25.119
     - -0.552
     - 0
     - not run
     - 2,522,154
     - place.rst
   * - ``place-1``
     - detailed placement
     - +0.627
     - 0.000
     - -0.600
     - 0
     - not run
     - 2,522,335
     - place.rst
   * - ``place-2``
     - detailed placement, with scan
     - +0.446
     - 0.000
     - -0.493
     - estimate stopped (GRT-0229)
     - not run
     - 2,680,110
     - place.rst
   * - ``place-3``
     - detailed placement, with scan, SDC and port-buffer fixes
     - +0.335
     - 0.000
     - -0.520
     - not measured
     - not run
     - 1,171,803
     - cts-0.rst
   * - ``cts-0``
     - clock tree, stopped in repair
     - -6.778 (flow SDC)
     - -42,052.6
     - 
     - 
     - not run
     - 
     - cts-0.rst
   * - ``cts-1``
     - clock tree, global route stopped
     - -4.769
     - -385.171
     - -0.114
     - 22,810 after three rounds, estimate
     - not run
     - 
     - cts-1.rst
   * - ``cts-2``
     - clock tree with early macro branches
     - +0.211
     - 0.000
     - -0.114
     - 
     - not run
     - 1,272,063
     - cts-1.rst
   * - ``grt-0``
     - global route, stopped on GRT-0232
     - 
     - 
     - 
     - 3,859, and 27 gcells with the router's usage underflow
     - not run
     - 
     - route-0.rst
   * - ``route-0``
     - GDS and ``make signoff``
     - -5.117
     - -160
     - -0.186
     - 3,859 at global route
     - 0 in the router; 7 in the deck (M2.d)
     - 1,272,063
     - route-0.rst
   * - ``place-4``
     - detailed placement, gated netlist in the locked outline
     - -0.490
     - -1.655
     - -0.555
     - 
     - not run
     - 2,460,393
     - route-1.rst
   * - ``cts-3``
     - clock tree with gate buffers and port balancing
     - -1.330 (reset bound of the constraints)
     - -44.163
     - +0.066
     - 
     - not run
     - 
     - route-1.rst
   * - ``grt-2``
     - global route, stopped in the diode round (DPL-0036)
     - -1.395 (same reset bound)
     - 
     - 
     - 87 congested cells, overflow 1 or 2 each
     - not run
     - 
     - route-1.rst
   * - ``grt-h``
     - global route in a separate work tree, hold margin 0.05 ns, without timing weights, stopped after the first repair
     - 
     - 
     - 
     - 41 congested cells
     - not run
     - 
     - route-1.rst
   * - ``grt-underflow``
     - global route of the ``place-2`` placement and of a small case
     - 
     - 
     - 
     - underflow on ``place-2`` every time; none in the small case
     - not run
     - 
     - grt-underflow.rst
   * - ``route-1``
     - GDS and the sign-off command on the base variant (ECO not run)
     - -2.869
     - -146.3
     - -0.119
     - 229 at the last global route
     - 150 in the router
     - 1,246,711
     - route-1.rst
   * - ``place-5``
     - detailed placement on the corridor of 400 um, stopped in the placement improver
     - 
     - 
     - 
     - 
     - not run
     - 
     - route-2.rst
   * - ``cts-4``
     - clock tree with ``test_mode`` free in the flow, stopped in hold repair
     - -0.608 (reset pins of the test-mode bypass)
     - 
     - 
     - 
     - not run
     - 
     - route-2.rst
   * - ``grt-4``
     - global route with L0 and L1 across a vertical merge channel, stopped
     - 
     - 
     - 
     - 7,455 in 4,418 cells at the fifth iteration
     - not run
     - 
     - route-2.rst
   * - ``place-6``
     - detailed placement, list macros stacked at the east edge
     - 
     - 
     - 
     - 0 (``make congestion``)
     - not run
     - 
     - route-2.rst
   * - ``cts-6``
     - clock tree, macros clocked late
     - -4.524 (A_DIN after hold repair)
     - -279.1
     - +0.042
     - 
     - not run
     - 
     - route-2.rst
   * - ``cts-7``
     - clock tree with the macros on their own tree
     - +0.019
     - 0.000
     - +0.094
     - 
     - not run
     - 
     - route-2.rst
   * - ``grt-5``
     - global route of ``cts-7``
     - 0.000 (the stage's repair, global-route parasitics)
     - 
     - +0.097 (fast, ``make timing``)
     - 21 cells of one track at the last global route
     - not run
     - 
     - route-2.rst
   * - ``route-2``
     - GDS and the sign-off command on the base variant (ECO running)
     - -1.426
     - -81.6
     - -0.164
     - 21 at the last global route
     - 0 in the router after 12 rounds
     - 1,172,756
     - route-2.rst
   * - ``eco-2b``
     - the ECO stage with the flow's route stage, on ``route-2``'s routed base database
     - -1.852
     - -85.6
     - +0.020
     - 
     - 31 in the router after 12 rounds; 10 deck markers (main rules)
     - 1,176,883
     - route-3.rst
   * - ``cts-8``
     - clock tree with delay chains of ``sg13g2_buf_1``, long register nets split, histogram macros 0.2 ns before their read registers
     - +0.001
     - 
     - +0.100 (the repair's own figure)
     - 
     - not run
     - 
     - route-3.rst
   * - ``grt-6``
     - global route of ``cts-8``, stopped during its repair
     - -0.877 (repair not ended)
     - 
     - 
     - 4,111 in 2,273 cells at the first route
     - not run
     - 
     - route-3.rst
   * - ``cts-9``
     - as ``cts-8``, histogram macros 0.5 ns before their read registers
     - +0.001
     - 
     - +0.100 (the repair's own figure)
     - 
     - not run
     - 
     - route-3.rst
   * - ``grt-7``
     - global route of ``cts-9`` with the repair, the jumpers and 280 diodes
     - -0.390 (the repair's own figure)
     - -1.8
     - 
     - 57 in 47 cells at the first route; 3,320 in 1,994 cells after the diodes
     - not run
     - 
     - route-3.rst
   * - ``route-3``
     - detailed route of ``grt-7``
     - -10.892 (sign-off, base variant)
     - 
     - -0.287
     - 
     - 360 in the router after 12 rounds; 29 markers of the deck's main rules
     - 
     - route-3.rst
   * - ``cts-10``
     - tree of ``route-3``'s step on a new placement of the renumbered netlist (one RTL assertion), the snapshot's paths into ``A_DIN`` without hold check, chain ends of one load ``sg13g2_buf_4``
     - -0.635 (bounded crossing; sample clock -0.265)
     - 
     - 
     - 
     - not run
     - 
     - route-4.rst
   * - ``grt-8``
     - global route of ``cts-10`` with the repair, jumpers, 216 diodes, a full route after them and jumpers again
     - -0.016 (the repair's own figure); -0.545 with the final route's wires
     - -3.232
     - -0.200
     - 17 in the first route; 26 cells after the full route that follows the diodes
     - not run
     - 
     - route-4.rst
   * - ``route-4``
     - detailed route of ``grt-8``
     - -2.528 (sign-off, base variant)
     - -80.82
     - -0.079
     - 
     - 10 in the router after 12 rounds (1 h 41 min); 1 marker of the deck's main rules
     - 1,231,200 (the sign-off's cell area)
     - route-4.rst
   * - ``eco-4``
     - ECO stage on ``route-4``: repairs, port edits, diodes, clock nets without non-default rules, a full global route with jumpers and a second diode round, detailed route and GDS
     - -2.006 (sign-off, every check)
     - -157.1
     - -1.111
     - 6 cells in each full global route
     - 0 in the router after 11 rounds (44 min); routing, LVS and the deck pass
     - 1,235,700 (the sign-off's cell area)
     - route-4.rst
   * - ``eco-5``
     - ECO stage on ``route-4`` with the edits before the repairs and only the changed nets routed again
     - -1.691 (sign-off, every check)
     - -106.3
     - -0.115
     - 
     - 2 in the router after 12 rounds (1 h 17 min), beside L0's pins; 1 short in the routing check
     - 
     - route-4.rst
   * - ``eco-6``
     - ECO stage on ``route-4`` in two sessions: port registers fed from the latency chain at the clock's mean, repairs on the placement's estimate with a 1.0 ns edge limit, diodes at the gate pins, non-default rules off the always-on root nets only, 20 detailed-route rounds
     - -1.303 (sign-off, every check; the 11 nets of the new port trees without parasitics)
     - -41.11
     - -0.073
     - 
     - 1 in the router after 20 rounds (2 h 14 min), a Metal2 short in the always-on region; 128 antenna nets
     - 
     - route-4.rst
   * - ``eco-7``
     - ECO stage on ``route-4`` with the extraction scaled per corner as the sign-off scales it, repairs on the extracted wires, diodes before the repairs, no timing endpoint at a diode, non-default rules off every clock root net, macro clocks delayed by their slack
     - -0.954 (sign-off, every check)
     - -19.22
     - -0.043
     - 
     - 0 in the router after 16 rounds (2 h 6 min); routing, LVS and the deck pass; 117 antenna nets
     - 1,257,599 (the sign-off's cell area)
     - route-4.rst
   * - ``eco-8``
     - ``eco-7`` with the ECO's round of antenna diodes on its own detailed route (an incremental global route around the diodes, the router again)
     - -0.944 (sign-off, every check)
     - -18.87
     - -0.045
     - 
     - 0 in the router after 14 more rounds (46 min at five threads); routing, LVS and the deck pass; 9 antenna nets
     - 1,258,274 (the sign-off's cell area)
     - route-4.rst
   * - ``eco-9``
     - ``eco-8``'s routed database through the ECO's closing round (on the extraction of the routed wires: a buffer for the clock pin over its edge, buffers beside 45 macro pins over their limits, the 5 domain antenna nets cut at the fence, 3 hold delay cells out of failing setup paths, repairs by sizing, only the 357 changed nets routed again) and a second antenna round
     - -0.164 (sign-off, every check)
     - -2.417
     - met
     - 
     - 0 in the router after the closing round (12 rounds, 23 min) and the second antenna round (33 min); routing, LVS and the deck pass; antennas pass
     - 1,260,202 (the sign-off's cell area)
     - route-4.rst
   * - ``eco-10``
     - ``eco-9``'s routed database through a second closing round with later capture clocks (18 buffers for 23 registers whose ``D`` missed setup, 19 cells sized, 83 nets routed again)
     - -0.022 (sign-off, every check)
     - -0.022
     - met
     - 
     - 0 in the router after 4 rounds (25 min for the round); routing, LVS and the deck pass; antennas pass
     - 1,260,563 (the sign-off's cell area)
     - route-4.rst
   * - ``eco-11``
     - ``eco-10``'s routed database through a third closing round (3 buffers for later capture clocks, registers listed below 0.05 ns of setup slack) and a fourth (buffers beside L1's ``A_DOUT[19]`` and H1's ``A_DIN[5]``, listed from the ranked report within 2% of their limits), then filler, fill and GDS; a trial, not one ``make signoff``
     - +0.057 (sign-off, every check)
     - 0.000
     - +0.061
     - 
     - 0 in the router after the fourth closing round's route (517, 493, 2 and 0 violations); routing, LVS and the deck pass; antennas pass; SIGNOFF PASS
     - 1,260,650 (the sign-off's cell area)
     - route-4.rst
   * - ``route-5a``
     - ``make signoff`` from a clean clone of c40abd2 on ``route-5``'s base layout and ECO route: three closing rounds (the first takes out two chains of rebuffer cells of the ECO's setup repair) and the second antenna round, then filler, fill and GDS
     - +0.0725 (sign-off, every check)
     - 0.000
     - +0.0641
     - 11 cells at the base global route
     - 0 in the router after every round; routing, LVS and the deck pass; 1 antenna net (a diode of the third round left on the driver's side by its fanout repair); SIGNOFF FAIL on antenna only; own checks pass
     - 1,259,972 (the sign-off's cell area)
     - route-5.rst
   * - ``route-5``
     - one ``make signoff`` from a clean clone of d62bf36 beside the locked limits: the closing rounds again with nets that carry diodes kept out of their buffering (``route-5b``), the third round not needed, filler, fill and GDS, the sign-off command and every own check
     - +0.0725 (sign-off, every check)
     - 0.000
     - +0.0640
     - 11 cells at the base global route
     - 0 in the router after every round; routing, LVS and the deck pass; antennas pass; SIGNOFF PASS (30 checks, lock among them)
     - 1,260,003 (the sign-off's cell area)
     - route-5.rst
   * - ``route-5c``
     - ``route-5``'s layout, every stage kept by its key, signed off again by one ``make signoff`` from a clean clone of d58492c with the two extra testbenches of the function checks
     - +0.0725 (sign-off, every check)
     - 0.000
     - +0.0640
     - 11 cells at the base global route (``route-5``'s)
     - as ``route-5``; SIGNOFF PASS (30 checks, lock among them), mutants 28 of 30 and 20 of 20 with two extra benches that reach inside the design, taken out of the configuration after the run
     - 1,260,003 (the sign-off's cell area)
     - route-5.rst
   * - ``route-5d``
     - ``route-5``'s layout, every stage kept by its key, signed off by one ``make signoff`` from a clean clone of e26f432, whose sign-off inputs are ``route-5``'s; the clock-gate and BIST-fault testbenches run as own checks
     - +0.0725 (sign-off, every check)
     - 0.000
     - +0.0640
     - 11 cells at the base global route (``route-5``'s)
     - as ``route-5``; SIGNOFF PASS (30 checks, lock among them), mutants 26 of 30 and 19 of 20
     - 1,260,003 (the sign-off's cell area)
     - route-5.rst
   * - ``grt-pocket``
     - grt stage of a new placement with no rows in the pocket between the list macros (``route-5``'s netlist)
     - -1.054 (the stage's repair)
     - -66.6
     - -0.914 (the stage's hold repair, RSZ-0064)
     - 6 cells at the first route (1 beside the list macros); 2,058 at the last, in the south-west pin channel
     - not run
     - 
     - grt-pocket.rst
   * - ``grt-pocket2``
     - ``route-5``'s placement with the pocket's cells legalised out, tree and grt stage, stopped in the first global route
     - 
     - 
     - 
     - about 2,300 cells after 5 iterations, at the pocket's mouth
     - not run
     - 
     - grt-pocket.rst
   * - ``gp-6``
     - global placement of ``route-6``'s netlist (and of 65afd7b's) with the stock timing-driven step, whose kept repair buffers join no power-domain group
     - 
     - 
     - 
     - always-on group at overflow 0.58 to 0.67 after 12,490 iterations, stopped
     - not run
     - 
     - route-6.rst
   * - ``route-6``
     - the RTL of the five mends (U1 to U5), from an empty ``build/``, global placement with ``GPL_KEEP_OVERFLOW = 0``, global routes with up to 50 congestion rounds; the ECO's detailed route stopped in its seventh round
     - -0.186 (the grt stage's setup repair), -5.007 on the base route's extraction, -0.571 after the ECO's repairs
     - 
     - -0.610 (the grt stage), +0.080 after the ECO's repairs
     - 0 at the grt stage's first and last global routes with up to 50 rounds (1,265 at the last route with 10); 2,817 on the ECO's database after 45 rounds
     - 3 after the base route's 12 rounds, 5,012 after the ECO route's round 5
     - 2,697,436 (base route)
     - route-6.rst
   * - ``gap-trial``
     - ``route-6``'s netlist with a gap of 84.32 um between the bank columns, no rows in it, a corridor of 342.4 um; placement only
     - 
     - 
     - 
     - 62 after 5 rounds of a global route of the placed database, 0 after 6 (``route-6``'s placement: 3,343 and 9)
     - not run
     - 
     - route-6.rst
   * - ``route-7``
     - the floorplan of commit 6a36291 (``gap-trial``'s) from an empty ``build/``, through the ECO and ``make signoff`` (SIGNOFF FAIL: antenna, slack, electrical, clocks)
     - -0.5672 (one endpoint, the bounded crossing into ``access_read_data[28]``)
     - -0.567
     - +0.0621
     - 0 at the grt stage's last global route
     - 0 after the ECO's last route; the deck passes
     - 1,198,000 (the sign-off's cell area)
     - route-7.rst
   * - ``eco-12``
     - ``route-7``'s base layout through the ECO of commit ca2eea7 and ``make signoff`` (SIGNOFF FAIL: equiv and rtl, from a gate feed that bypassed a root clock gate; the four checks that failed on ``route-7`` pass)
     - +0.15901
     - 0.000
     - +0.062758
     - as ``route-7``
     - 0 after the ECO's last route; the deck passes
     - 1,194,405 (``make layout-checks``)
     - eco-12.rst
   * - ``route-8``
     - the RTL of commit ddbe512 with the ECO scripts of commit 309b72e; stopped in its ECO stage when its session ended, databases lost
     - 
     - 
     - 
     - 
     - 
     - 
     - no record (runs/route-9.rst names it)
   * - ``route-9``
     - the RTL of commit ddbe512 from an empty ``build/``, the ECO of commit fcc68ef with the fourth closing round of 4ca859b, and ``make signoff`` (SIGNOFF OPEN: hold only; SIGNOFF FAIL on setup and hold before the fourth round)
     - +0.021659 (-0.090866 before the fourth round)
     - 0.000
     - -0.036433 (fast corner, 4 input paths)
     - 0 at the grt stage's last global route
     - 0 after the ECO's last route; the deck passes
     - 1,205,901 (``make layout-checks``)
     - route-9.rst
