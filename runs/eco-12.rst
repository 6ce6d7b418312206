ECO trial on route-7's base layout (eco-12)
==========================================

Run ``eco-12`` repeats the ECO stage of ``route-7`` on the same base layout (``route-7``'s ``5_route.odb``, RTL of commit 6ef4194) with the ECO scripts of commit ca2eea7, which address ``route-7``'s misses. It ran by ``make eco`` from a clone at ca2eea7 in 3 h 26 min, and ``make signoff`` from the same clone at b4d0ab7 (documents only) with ``SIGNOFF_ARGS=--record``. It is a trial of the ECO scripts, not a layout of the current RTL: the bank clock gate fault below was mended in the RTL while it ran, and ``route-8`` lays that RTL out.

Changes against route-7
-----------------------

* Chain ends. Four switched chains ended on a flop without a reset (``snapshot[1][44]``, ``bank_enable[5]``, ``capture[5][43]``, ``snapshot[1][101]``). The edits move the nearest flop with a reset up each chain to its end (``flow/eco_netlist.tcl``). The chains keep their lengths (``scan-shift`` passes).
* Cells without a load. The edits remove 15 buffers whose output reaches no pin: ``clkbuf_4_5_0_fabric_clk_regs``, nine ``gate_clock_buffer`` cells and five hold cells of the old chain ends.
* Early port registers. Once the port trees are measured, each port register more than 0.25 ns early on the extracted scale gets a chain of ``sg13g2_buf_1`` ahead of its clock pin. Six registers took 28 buffers (``u_sw/u_mbist.address[6]`` at -0.740 ns behind six).
* Slow drivers. The closing round buffers a net whose driver is slow beside the driver with an ``sg13g2_buf_8``. The first round did so for ``u_sw/_57283_``, ``_57368_``, ``_57399_``, ``_57273_`` and ``_56993_``, at 2.67 to 4.33 ns before.
* The second and third closing rounds give their own route a round of diodes when it leaves a net over the antenna ratio. Neither round needed it here, so that code has not run yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``eco_repair``
     - 39 min
     - the extraction as ``route-7`` (-3.982 ns, -0.237 ns); after the repairs -0.250 ns and +0.080 ns, 1,291 cells added
   * - ``eco_route``
     - 26 min
     - 36,532, 16,626, 15,743, 1,097, 62, 28 and 27 violations after rounds 0 to 6, 0 after round 15
   * - ``eco_antenna1``
     - 9 min
     - 118 nets over the ratio, 8 left
   * - ``eco_close1``
     - 39 min
     - extraction -1.709 ns and +0.014 ns; 28 buffers at pins near their limits, 9 of them beside a driver, and 7 buffers and 8 diodes for 8 antenna nets; final wires -0.212 ns and +0.063 ns, 2 pins near a limit, 5 antenna nets
   * - ``eco_antenna2``
     - 10 min
     - 5 nets, 1 left
   * - ``eco_close2``
     - 41 min
     - 1 buffer at a pin near its limit, 1 antenna cut, 6 buffers for later capture clocks; final wires +0.039 ns and +0.063 ns, no antenna net
   * - ``eco_close3``
     - 39 min
     - 1 buffer for a later capture clock; final wires +0.159 ns and +0.063 ns, no pin near a limit, no antenna net
   * - ``eco``
     - 3 min
     - filler, fill and GDS

Sign-off
--------

``make signoff`` ran from 01:31 to 02:07. The verdict is SIGNOFF FAIL. 23 checks pass, among them bench, gatesim (22 of 22), crossings, routing, drc, lvs, ir, power and corners. The checks that failed on ``route-7`` now pass their items and fail only on their pending rows, which the command asks to remove:

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-7``
     - ``eco-12``
   * - setup, slow corner
     - -0.5672 ns
     - +0.15901 ns (``capture[4][49]`` to H4's ``A_DIN[49]``)
   * - hold, fast corner
     - +0.0621 ns
     - +0.062758 ns
   * - sample clock port skew
     - 0.72127 ns, 3 of 47 over
     - 0.14232 ns, 0 over
   * - fabric clock port skew
     - 0.25922 ns
     - 0.21395 ns
   * - slew, slow corner
     - 5 pins over, 3.344 ns
     - 0 over, worst 0.5356 ns against 0.5952 ns (H1 ``A_BIST_ADDR[2]``)
   * - antenna
     - 2 nets
     - 0 nets

Two checks fail on their items::

   equiv  registers: 13 of 9788 registers' next states differ from the synthesised netlist:
          u_sw.u_hist.count[156], u_sw.u_hist.count[157], ... and 8 more
   rtl    registers: 26 of 10005 registers' next states differ from the RTL; macros: 16 of 2840 macro inputs differ

The new chain end ``count[159]`` became a port register, since it drives ``scan_sw_out[0]``. It sits below the synthesis clock gate ``u_sw/_80096_``, which sits below the datapath's root gate. The gate feed edit found that gate's port register 0.414 ns late and fed it from ``delaybuf_246_sample_clk``, a tap above the root gates. Its registers, ``count[156]`` to ``count[168]``, thus lost the root gate's enable. A one-off comparison, not kept in the repository, of every cell's single-bit input pins against ``route-7``'s final netlist, each traced back through buffers and delay cells to its source, found ``_80096_/CLK`` on ``sample_clk`` in place of ``u_sw/datapath_clock`` and the four moved chain ends, and nothing else. The macros' bus pins were not compared this way. From commit 309b72e a gate below another gate keeps its feed. ``route-7``'s single gate feed was on a root gate (``u_cg_hist``).

The own checks
--------------

``layout-checks`` passes, with utilization 58.10% and no fabric clock cell on VDD_SW. ``scan-shift``, ``idle-power`` (14.83%, 3.680 of 24.813 mW), ``ir-maps`` (VSS 0.90%, during BIST 2.59%) and every function bench pass with their damaged cases. Two checks fail:

* ``four-state``: ``scan_sw_out[0]`` is x at 840 ns in the scan phase, although every chain now ends on a flop with a reset.
* ``mbist-sim``: no end after 400,000 ns, as on ``route-7``.

Both come from one RTL fault, not from the layout. The histogram bank sequencer (``bank_state``, the pending flags, ``bank_enable``) takes the bank reset only at a bank clock edge. Its own state forms the enable of the bank clock gate ``u_sw/u_cg_hist.u_gate``. From every flop unknown, the gate's ``GATE`` pin stays unknown, the gated clock pulses between 0 and x, and the kit's flop model keeps the sequencer unknown at every edge. ``u_sw/u_mbist`` runs on the same clock. At 484 ns the unknown ``clear_busy`` makes the ``BIST_START`` decode unknown, and the controller's state stays ``xxx``. The RTL benches and the sign-off's gatesim are two-state, so they cannot show this. The same failure appears on ``route-7``'s ``1_synth.odb``.

Commit ddbe512 holds the bank gate open while the bank reset is asserted. Its effect was checked on these netlists:

* ``mbist-sim`` on the new RTL's ``1_synth.odb`` passes in 7,175 cycles of each controller, and it still fails on ``route-7``'s.
* ``tests/cases/bank_gate_open_in_reset.tcl`` makes the same change on a database for a simulation only, through the scripts' ``MDS_DAMAGE`` hook. With it, on this run's final database, ``four-state`` passes every phase (45 outputs and 1,639 always-on state elements over 15,309 cycles with the rail off and 2,738 cycles of power-up) and ``mbist-sim`` passes in 7,175 cycles.
* With the same change on ``route-7``'s final database, ``mbist-sim`` passes, but ``scan_sw_out[4]`` is still unknown at 790 ns in ``four-state``. So the chain-end move is needed as well.

What was not done
-----------------

* The in-round antenna diodes of the second and third closing rounds have not run.
* The ``--record`` run wrote its figures to the clone's ``runs/signoff.csv``. They are not committed, since the run failed.
* ``route-8`` lays out the RTL of ddbe512 with the ECO of 309b72e and was still in its ECO stage when this record was written.
