Eighth full pass (route-7): the wider column gap
===============================================

Run ``route-7`` lays out ``route-6``'s RTL and constraints on the floorplan of commit 6a36291, whose gap between the histogram bank columns is 84.32 um and keeps no rows (Floorplan, in the Physical implementation chapter). The run was started at the floorplan stage in an earlier session, whose cache did not reach this one, so this record is of a second run from an empty ``build/``. It ran by ``make eco`` from a clone of main at commit 07e83e1 up to the grt stage, and from commit 0955344 on, whose flow files differ only in thread counts: the base detailed route at fourteen threads (ten before) and the first antenna round at twelve (five before), since each runs alone on the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``synth``
     - 41 s
     - 55,461 cells, as ``route-6``
   * - ``floorplan``
     - 25 s
     - the floorplan of 6a36291
   * - ``place``
     - 6 min 45 s (global placement 3 min 55 s)
     - 
   * - ``cts``
     - 9 min 3 s
     - after the stage's repair setup -0.478 ns on 420 endpoints (worst ``u_sw/u_eq.carry_save[171]``; ``route-6``: -0.416 ns on 122), hold +0.100 ns with 2,493 hold buffers (``route-6``: 2,696)
   * - ``grt``
     - 24 min 25 s (``route-6``: 1 h 57 min)
     - 5,289 router cells over capacity after 5 congestion rounds of the first route and 1 after 10, none at its end. The setup repair took the estimate from -1.527 ns on 594 endpoints to +0.002 ns, and the hold repair from -0.413 ns on 607 endpoints to +0.093 ns in 7 min 40 s, where ``route-6``'s stopped at -0.610 ns after 74 min (RSZ-0064 in both, since the margin is 0.1 ns). Jumpers and diodes left 120 nets over the ratio with the margin, 3 gate pins where the domain rule allows no diode. The last global route, after the diodes, had 4,975, 229 and 1 router cells over capacity after 5, 10 and 15 rounds and none at its end
   * - ``route`` (fourteen threads)
     - 32 min 20 s (``route-6``: 1 h 0 min at ten)
     - 28,789, 11,443, 10,928, 670, 128, 21, 17, 4, 4, 2, 2 and 0 violations after rounds 0 to 11 (``route-6``: 3 left after round 11). 137 nets and 142 gate pins over the antenna ratio
   * - ``finish``
     - 3 min
     - filler, fill and GDS of the base variant
   * - ``eco_repair`` (six threads)
     - 31 min
     - The first try stopped in its extraction with FLW-0946: more than 200 pins were near their slew or capacitance limits, and the report that lists them for the record kept the closing round's bound of 200. Commit 0335172 lets that report rank every pin. The extraction then gives setup -3.982 ns and hold -0.237 ns (``route-6``: -5.007 and -0.898 ns), with 185 pins over their slew limit, up to 6.43 ns against 2.51 ns. The worst are two-pin nets of one-drive gates in the switched region that run 600 to 1,200 um north and south across the macro rows (``u_sw/_17256_`` from ``u_sw/_57093_``, x = 1,199 to 1,247 um, y = 900 to 1,546 um). The macro clock edit put 5 buffers on H5's clock and none on the other macros' (``route-6``: 43), and left out 6 of H7's failing inputs for their slow edges. The repairs sized 756 cells and inserted 1,080 buffers. Setup went to -0.250 ns on 17 endpoints (worst ``u_sw/u_ctrl.access_read_data[30]``, the bounded crossing) and hold to +0.017 ns (``route-6``: -0.571 and +0.080 ns), with 1,311 cells added and 11,341 nets changed
   * - ``eco_route`` (fourteen threads)
     - 33 min 7 s
     - 36,600, 16,887, 15,956, 1,207, 136, 58, 38, 33, 10, 8, 7, 7, 1, 1, 1, 1 and 0 violations after rounds 0 to 16 (``route-6``'s ECO route: 5,012 after round 5, stopped)
   * - ``eco_antenna1`` (twelve threads)
     - 10 min 15 s
     - 126 nets over the ratio on the ECO's route, diodes on 168 nets routed again, 10 nets left, the router at 4,585, 1,918, 1,847, 12 and 0 violations
   * - ``eco_close1``
     - 37 min (extraction 7 min)
     - the extraction of the routed ECO gives setup -2.155 ns and hold +0.012 ns, with 53 pins over or within 2% of their limits, up to 4.85 ns of slew on the nets above. The round put 47 buffers at pins near their limits and 10 buffers and 10 diodes on the 10 nets over the antenna ratio, found no chain of rebuffer cells, and its repairs added 14 cells. On its final wires, setup -0.119 ns and hold +0.058 ns, 7 pins near a limit; the router at 2,260, 1,054, 1,012, 25 and 0 violations
   * - ``eco_antenna2`` (twelve threads)
     - 9 min 47 s
     - 8 nets over the ratio, 1 left; the router at 825, 682, 680, 11 and 0 violations
   * - ``eco_close2``
     - 36 min (extraction 7 min)
     - 4 buffers at pins near their limits, 1 diode, 5 clock buffers that give 4 registers a later capture clock; on its final wires setup +0.065 ns and hold +0.062 ns, with 7 pins over or near their slew limit (up to 2.63 ns against 2.51 ns, on ``close2_limit_4/A``, beside ``u_sw/_57399_``) and 1 net over the antenna ratio, so the third round runs; the router at 929, 574, 562, 10 and 0 violations
   * - ``eco_close3``
     - 30 min (extraction 6 min)
     - 4 buffers at pins near their limits and 2 diodes; on its final wires setup -0.567 ns and hold +0.062 ns, 7 pins over or near their slew limit; the router at 707, 504, 501, 10, 5 and 0 violations
   * - ``eco``
     - 3 min
     - filler, fill and GDS

Sign-off
--------

``make signoff`` ran from the clone at commit 1b36431 with ``SIGNOFF_ARGS=--record`` (``build/signoff/mds``), from 19:36 to 19:58 for the command. The verdict is SIGNOFF FAIL: 25 checks pass, among them lock, bench, gatesim (22 of 22), equiv, crossings, routing, drc, lvs, ir, power and corners, and four fail::

   FAIL  antenna      0 of 1 items passed, 231 s
           fail nets: 2 nets break an antenna rule: u_sw/_17534_ on Metal3 at close3_limit_1/A (ratio 216.46, at most 200.00), u_sw/net37046 on Metal4 at u_sw/fanout37044/A (ratio 328.45, at most 200.00)
   FAIL  electrical   33 of 37 items passed, 269 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst close3_limit_4/A 3.344 ns (at most 2.507), close3_limit_3/A 3.344 ns (at most 2.507)
   FAIL  slack        81 of 84 items passed, 272 s
           fail setup/func/slow_1p08V_125C: -0.5672 ns (at least 0), u_aon/u_regs.access_address[13]$_DFFE_PN0P_/Q to u_sw/u_ctrl.access_read_data[28]$_DFFE_PN0P_/D; 1 of 20568 endpoints miss, by 0.5672 ns in all
   FAIL  clocks       29 of 32 items passed, 547 s
           fail port_skew/func/slow_1p08V_125C/sample_clk: 0.72127 ns (at most 0.5), u_sw/u_mbist.address[6]$_DFFE_PN0P_/CLK at 3.569, mean 4.291; 3 of 47 port registers over

Hold is +0.062 ns at the fast corner. The ``--record`` run wrote its figures to the clone's ``runs/signoff.csv``. They are not committed, since the run failed, so the committed file still holds ``eco-11``'s.

The setup miss, the slew misses and one antenna net share one cause. ``u_sw/_57273_``, a ``sg13g2_nand3_1`` of the sample-side register read multiplexer at (1,197, 299) um, drives loads 600 um north at y = 903 to 922 um, and on the final wires it drives 247.7 fF with a 3.34 ns edge and a delay of 2.61 ns, on the bounded crossing from ``access_address`` to ``access_read_data``. The closing rounds put buffers beside the far pins (``close_limit_7``, ``close3_limit_4``) and leave the driver to the setup repair, which sizes nothing there, because the round times an unchanged net on its extracted wires and the repair's own estimate of the changed ones differs. The other failing slew pins lie on the same kind of net (``u_sw/_57399_``, ``u_sw/_57359_``). The port skew comes from the ECO's port trees for the sample clock: after its edits the edit's own estimate read 31 of 47 port registers more than 0.25 ns from the mean, and the sign-off finds 3 beyond 0.5 ns.

The own checks
--------------

Every function bench and its damaged case passes (``snapshot-hold`` to ``test-clear-read``), as do ``scan-shift``, ``test-clock-tree``, ``idle-power`` (14.96% of full-rate standard-cell power), ``ir-maps`` (VSS 0.90% at 1.25 times full-rate power, 2.59% during BIST) with their damaged cases, and the TopMetal2, utilization (58.11%), domain and antenna-domain parts of ``layout-checks``. Four fail:

* ``four-state``: the reset phase passes, and the scan phase stops with ``output scan_sw_out[4] is x at 790 ns``. Chain 4 now ends on ``u_sw/u_hist.snapshot[1][101]``, which has no reset since the mends of ``route-6``, and ``scan_sw_out[4]`` shows that flop's unknown value through the clamp once the rail is up. ``test-four-state`` fails with it, since its damaged netlist never reaches the phase that it is there to break.
* ``layout-checks``, in its clock tree part: ``5 fabric_clk cells off VDD``. ``clkbuf_4_5_0_fabric_clk_regs`` and four ``gate_clock_buffer_*`` cells of the tree stage's port register feed stand at x = 1,998 to 2,001 um in the switched group. The ECO's port tree took their only load (``u_aon/u_regs.irq``), so the four buffers drive nothing and the tree buffer drives only them, and ``flow/domains.tcl`` assigns cells without loads to the switched group.
* ``mbist-sim``: ``FAIL mbist: no end after 400000 ns`` on the final netlist, after ``SCAN_CTRL.BIST_START`` at 545 ns, and ``test-mbist-sim`` with it. The sign-off's gatesim runs the bench's ``mbist`` run on the same netlist and passes, so the cause lies in what the two benches do differently. It is an RTL fault of the histogram bank clock gate, traced in runs/eco-12.rst.

What was not done
-----------------

No fix was tried on this layout. The misses above stand in ``signoff/pending``. The read multiplexer's driver needs sizing or a buffer at its output on the final wires, the closing round's port trees need the sign-off's skew on the extracted clock, the dead feed buffers must go with their last load, and either the chain order or the scan output must keep ``scan_sw_out`` known after reset.
