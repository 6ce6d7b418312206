Seventh full pass (route-6): the mended RTL from an empty build
================================================================

Run ``route-6`` lays out the RTL with the five mends of review rows U1 to U5 (Design review): the held close of the histogram unit, ``START`` refused while the histogram banks are busy, the configuration range up to the last tap, the later ready test of a sample-side read, and the histogram controls' reset taken at a clock edge. The constraints change only in the written reason of the snapshot's hold exception. The run starts from an empty ``build/``, since the cache of the earlier passes was not on this session's machine, and goes on across sessions through the stage keys.

Synthesis
---------

The first netlist gave the captured macro outputs a synchronous reset, which puts an AND gate on every macro read path ahead of its capture register. Since the read path binds the histogram banks' timing, the captured outputs have no reset in the netlist that is laid out. A captured row is used only in the cycles after its own read, so no reset is needed. Both netlists pass the sign-off's ``size`` and ``equiv`` checks.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (Yosys, with buffers)
     - Cell area (um2)
   * - ``route-5`` (RTL of 65afd7b)
     - 55,595 (the sign-off's count)
     - 
   * - first ``route-6`` netlist (captured outputs with a synchronous reset)
     - 56,749 (the sign-off's count)
     - 
   * - ``route-6``
     - 55,461 (the sign-off's count; 55,471 in Yosys's report)
     - 2,383,401 (Yosys)

The snapshot (416 flops) and the captured outputs (512) have no reset, so the kit's flops, which all have a reset pin, take it from one tie cell: one net of 974 ``RESET_B`` pins in ``u_sw``.

Global placement
----------------

The stock timing-driven global placement did not converge. The switched region's group finished, but the always-on group's overflow stayed between 0.5 and 0.75 while the density penalty grew without bound::

   [INFO GPL-0106] Timing-driven: worst slack -5e-09
   [INFO GPL-0107] Timing-driven: repair_design delta area: 65302.457 um^2 (+45.41%)
   [INFO GPL-0110] Timing-driven: new target density: 0.6972357
   ...
   [INFO GPL-1016] Region 'sw_domain' placement finished at iteration 1256
       12480 |   0.5810 |  2.791155e+07 |   +2.05% |  7.63e+22 |

The timing-driven step keeps the buffers of its ``repair_design`` (8,322 in 1,273 nets, most of them on the switched region's high-fanout nets such as the reset), and a new buffer joins no power-domain group. So 65,302 um2 of buffers, 45% of the always-on group's own cell area, belong to the always-on group while their nets pull them into the switched region, which that group may not use, and the group cannot spread. The netlist of 65afd7b behaved the same way on this machine (the region finished at iteration 1,651, the always-on group at 0.58 to 0.66 after 2,780), while the same flow files placed it in 533 to 728 s on the machines of earlier sessions (runs/ci.rst). So the cause is not the RTL change, and CI would have stopped in the same place.

With ``GPL_KEEP_OVERFLOW = 0`` the timing-driven step still weights the nets but keeps none of its repairs, and the resize step after the placement buffers the placed design, where ``flow/domains.tcl`` assigns each new buffer to its domain's group. Both trials below ran from the same floorplan at six threads.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Result
     - Time
   * - stock (timing-driven, repairs kept)
     - always-on group at overflow 0.58 to 0.67 after 12,490 iterations, stopped
     - stopped after 62 min
   * - ``GPL_TIMING_DRIVEN = 0`` (trial)
     - finished at iterations 1,745 and 1,794, weighted routing congestion 1.16
     - 4 min 17 s
   * - ``GPL_KEEP_OVERFLOW = 0`` (the flow's setting since this run)
     - finished at iterations 948 and 998, weighted routing congestion 1.17
     - 8 min 34 s

The flow keeps the timing-driven weighting with ``GPL_KEEP_OVERFLOW = 0`` (``flow/config.mk``). The placement is new, so none of ``route-5``'s figures carry over to ``route-6``.

Stages
------

The stages ran by ``make eco`` from a clone of this checkout (``/work/mds-flow``), with ``build/`` linked to the cache, at the flow's pinned thread counts, beside CI and the function checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``synth``
     - 1 min 6 s
     - 55,461 cells (the sign-off's count)
   * - ``floorplan``
     - 1 min
     - as ``route-5``
   * - ``place``
     - 13 min 26 s (global placement 8 min 42 s)
     - utilization 54.6% at detailed placement, 48,917 cells in the switched group, 149 clamps, 9,786 scan flops (CI's floorplan check, whose placement from the same inputs gave an identical database)
   * - ``cts``
     - 16 min 9 s
     - after the stage's repair setup -0.416 ns on 122 endpoints (worst ``u_sw/u_ctrl.access_read_data[21]``, the bounded crossing into the sample domain; ``cts-10``: -0.635 ns there), hold +0.100 ns with 2,696 hold buffers
   * - ``grt`` with 10 congestion rounds
     - 1 h 8 min
     - 971 router cells over capacity at the first route and 1,265 at the stage's last route (``congestion_final.rpt``); setup -0.164 ns and hold -0.334 ns (a scan input of ``u_sw/u_hist.snapshot[1][39]``) after the stage's repairs. Not used: the detailed route that followed was stopped
   * - ``grt`` with up to 50 congestion rounds
     - 1 h 57 min
     - no overflow at the first route (the router stopped before its limit, no GRT-0115), setup -0.186 ns on 6 endpoints after the stage's setup repair (worst a scan enable input of ``u_sw/u_det_drift.reference[24]``). The hold repair took 74 min for 1,478 endpoints and stopped with RSZ-0064 at -0.610 ns (TNS -3.523 ns), a scan enable input of ``u_sw/u_hist.capture[7][7]``, after 23 hold buffers. The jumpers served none of the 205 nets over the ratio with the margin, and after the diodes 110 nets and 111 pins stay over it for the ECO's antenna rounds. The stage's last global route, after the diodes, ended with no overflow (no GRT-0115 and no final congestion report), where ``route-5``'s ended with 11 router cells beside the list macros

The detailed route of 22:33 was stopped by the end of its session. The next session ran ``make eco`` from a clone of main at commit 6326b6c, whose flow files equal those of the grt stage's run. Every stage up to ``grt`` was kept by its key.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``route`` (ten threads)
     - 1 h 0 min 39 s (23:23 to 00:24)
     - 30,823, 11,954, 11,023, 609, 113, 38, 27, 27, 3, 3, 3 and 3 violations after rounds 0 to 11 (``route-5``: 0 after round 11). The three left are a Metal4 short between the clock net ``clknet_0_u_sw/_39347_`` and VSS, and two Metal2 spacing markers between ``u_sw/net41358`` and the clock net ``clknet_0_u_sw/_39436_``. The ECO routes every net again. 137 gate pins over the antenna ratio, utilization 58%
   * - ``finish``
     - 2 min
     - filler, fill and GDS of the base variant
   * - ``eco_repair`` (six threads)
     - 27 min (00:26 to 00:53)
     - the extraction of the base layout gives setup -5.007 ns and hold -0.898 ns (``route-5``: -3.358 and -0.064 ns). 990 pins over their slew limit (up to 7.34 ns against 2.51 ns, on ``u_sw/_57587_/A1``) held H4 to H7's inputs at -2.1 to -4.4 ns. The edits put 43 buffers on the histogram macros' clocks (3 on H3's and 10, the most that the edit allows, on each of H4 to H7's), built four port trees and gate feeds, resized 3 clock drivers and put 131 diodes on 129 nets. ``repair_design`` sized 619 cells and inserted 912 buffers, the setup repair went from 347 endpoints to 2 (135 cells sized, 117 buffers), the hold repair from 276 endpoints to +0.080 ns with 51 buffers. The session's last report reads setup -0.571 ns and hold +0.080 ns (``route-5``: -0.325 and -0.106 ns)

* ``eco_route`` (fourteen threads) ran from 00:53 and was stopped at 03:25 in its seventh round, with 47,563, 24,061, 22,895, 7,044, 5,356 and 5,012 violations after rounds 0 to 5 (``route-5``: 1,636 after round 3 and 0 after round 15). Each round from the fourth took about 20 minutes, most of it in one thread on the last tenth of the die.

ECO route of ``route-6``
------------------------

The report after round 5 (``5_route_drc.rpt-5.rpt``) places all but 10 of the 5,012 violations in the pin channel between H4/H5 and H6/H7. 3,154 lie within x = 950 to 1,100 um and y = 250 to 300 um, 696 within x = 550 to 700 um, and the rest along the same channel. They are Metal2 to Metal5 shorts and spacing errors among signal nets of the channel (``u_sw/net36520``, ``u_sw/u_hist.count[130]`` and others) and the rails::

   [INFO DRT-0199]   Number of violations = 7044.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing     1281      0    169      0    257      0     26
   Short             3172      2   1144      0    714      4    273

The base route had none there. Against the base layout, the ECO added 1,421 cells and moved 6,687, among them 685 of the 1,487 cells in the first spot. The clock chains of H5 and H7 (``eco_macro_delay_14`` to ``_22`` at x = 1,015 to 1,089 um, y = 272 to 321 um) stand in that spot, and a chain of 25 ``sg13g2_buf_1`` that the setup repair strung on one path (``eco_211_rebuffer51065`` onwards) in the second.

A global route of the ECO's database in a session of its own, with the flow's layers and 50 congestion rounds, did not clear its overflow: after round 45 it still had 2,817 router cells over capacity, all over H5 and H7 at x = 950 to 1,250 um, and the router then dropped the non-default rules of the clock nets. The same route of the tree's database ended at 0 after 15 rounds (Congestion at global route, below). 350 nets of the base layout have pins on both sides of a macro row and none east of the bank columns, so that each must pass through the 26.72 um gap between the columns or go round by the corridor. The ECO's database has 363 such nets, 59 of them driven by its new cells, since ``repair_design`` buffers a long net where its estimate runs straight across a macro, and the legalizer moves each buffer into the nearest channel. ``route-6`` thus has less room across the macro rows than it needs. The 990 slew misses of the base layout's extraction, up to 7.34 ns, were nets that the detailed router had taken round a macro row, and they are the same shortage seen before the ECO.

Two faults of the ECO add to it:

* The macro clock edit (``flow/eco_edits.tcl``) takes each macro's input slack from the extraction before ``repair_design``. On ``route-6`` that slack was set by the slew misses, which the repair then mended (setup -5.007 to -0.571 ns), so H4 to H7 took the most buffers that the edit allows for a miss that did not remain.
  Since commit e3b29f2 a failing input whose worst path has an edge over 1.0 ns, the repair's own limit, does not count. The edits session with the edits only reported (``MDS_ECO_DRY``) on the same extraction leaves out 64 inputs of H5, whose other inputs keep +0.108 ns, so H5 gets no buffers, and H3 keeps +0.381 ns without its one slow input. H4, H6 and H7 still take ten each: their worst inputs (H4: -3.423 ns from ``capture[4][48]`` into ``A_DIN[54]``) have no slow edge, but five hold delay cells (3.7 ns) on the increment's path, and their clocks arrive 1.04 ns before the capture registers' (3.544 against 4.585 ns).
* The setup repair still strings rebuffer cells in series on a side path. The closing rounds take such chains out (``flow/eco_close.tcl``), but only after the ECO's route has had to place them.

The stage was stopped, since a floorplan with more room across the macro rows changes every stage from the floorplan on. A trial with the gap between the bank columns at 80 um (84.32 um on the global-route cell grid) and the corridor at 342.4 um, which keeps the switched region's width and the die, and with no rows in the gap, so that it stays a routing channel, started at 03:26 from an empty build folder, to be judged at global route against ``route-6``. At placement, a global route in a session of its own with the flow's layers and 10 congestion rounds gives:

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across a macro row (pins on both sides, none east of the bank columns)
     - Router cells over capacity after round 5
     - Rounds to no overflow
     - Wirelength
   * - ``route-6``
     - 402
     - 3,343
     - 9
     - 5,235,724 um
   * - gap of 84.32 um (trial)
     - 408
     - 62
     - 6
     - 5,207,688 um

The crossings stay, and the wider gap carries them. The trial's placement passes the floorplan check (``make check-floorplan STAGE=3_place``). Commit 6a36291 takes the floorplan into the flow, and the trial was stopped in its clock tree stage. Run ``route-7`` lays out the same RTL on it from the floorplan stage on, with the synthesis kept by its key, and its global route stage will show whether the gap is enough after the clock tree's and the repairs' buffers.

``runs/route-6-cts.png`` is the tree's database, drawn by ``make image STAGE=4_cts``, and ``runs/route-6.png`` the base variant's detailed route, drawn by ``make image STAGE=5_route``. In the second, the 26.72 um gap between the bank columns is full of wire, and the nets that cross the macro rows fill the corridor east of the banks.

Congestion at global route
--------------------------

The first global route on ``route-6``'s tree overflowed in 971 router cells, against 17 to 47 on earlier placements of the same floorplan. 947 of them are vertical edges of zero capacity over the histogram macros, which block Metal2 to Metal4 and leave Metal5 horizontal, and they belong to 41 nets, each crossing a whole macro strip (27 router cells). Most are the histogram read multiplexer between the capture registers in a pin channel and its next stage in the datapath band (for example ``u_sw/_17193_``, from an ``sg13g2_a21oi_1`` at y = 1,470 um between H0/H1 and H2/H3 to an ``sg13g2_a221oi_1`` at y = 888 um), and the BIST address. The other 24 cells are the gap between the two macro columns (x = 792 to 820 um), full by one track::

   violation type: Vertical congestion
   	srcs: net:u_sw/_17193_
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (1252.8000, 1411.2000) - (1260.0000, 1418.4000) on Layer -

The count fell with each round (1,578 after 5, 1,304 after 10 in the stage's report) when the stage stopped at its limit of 10. On the tree's database in a session of its own, with the stage's layers:

.. list-table::
   :header-rows: 1

   * - Congestion rounds allowed
     - Overflow (Total, GRT-0096 table)
     - Wirelength
   * - 10
     - 1,115 (2 vertical edges at most)
     - 6,121,296 um
   * - 50
     - 0, after 15 rounds
     - 6,219,669 um (+1.6%)

The flow's global routes may take 50 rounds since (``GLOBAL_ROUTE_ARGS``), and the grt stage ran again with it.
