Tenth full pass (route-9): the repaired RTL
=========================================

Run ``route-9`` lays out the RTL of commit ddbe512 (the five mends of design review rows U1 to U5) on the floorplan of commit 6a36291, from an empty ``build/``, with the ECO scripts of commit fcc68ef. It ran by ``make eco`` from a clone of main at commit 590c71c up to the finish stage and at fcc68ef from the ECO stage on (the two differ only in the ECO's edits), from 14:19 to 19:03 (4 h 44 min), and ``make signoff`` with ``SIGNOFF_ARGS=--record`` from the same clone. Run ``route-8``, the same RTL with the ECO scripts of commit 309b72e, stopped in its ECO stage when its session ended, and its databases did not survive, so it has no record.

Changes against eco-12
----------------------

* Chain ends (``flow/eco_netlist.tcl``, commit fcc68ef). A chain ends on a flop with a reset, not on a synchronizer's first stage, whose clock comes from a port's tree or from one clock gate on it. On this layout the old edit would have left chains 5 to 7 on ``energy_history`` flops below the synthesis gates ``u_sw/_80319_`` to ``_80321_`` below ``u_sw/datapath_clock``, whose port registers ``route-8``'s edits read 0.36 to 0.69 ns after the sample clock's mean. The edits now moved all eight switched chains' ends (five ended on flops without a reset, three on such flops), each to the flop of its chain that adds the least wire to the way from the old end to its clamp; all eight added none.
* Gate feeds. A gate below another gate takes its feed from an earlier buffer of that gate's own branch: ``u_sw/_80321_`` (one port register, +0.498 ns on average) now takes its clock from ``u_sw/delaybuf_45_sample_clk`` below ``u_sw/datapath_clock``, at 4.374 ns against its own 5.180 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``synth`` to ``cts``
     - 18 min
     - 46,004 cells by the sign-off's count (buffers and ties aside); after the tree's repair setup -0.422 ns on 484 endpoints (worst ``access_read_data[23]``), hold +0.100 ns with 2,312 hold buffers
   * - ``grt``
     - 32 min
     - 5,795 router cells over capacity after 5 congestion rounds of the first route and 3 after 10, none at its end; after the stage's repairs setup -0.483 ns (worst ``u_sw/u_cg_hist.u_gate/GATE``, the bank clock gate's enable) and hold +0.061 ns. The last global route, after the diodes, had 4,344 and 2 router cells over capacity after 5 and 10 rounds and none at its end
   * - ``route`` (fourteen threads)
     - 23 min
     - 3 violations after round 11 (0 on ``route-7``); the ECO routes every signal again
   * - ``finish``
     - 2 min
     - filler, fill and GDS of the base variant
   * - ``eco_repair`` (six threads)
     - 38 min
     - extraction -0.825 ns and -0.181 ns; the edits as above, 5 buffers on H-macro clocks, port trees for 15 fabric and 5 sample port registers, two gate feeds and 81 delay buffers on early port registers (the edits' estimate then reads the fabric clock's port registers at +0.009 to +0.439 ns and the sample clock's at -0.226 to +0.305 ns from their means); after the repairs -0.040 ns and +0.080 ns, 1,299 cells added
   * - ``eco_route`` (fourteen threads)
     - 37 min
     - 37,084, 16,787, 15,809, 1,313 and 241 violations after rounds 0 to 4, 6 after round 17, 0 after round 18
   * - ``eco_antenna1`` (twelve threads)
     - 9 min
     - 112 nets over the ratio, 120 diodes, 2 gate pins where the domain rule allows none; the router at 0 after round 5
   * - ``eco_close1``
     - 38 min
     - extraction -2.052 ns and -0.016 ns; 48 buffers at pins near their limits, 6 buffers and 9 diodes for 9 antenna nets, 2 hold delay cells out; final wires -0.909 ns and -0.117 ns, 5 pins near a limit, 4 antenna nets
   * - ``eco_antenna2`` (twelve threads)
     - 12 min
     - 4 nets, 4 diodes, the router at 0 after round 8
   * - ``eco_close2``
     - 34 min
     - 79 buffers for later capture clocks; final wires -0.123 ns and -0.113 ns, no pin near a limit, no antenna net
   * - ``eco_close3``
     - 36 min
     - 5 buffers for later capture clocks; final wires -0.127 ns and -0.031 ns, no pin near a limit, no antenna net
   * - ``eco``
     - 3 min
     - filler, fill and GDS

Sign-off
--------

``make signoff`` ran from 19:24 to 19:56 (the command itself to 19:42). The verdict is SIGNOFF FAIL, with 26 checks passing, among them lock, bench, gatesim, crossings, routing, antenna (0 nets), drc, lvs, ir, electrical and clocks. equiv and rtl prove every output, register, clock, reset and macro input equal to the synthesised netlist and to the RTL (9,788 and 9,964 registers), and they fail only because their pending rows from ``eco-12`` still stand. Those rows are removed. One check fails on its items::

   slack  setup/func/slow_1p08V_125C: -0.090866 ns, u_aon/u_regs.access_address[12] to u_sw/u_ctrl.access_read_data[19];
            3 of 20568 endpoints miss (also in sw_off and mbist)
          hold/func/slow_1p08V_125C: -0.030529 ns, u_sw/u_ctrl.tap_value[8] to u_sw/u_eq.accumulator[16]; 1 endpoint
            (also in sw_off, shift and mbist)
          hold/func/fast_1p32V_m40C: -0.036472 ns, rc_data[13] to u_sw/u_ctrl.word_data[13]; 4 endpoints miss
            (also in sw_off, shift and mbist)

The other figures:

* Slew: 0 pins over, worst 0.5608 ns against 0.5952 ns (H0 ``A_BIST_DIN[45]``). Capacitance: worst 60.17 fF against 64 fF (L0 ``A_DOUT[7]``). Fanout: 8 at most, diodes aside (``macro_clock_buffer_12`` drives 8 gates and 5 diodes).
* Port skew at the slow corner: 0.224 ns for the fabric clock and 0.370 ns for the sample clock. Clock-pin slew: 102.37 ps at the typical corner.

The setup miss is on the path of ``route-7``'s. The read multiplexer's ``sg13g2_nand3_1`` ``u_sw/_57672_`` drives a long wire with a 2.29 ns edge, which is 9% under its limit of 2.51 ns. The closing rounds buffer a driver only within 2% of its limit, and sizing has no larger nand3. The slow-corner hold miss has its capture clock 0.97 ns after its launch clock. The second round's later capture clocks and the rounds' estimate of changed nets then leave 0.09 ns between the repair's figure (+0.060 ns) and the final wires.

The fast-corner hold misses are input paths from ``rc_data`` into ``word_data``. Each of those port registers sits behind three of the edits' delay buffers. The ECO's sessions read these paths at +0.14 ns. Their reference for the input budget is 2.01 ns at the fast corner, against the sign-off's mean of 1.934 ns. That accounts for 0.08 ns of the gap; the rest is not traced.

The ``--record`` figures went to the clone's ``runs/signoff.csv``. They are not committed, since the run failed.

The own checks
--------------

Every own check passes with its damaged case:

* the function benches (``snapshot-hold`` to ``test-clear-read``);
* ``scan-shift`` (10 chains);
* ``four-state``: 45 outputs and 1,639 always-on state elements over 15,309 cycles with the rail off and 2,738 cycles of power-up;
* ``layout-checks``: utilization 58.34%, clock cells on their domain's supply, fanout at most 8;
* ``idle-power``: 14.83%, 3.742 of 25.235 mW;
* ``ir-maps``: 0.19% VDD, 0.49% VDD_SW and 0.84% VSS at 1.25 times full-rate power, and 2.53% on VSS during BIST;
* ``mbist-sim``: 7,175 cycles on all ten macros.

The bank clock gate mend of ddbe512 and the chain ends of fcc68ef thus pass on a final netlist. Two earlier runs of the same checks agree:

* On this run's base layout, before the ECO's chain-end edit, ``mbist-sim`` passed and ``four-state`` failed at ``scan_sw_out[4]`` (790 ns).
* On the ECO's edited database, ``four-state`` passed.

The fourth closing round
------------------------

Commit 4ca859b adds a fourth closing round (``make eco_close4``). It runs when the third round leaves a miss, and it buffers every pin within 10% of its slew or capacitance limit. On a copy of this run's ``build/``, ``make eco`` from a clone at that commit kept every stage through ``eco_close3`` and ran the round from 19:27 to 20:04. The round did the following:

* It put 11 buffers at pins near their limits. Among them were an ``sg13g2_buf_8`` beside ``u_sw/_57672_`` and one beside ``u_sw/_80247_``, and buffers beside four histogram macro inputs and three list macro outputs.
* It added 2 buffers for later capture clocks.
* On its final wires the bounded crossing reads +0.02 ns (``access_read_data[11]``), against -0.12 ns before.

The round's worst setup figure stayed at -0.127 ns and its hold figure at -0.031 ns. That setup figure is the flow's own unclocked limit from ``scan_en`` into the merge unit's ``SCE`` pins, which no sign-off mode times. Commit 71eb445 reverted the round on a misreading of that figure, and commit d88778a restores it. The flow of main therefore ends with the fourth round. ``make signoff`` on its layout, from the same clone brought to d88778a, with ``SIGNOFF_ARGS=--record``, ran from 20:14 to 21:13. The verdict is SIGNOFF OPEN. 28 checks pass, equiv and rtl among them, and slack stays open under its pending row. The slack figures are:

* setup at the slow corner: +0.021659 ns (``access_address[12]`` to ``access_read_data[11]``);
* hold at the slow corner: -0.030685 ns on 1 endpoint (``tap_value[8]`` to ``accumulator[16]``);
* hold at the fast corner: -0.036433 ns on 4 endpoints (``rc_data[13]`` to ``word_data[13]``).

The other figures of the final layout:

* worst slew 0.5464 ns against 0.5952 ns (H3 ``A_BIST_ADDR[8]``), and worst capacitance 52.68 fF against 64 fF (L0 ``A_DOUT[3]``);
* port skew 0.223 ns for the fabric clock and 0.373 ns for the sample clock;
* clock-pin slew 102.37 ps.

Every own check passes with its damaged case (26 targets). Figures:

* utilization 58.34%;
* idle power 14.83%;
* IR drop on VSS 0.84% at 1.25 times full-rate power, and 2.54% during BIST;
* ``mbist-sim`` 7,175 cycles.

The picture ``runs/route-9.png`` is of this layout. The ``--record`` figures are not committed, since the run did not pass.

What was not done
-----------------

* The gap between the ECO's and the sign-off's view of input hold is not traced beyond the reference of the budget. Reading the SDC again after the extracted wires in the ECO's sessions (``flow/eco_session.tcl``) would rerun the whole ECO stage.
* The hold misses were not mended: the fourth round's hold repair leaves the flow's figure at -0.031 ns on its final wires.
