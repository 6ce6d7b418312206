Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below has its failing case, its severity, the fix taken into the specification, and the bench run or script that covers it. Bench runs are named by their ``+test`` argument (see the Verification chapter). A second set of cases (S1 to S6) came from a later reading of the plan and the requirements. A third set (T1 to T6) came from later reviews of the constraints and of the first full pass (``route-0``). Their fixes came after that pass, so the checks named for them judge the fixes first in the next full pass. A fourth set (U1 to U5) came from a reading of the RTL against the interface after ``route-5``, and its fixes are first laid out in ``route-6``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 64 regions a wedge against a full list keep a 64-entry buffer full for most of a pass, so the next wedge's regions are dropped
     - serious
     - 128-entry region buffer and a four-deep wedge-record queue
     - ``workload``: consecutive 64-region wedges against a full list, ``REGION_DROPS`` 0, ``merge_cycles`` at most 600
   * - R2
     - A datapath gate open for as long as the scan is armed leaves idle power near 40% of full rate
     - serious
     - ``u_cg_dp`` opens on a captured word or strobe and closes after a 32-cycle drain count. Input capture stays on the free branch
     - ``idle`` (first word after a long idle stretch is processed), the idle power script, and ``gates`` of ``mds_gate_tb`` (the gated clock runs until 32 cycles after the last word or strobe and stops within 49)
   * - R3
     - A histogram read accepted while the sample domain is held in reset never completes
     - serious
     - Histogram space and sample-side registers answer ERROR unless ready, clamps off and hold clear. A waiting transfer ends with ERROR when ready falls
     - ``resets`` and ``errors``
   * - R4
     - A short sample reset leaves the fabric half of a crossing with stale pointers or toggles
     - serious
     - The fabric half is held in reset while ready is low, and the sample domain leaves reset only after the fabric side has seen ready low
     - ``resets``: sample reset at each cycle of a histogram read and a buffer transfer
   * - R5
     - In shift mode the clamp flop and hold bit reset to on and block the switched chains
     - serious
     - ``test_mode`` forces clamps and hold off, and resets bypass the synchronizers
     - Scan shift simulation through every chain
   * - R6
     - Clamps set before the last wedge's regions leave the buffer lose them and can hang a pass
     - serious
     - A clamp request waits for drained, an empty record queue and an idle merge, then sets ``ISOLATED``
     - ``power``, and the clamp four-state simulation after the same sequence
   * - R7
     - A low-word read, a bank swap and a high-word read assemble a defect that does not exist
     - serious
     - The low-word read latches the high word, and ``LIST_GENERATION`` counts swaps
     - ``race``
   * - R8
     - The outline did not fit two bank columns, the corridor and a list macro
     - serious
     - Cell estimate with the two-wedge buffer, the fit rule and the R90 fallback for L0 and L1
     - Floorplan check script and a global route with no overflow
   * - R9
     - 512 old and 64 new entries had no truncation rule
     - serious
     - Truncate at 512 in key order, sticky ``LIST_OVERFLOW`` count and interrupt
     - ``overflow``
   * - R10
     - 12-bit counters and lengths wrap on long wedges and long dropouts
     - serious
     - 13-bit counters, wedges up to 8,191 words, regions close at 4,095 words, no coalescing past 4,095
     - ``long_wedges``
   * - R11
     - The strobe reaches the histogram before the wedge's last words
     - minor
     - Strobe delayed by ``DETECT_LATENCY`` to each consumer
     - Model comparison at wedge edges in every run, ``long_wedges``
   * - R12
     - TopMetal2 taps of different nets 10 um apart break TM2.bR
     - minor
     - Taps placed by region, at least 130 um apart
     - TopMetal2 spacing script and sign-off DRC
   * - R13
     - ``scan_sw_out`` on the west edge gave long unbuffered clamp outputs
     - minor
     - ``scan_sw`` pins on the south edge at the domain boundary
     - Floorplan check script (pin sides) and the sign-off slew check
   * - R14
     - Parallel BIST draws about twice the scan's macro current at the banks
     - minor
     - Static drop during BIST is computed and recorded, and the Metal5 straps over the banks are sized with it in view
     - Static IR run in mode ``mbist``, recorded in runs/
   * - S1
     - A strobe in a gap longer than the drain count arrives with ``u_cg_dp`` closed and is lost, so two wedges merge
     - serious
     - A captured strobe opens ``u_cg_dp`` and restarts the drain count, which covers the strobe delay and the region close
     - ``idle``: strobes alone after gaps of 28 to 38 idle cycles, on both sides of the 32-cycle drain count, and ``long_wedges``: a strobe alone after 200 idle cycles
   * - S2
     - A sample reset during a pass leaves the merge waiting for regions for ever, and held list reads hang the bus
     - serious
     - A fall of ready abandons the pass without a swap and releases held reads. The interrupted wedge's regions are lost
     - ``race``: sample reset during a pass
   * - S3
     - A scan stopped inside a wedge never writes its record, so a clamp request waits for ever or loses regions
     - serious
     - ``STOP`` ends the wedge as a strobe does, after draining with the clock on. Clamps apply only after drained, empty queue and idle merge
     - ``power``: stop inside a wedge with an open region
   * - S4
     - Nothing defined the wedge number or track start, so revolutions could land in the wrong rows
     - serious
     - ``TRACK``, ``WEDGE_START`` and ``WEDGES_PER_TRACK`` registers. ``START`` applies them at the next strobe and takes the drift snapshot there
     - ``numbering``
   * - S5
     - Antenna diodes powered from VDD_SW on nets driven from VDD feed the switched rail while it is off
     - serious
     - No antenna cell on VDD_SW for a net driven from VDD or an input port. Antennas are repaired with layer jumpers alone, so no diode is placed
     - ``make antenna-domains`` on the final database, and ``make test-antenna-domains``, which adds such a diode and must fail
   * - S6
     - A transfer in the first cycle after HRESETn release is lost behind the reset synchronizer
     - serious
     - HRESETn released synchronously. The address phase is reset straight from the port and a captured transfer waits until the rest leaves reset
     - ``resets``: a transfer in the first cycle after each fabric reset
   * - T1
     - ``fabric_rst_n`` resets the bus slave's address phase straight from the port, but had only a maximum delay without clock latency and a false path for hold, so neither recovery nor removal at those flops was timed against ``fabric_clk``
     - serious
     - Each reset takes an input delay on its clock, the bus budget for ``fabric_rst_n`` and the read channel's for ``sample_rst_n``. Recovery and removal are checked at every flop that a reset drives directly, and only the first stage of each synchronizer reset from the port has no removal check
     - Sign-off ``slack`` check (recovery and removal items) and ``make timing``
   * - T2
     - Eight registers left on an inner net of the clock tree had a clock slew of 356 ps at the typical corner (``route-0``)
     - minor
     - ``flow/cts.tcl`` gives every cluster of up to eight registers on a gate output or an inner tree net a buffer of its own
     - Sign-off ``clocks`` check and ``make clock-tree``
   * - T3
     - Two fabric port registers were clocked 0.55 ns before their clock's mean arrival (``route-0``)
     - minor
     - Port registers are balanced to within 0.12 ns of their mean after the tree
     - Sign-off ``clocks`` check (``port_skew`` items)
   * - T4
     - The bare Metal2 pins of the seven unread bus inputs were below the minimum area (M2.d, 7 markers in ``route-0``)
     - minor
     - Pin shapes of 0.2 x 0.8 um, which meet the minimum area alone
     - Sign-off ``drc`` check
   * - T5
     - Antenna repair with layer jumpers alone left 109 nets over the ratio (``route-0``)
     - serious
     - The ECO stage puts a diode beside each gate pin over the ratio, in the gate's domain, when the net's drivers are on the same side or, for an always-on gate, on the switched side (the domain rule of S5: no diode on VDD_SW for a net driven from outside VDD_SW); ``repair_antennas`` could not place diodes inside the fence
     - Sign-off ``antenna`` check and ``make antenna-domains``
   * - T6
     - The global router's usage count ran below zero on edges of zero capacity beside a macro (27 gcells along H3 in ``grt-0``) and stopped the congestion estimate
     - serious
     - The east bank column starts on a global-route cell edge, so no router cell straddles a macro side
     - Next full pass
   * - T7
     - The region buffer (298,532 um2 of cells) overfilled the 180 um corridor, and routing failed where the bank rows end at it (``route-1``: 154 congested global-route cells, 150 detailed-route violations)
     - serious
     - Corridor of 400 um, with the list macros turned to columns in the always-on region
     - ``route-2`` global and detailed route, sign-off ``routing`` and ``drc`` checks
   * - T8
     - The ``test_mode`` net, constant in the flow's constraints, was never buffered: the test-enable pins of the clock gates of synthesis had a slew of 12.7 ns (``route-1``)
     - serious
     - ``flow/cts.tcl`` builds a buffer tree for the net's loads, by domain
     - Sign-off ``electrical`` check
   * - T9
     - The clock tree was built of ``sg13g2_buf_16`` alone and held 87% of the idle power (``route-1``: idle 23.6% of full-rate power)
     - serious
     - Clock tree of ``sg13g2_buf_8``
     - ``make idle-power``
   * - T10
     - The cluster buffers of ``flow/cts.tcl`` left three clock nets at fanout 16 (``route-1``)
     - minor
     - Cluster buffers are grouped again until a clock net drives eight loads at most
     - Sign-off ``electrical`` check (fanout) and ``make clock-tree``
   * - T11
     - The macros' own clock tree clocks the histogram macros 1.5 ns before the bank registers that write them, which the increment's adder to ``A_DIN`` cannot afford with routed wires (``route-2``: setup -1.426 ns on the base variant, -1.908 ns after the ECO stage); with the tree builder's macro branch they had been 0.8 ns late, and hold repair filled the adder with delay cells (``cts-6``)
     - serious
     - Each histogram macro's clock is delayed with a buffer chain to 0.5 ns before the mean of the registers that take its read data (from ``route-3``), and the snapshot's paths into ``A_DIN``, which held most of the hold delay cells in the pin channels, have no hold check (T15, from ``route-4``). On ``route-4``'s tree the write data keeps +1.011 ns and the read path +1.051 ns with estimated wires, and the repair after global route ended at -0.016 ns on one endpoint (``grt-8``; ``route-2``'s: -0.713 ns on 618). The routed figures are in runs/route-4.rst
     - Sign-off ``slack`` check
   * - T12
     - Registers hang directly on long inner nets of the gates' subtrees (``route-2``: 193 clock pins over 150 ps at the typical corner, up to 516 ps on a 503 x 510 um net), which the cluster step of ``flow/cts.tcl`` should have buffered
     - serious
     - The cause: the step skipped a buffer's net whose loads were all registers, and clustered by count alone; 53 such nets of 253 to 677 um carried the slow pins. From ``route-3`` the step splits register-only nets over 200 um into clusters of at most 80 um (279 buffers on 119 nets in ``cts-9``), and the sign-off command's clock-pin slew check passes on ``route-3`` on every pin
     - Sign-off ``clocks`` check, run on ``route-3``
   * - T13
     - The ECO stage's detailed route, called in the session of its repairs, wrote a database with 18,415 minimum-area and 9 spacing markers in the sign-off command's routing check and one short, while its own last round reported one violation (``route-2``)
     - serious
     - The stage writes its repaired database as the variant's global route and the flow's route stage routes it in a process of its own; on ``route-2`` (``eco-2b``) no minimum-area marker remained, and the router's own 31 violations in the pin channel of H0 to H3 are left (6 shorts in LVS)
     - Sign-off ``routing``, ``lvs`` and ``drc`` checks on ``eco-2b``
   * - T14
     - The tree builder's latency-balancing chains of ``sg13g2_buf_8`` drew 2.43 of the 5.42 mW that the block drew armed but idle (``route-2``: idle 20.3% of full-rate power)
     - serious
     - Inside each chain every buffer but the last is an ``sg13g2_buf_1`` (``flow/cts.tcl``); on ``cts-8`` with estimated wires the idle share fell to 15.34%, of it 0.82 mW in the chains, most in the 62 chain ends that keep ``sg13g2_buf_8``
     - ``make idle-power`` on ``route-3``
   * - T15
     - The hold repair of the short paths from the snapshot registers into the histogram macros' ``A_DIN`` put 851 of the 1,600 delay cells into the two pin channels (``cts-9``), whose routing then did not converge (``route-3``: 360 violations after 12 rounds)
     - serious
     - The snapshot loads only when no flush of its previous contents is pending or running (U1), so no macro writes at an edge where it changes, and ``constraints/mds_exceptions.sdc`` takes no hold check on those paths. Assertions beside the bank sequencer check the condition in every bench run on the RTL. On ``cts-10`` the channels hold 380 and 420 delay cells, none on those paths
     - Sign-off ``bench`` and ``exceptions`` checks, ``make snapshot-hold`` and ``make test-snapshot-hold`` (a snapshot load at every close must fail), ``make channel-cells``
   * - T16
     - After the antenna diodes at global route, the incremental route of the nets that their legalization moved reported 1,994 congested router cells, 1,213 on edges of zero capacity over the macros, against 47 after the stage's first full route (``grt-7``)
     - serious
     - The design is routed globally again in full after the diodes, and the jumpers go into that route (``grt-8``: 26 congested cells). The diodes, placed for the first route's wires, then left 127 nets over the ratio on the new route's estimate
     - ``route-4`` global route
   * - T17
     - The detailed route left its last violations between clock root nets with the tree's double-spacing rule and signal nets (``route-4``: all 10, 2 LVS shorts and 1 deck marker)
     - serious
     - Closed on the ECO variant. Taking the rule off all 728 clock nets in the ECO stage cleared routing, LVS and the deck on ``eco-4`` but slowed the clock nets (the clock's mean latency rose by 0.2 ns) and widened the port skew to 1.1 ns. ``eco-6`` took it off the always-on region's root nets only, and its router's hot spots then lay around the switched region's root nets; from ``eco-7`` the ECO takes it off the root net of every clock branch (252 nets) and keeps it below them: the router ended with 0 violations after 16 rounds, routing, LVS and the deck pass, and the port skew passes in every mode and corner
     - Sign-off ``routing``, ``lvs``, ``drc`` and ``clocks`` checks on ``route-4``, ``eco-4``, ``eco-5`` and ``eco-7``
   * - T18
     - The tree step balances the port registers against their own mean, while the sign-off measures them against the clock's mean latency over all registers, 0.25 to 0.33 ns earlier (``route-4``: port skew 0.822 ns)
     - serious
     - Closed on the ECO variant, open in the tree step. Moves up the tree do not reach that mean (a trial on ``cts-10`` moved 82 registers and brought neither clock's port registers nearer). From ``eco-6`` the ECO stage measures the port registers as the sign-off counts them against the clock's mean latency, and feeds the late ungated ones through a short tree of their own, and late clock gates through a feed of their own, from the tap of the tree builder's latency chain that meets the mean; with the route of the new nets ended before each estimate (commit 920b8c3) a trial on ``route-4``'s layout put them at -0.226 to +0.199 ns (sample) and -0.109 to +0.339 ns (fabric) of the mean on the global router's estimate. The tree step (``flow/cts.tcl``) still balances against the port registers' own mean On ``eco-7``, with every net of the new trees annotated, the sign-off's port skew is at most 0.339 ns on the fabric clock and 0.214 ns on the sample clock (slow corner, ``func``) and passes in every mode and corner.
     - Sign-off ``clocks`` check
   * - T19
     - Antenna diodes placed before the detailed route often do not count: 43 of the 75 nets over the ratio on ``eco-4`` carry one to three diodes
     - serious
     - Open. A macro pin's diode sat at the macro's corner, up to 784 um from the pin, and was joined through Metal5 (L0's ``A_ADDR[8]`` on ``eco-5``); from ``eco-6`` each diode goes to the gate pin, a macro pin's just outside the macro's nearest edge. A round of diodes after the detailed route, with a second detailed route, left 5,606 router violations after three rounds on ``route-4``'s layout and is not used From ``eco-7`` the ECO's diodes go in before its repairs, on the routed wires of the layout before the ECO, and the detailed route after the repairs left 117 nets (``eco-6``: 128); a round of diodes on the ECO's own routed wires, with an incremental global route so that the changed nets get guides, took ``eco-7``'s 117 nets to 9 with the router at 0 violations, and ``make eco`` runs it from ``eco-8`` (runs/route-4.rst). The 5 nets that the domain rule leaves without a diode are cut by the closing round (T25), and a second round of diodes follows it: closed on ``eco-9``, where the sign-off's antenna check passes.
     - Sign-off ``antenna`` check on ``eco-8`` and ``eco-9``; the trial's checker report on ``eco-7``
   * - T20
     - The sign-off's slow and fast corners read the extracted capacitance 12% higher and 12% lower (max and min RC over the kit's nominal rules), while the flow and the ECO read one extraction at both corners; the ECO's repair met a hold margin of 0.08 ns that the sign-off then missed by 0.073 ns (``eco-6``)
     - serious
     - From ``eco-7`` the ECO scales its extraction and its estimate per corner as the sign-off does; its extraction of ``route-4``'s base layout then gives the sign-off's setup figure, -2.528 ns. The flow's tree and global route stages still read one capacitance (open, runs/route-4.rst)
     - ``eco-7``'s edits session against the sign-off of ``route-4``'s base variant
   * - T21
     - The ECO's repair ran on the placement's estimate of every net, which put the histogram macros' clock net later than its routed wires (H5's ``A_DIN[62]``: +0.357 ns on the estimate, -0.159 ns on the extracted wires, -1.303 ns at the sign-off of ``eco-6``), and it stopped after 42 moves on an antenna diode's pin under the flow's unclocked bound on ``scan_en``
     - serious
     - From ``eco-7`` the repair reads the extraction after the estimate, a diode's pin is no timing endpoint in the ECO's sessions, and the diodes go in before the repairs: its setup repair reached +0.103 ns. The sign-off then found -0.954 ns on ``eco-7``: the ECO's full detailed route moves the wires that the repair timed, and the path into ``A_DIN[62]`` carries 2.29 ns of hold delay cells from the earlier stages. From ``eco-9`` the closing round repairs on the extraction of the final wires and routes again only the nets that it changes; its final wires gave -0.163 ns, and the sign-off -0.164 ns on 28 endpoints; a second closing round gives the failing registers a later capture clock where their hold allows, and the sign-off of ``eco-10`` found -0.022 ns on 1 endpoint, a register that had met setup when the round listed the failing ones. The second round now lists the registers below 0.05 ns of setup slack: with that round and one more on ``eco-10``'s route (``eco-11``, a trial of two rounds run by hand) the sign-off's slack check passes, +0.057 ns. Closed on ``eco-11``, and on ``route-5``, one ``make signoff`` from a clean checkout of d62bf36: +0.0725 ns
     - Sign-off ``slack`` check on ``eco-6``, ``eco-7``, ``eco-9``, ``eco-10`` and ``eco-11``
   * - T22
     - The tree step sets each histogram macro's clock 0.5 ns before its read registers on the placement's estimate, but on the routed wires the macros arrive 1.1 to 1.2 ns before the bank registers (``route-4`` base: H5 at 3.605 against 4.731 ns), so the write data into ``A_DIN`` misses setup (-0.52 ns) while the read data keep 1.07 ns
     - serious
     - From ``eco-7`` the ECO's edits delay each macro's clock by half the difference between its outputs' and inputs' setup slack on the extracted wires, bounded by its inputs' hold slack at the fast corner, which binds first (H2 two buffers, H4 and H5 one each). The closing round takes a hold delay cell off a failing setup path where the hold slack through it allows (``hold33875`` on H5's write data on ``eco-9``): on ``eco-9`` H5's write data pass at the sign-off and H0's ``A_DIN`` miss by 0.010 ns on 2 endpoints; from ``eco-10`` every macro's write data pass (closed on ``eco-11``, where the slack check passes)
     - Sign-off ``slack`` check on ``eco-7``, ``eco-9`` and ``eco-11``; ``eco-7``'s edits log
   * - T23
     - The extractor puts the wires that it reads into its own order, and the detailed router then reads such wires back with diagonal steps at off-track macro and port pins and stops (DRT-1010 on 62 nets, the first closing round on ``eco-8``'s routed database), so a database whose wires are kept and routed again cannot be extracted in the same session
     - serious
     - The ECO's sessions and its closing round extract in a process of their own that writes nothing but the parasitics (``MDS_ECO_PART=extract``, ``MDS_CLOSE_PART=extract``), and the closing round extracts its final wires only after it has written its database; the second trial of the closing round on ``eco-8`` routed with no DRT-1010
     - The closing round's logs on ``eco-8`` (runs/route-4.rst)
   * - T24
     - The setup repair strung 47 ``sg13g2_buf_1`` on a side path of an ``sg13g2_o21ai_1`` in the region buffer, and the bus read data behind it missed setup by 1.96 ns on the routed wires
     - serious
     - The closing round's setup repair sizes cells only (``-skip_buffering``) and removes no buffer (a buffer removal under the incremental global route stops the session with GRT-0703; from commit 529d903 the ECO's first setup repair removes none either, after it stopped so on ``route-5``'s routed database); new antenna diodes are no timing endpoints in its session (a diode beside the always-on buffer on ``access_write_data[24]`` was its repair's worst endpoint on the second trial)
     - The closing round's trials on ``eco-8`` (runs/route-4.rst)
   * - T25
     - A switched gate on a net that the always-on side or a port drives can take no diode by the domain rule, and 5 such nets stayed over the antenna ratio on ``eco-8``; a switched buffer at the fence alone left its own input over the ratio 265 um from its always-on driver
     - serious
     - The closing round cuts such a net: its switched gates move behind a switched buffer just inside the fence, fed by an always-on buffer just outside it (a port's net: a switched buffer beside the port), with a diode where the rule then allows one on each side (``flow/eco_close.tcl``)
     - Sign-off ``antenna`` check; the closing round's checker reports
   * - T26
     - The closing rounds buffer the pins that their extraction finds over their limits from the report of violators (``report_check_types -violators``), which did not list a pin 0.5 fF over its capacitance limit: L1's ``A_DOUT[19]`` at 64.5 fF against 64 fF on ``eco-10``'s wires, which the ranked report marks VIOLATED and the sign-off found at 64.48 fF
     - serious
     - The rounds list the pins from the ranked report (``::mds_near_limit``, ``flow/eco_session.tcl``), over their limit or within 2% of it (``MDS_CLOSE_LIMIT_MARGIN``, ``flow/eco.mk``). Closed on ``eco-11``: the fourth round put a buffer beside ``A_DOUT[19]`` and beside H1's ``A_DIN[5]`` (0.5891 against 0.5952 ns), and the sign-off's electrical check passes (worst capacitance pin 60.71 fF)
     - Sign-off ``electrical`` check on ``eco-10`` and ``eco-11``; the fourth round's log (runs/route-4.rst)
   * - T27
     - The flow to sign-off takes about nine hours on this machine, longer than a working session, and the ECO stage ran as one step of about five and a half hours, so a stopped run began the ECO again
     - serious
     - The ECO stage is eight stages with a database and a content key each (``eco_repair``, ``eco_route``, two antenna rounds, three closing rounds and ``eco``; ``scripts/stage_key.sh``), whose keys also hold their settings and thread counts, so a run goes on from the first stage whose key is missing or changed. Closed: ``route-5`` went on across three sessions, and its last ``make signoff`` from a clean checkout kept every stage to the second closing round and ended with SIGNOFF PASS and every own check passing in 2,655 s
     - ``route-5`` (runs/route-5.rst)
   * - T28
     - The ECO's own setup repair (``flow/eco.tcl``) strung 44 rebuffer cells in series within 12 um on a side path of the region buffer's read pointer on ``route-5``, 5.5 ns at the slow corner, and the first closing round, which only sizes, left ``u_sw/u_ctrl.access_read_data[10]`` at -0.861 ns on its final wires
     - serious
     - The closing rounds take such a chain out: a series of four or more rebuffer cells whose end misses setup keeps its first cell and loses the rest (``flow/eco_close.tcl``, commit c40abd2); on ``route-5`` the first round took out 52 cells of two chains and left -0.123 ns, which the second round's later capture clocks closed. Open in the ECO's repair itself, which still makes the chains: changing ``flow/eco.tcl`` reruns the ECO from its repair
     - The first closing round's log and worst paths on ``route-5`` (runs/route-5.rst); sign-off ``slack`` check on ``route-5``
   * - T29
     - A diode that a closing round puts beside a gate counts as a load in the fanout limit of 8, and the round's slew and fanout repair then moved the gate and five others behind a new buffer and left the diode on the driver's side, 500 um away: 1 net over the antenna ratio on ``route-5a`` (304.6 against 200 on Metal4)
     - serious
     - Nets that carry a diode are kept out of the rounds' buffering (``set_dont_touch`` around the repairs, commit 202a9f0); the sign-off counts diodes as capacitance, not as fanout. Closed on ``route-5``: 0 antenna nets
     - Sign-off ``antenna`` check on ``route-5a`` and ``route-5``
   * - T30
     - A closing round with nothing to edit stopped in its last slew repair with RSZ-0074 (a resized driver's net whose global route reached 2 of its 3 pins) after its setup repair had sized three cells (``route-5b``'s third round)
     - minor
     - The third round runs only when the second's final wires leave setup under 0.05 ns, hold under 0, a pin near its limit or a net over the antenna ratio (``scripts/close_needed.sh``, commit d62bf36), which ``route-5``'s second round did not. The error's cause is not traced, and a third round that has work to do runs the same code
     - ``route-5b``'s third round log; the decision's output on ``route-5a``'s and ``route-5b``'s round logs (runs/route-5.rst)
   * - T31
     - The ECO's gate feed moves a late clock gate to a tap of the clock's latency chain, and the taps lie above the root gates: a synthesis gate below the datapath's root gate (``u_sw/_80096_``) took one on ``eco-12``, and its 13 registers lost the root gate's enable
     - serious
     - A gate whose clock comes from another gate takes its feed only from an earlier buffer of that gate's own branch, and keeps its feed where there is none (``flow/eco_edits.tcl``)
     - Sign-off ``equiv`` and ``rtl`` checks, which failed on ``eco-12`` (runs/eco-12.rst) and pass on ``route-9``, where ``u_sw/_80321_`` took its feed from a buffer below ``u_sw/datapath_clock`` (runs/route-9.rst)
   * - T32
     - The closing rounds buffered a load pin over its slew limit beside the pin, which leaves the long wire on a weak driver: on ``route-7`` an ``sg13g2_nand3_1`` of the read multiplexer drove 248 fF over 600 um, and the sign-off found 3.34 ns edges and setup -0.567 ns
     - serious
     - A driver over or near its limit, or a load pin whose edge is mostly its driver's, gets an ``sg13g2_buf_8`` beside the driver for every load (``flow/eco_close.tcl``)
     - Sign-off ``electrical`` and ``slack`` checks, which pass on ``eco-12`` (runs/eco-12.rst). On ``route-9`` electrical passes and slack fails at -0.091 ns on the same crossing, through an ``sg13g2_nand3_1`` with a 2.29 ns edge, 9% under its limit, which the rule leaves to sizing. The fourth closing round's 10% margin puts a buffer beside it, and the sign-off then finds setup at +0.021659 ns (runs/route-9.rst)
   * - T33
     - A scan chain that ends on a flop without a reset leaves its scan output unknown after reset (``scan_sw_out[4]`` on ``route-7``), and the ECO's port trees left tree buffers without a load, which the domain rule put on VDD_SW
     - minor
     - The ECO's edits move the nearest flop with a reset to the chain's end and remove buffers without a load (``flow/eco_netlist.tcl``)
     - ``make four-state`` (passes on ``eco-12``'s database with the bank gate mend of U5 made there, and on ``route-9``) and ``make layout-checks`` (passes on ``eco-12`` and ``route-9``)
   * - T34
     - A chain end that the ECO moves is a port register, and one below a clock gate that sits below another gate can't be brought to its clock's mean by a gate feed without losing the upper gate's enable: on ``eco-12`` the new end ``count[159]`` sat 0.414 ns after the sample clock's mean
     - minor
     - A chain ends on a flop with a reset whose clock comes from the port's tree or from one gate on it, where one is up the chain (``flow/eco_netlist.tcl``); a gate below another gate takes its feed from its own branch (T31)
     - Sign-off ``clocks`` check (port skew 0.370 ns for the sample clock on ``route-9``, whose eight switched chains ended on such flops) and ``make layout-checks`` (passes on ``route-9``)
   * - U1
     - A ``STOP`` that takes effect 1 to 3 sample cycles after a strobe closes a second wedge before the first wedge's flush has written its row: row w gets the one to three words of wedge w+1 and wedge w's counts are lost (H0 row w reads 0x3 for 0xCB). At 4 cycles the snapshot changes at the write edge itself, which the snapshot's hold exception (T15) assumed never happens, and a histogram read in progress widens the window
     - serious
     - A close that comes while the previous flush is pending or running is held, with its counts in the counters, until that flush has written its row (``rtl/mds_hist.sv``). The snapshot therefore never changes at a write edge for any legal input, and the hold exception's reason now rests on this
     - ``stop`` (a ``STOP`` 0 to 6 cycles after a strobe, rows w and w+1 of all eight macros against the model), ``make snapshot-hold`` (closes 1 to 4 and 32 cycles apart, with and without a histogram read) and ``make test-snapshot-hold``
   * - U2
     - ``START`` during ``HIST_CLEAR`` or the histogram BIST enters WAIT, and every strobe is then ignored until the banks are free, so ``WORDS`` ends at 160 of 640 and every region carries a wedge number 12 lower than its wedge's (also ``SCAN_CTRL`` = 0x5 or 0x9)
     - serious
     - ``START`` is ignored while a histogram clear or BIST runs or starts, and in one write with either command, so ``STATE`` stays IDLE (Scan commands, in the Interface chapter)
     - ``mbist`` (``START`` while ``CLEAR_BUSY`` or ``BIST_BUSY`` reads 1, and 0x5 and 0x9, then a scan of 16 wedges)
   * - U3
     - On a 10-tap build, writes to ``TAP[8]`` and ``TAP[9]`` answer OKAY and are lost, because the configuration range ended at 0x15C
     - serious
     - The configuration range ends at the last tap, 0x13C + 4 × ``TAPS``
     - ``errors`` (every ``TAP[i]`` up to ``CONFIG.TAPS``), ``make taps-bench`` (the same at 10 taps) and ``make test-taps-bench``
   * - U4
     - A sample reset that clears the read data just before the fabric edge that captures it, while the fall of the clamped ready misses the synchronizer's first stage at that edge, ends the read OKAY with cleared data, since the response tested a ready level sampled at the capture edge
     - serious
     - The response tests ready as sampled one edge after the capture, one fabric cycle later than before (Domain boundary, in the specification)
     - ``make read-reset-bench`` (the clamped ready falls one fabric cycle after the reset, which lands before each of four fabric edges) and ``make test-read-reset-bench``
   * - U5
     - A sample reset, a ``HOLD`` write or a fabric reset that reaches the sample domain just before a histogram flush's or clear's write edge clears the macros' enables, write and address and the bank clock gate's enable inside their setup window, so a row that holds many revolutions' counts can be written wrongly
     - serious
     - The bank sequencer takes the reset two sample edges late through ``u_bank_reset_sync``, synchronously at a bank clock edge, and keeps the bank clock on while that reset is asserted and until the sequencer is idle. The snapshot and the captured macro outputs have no reset
     - ``make bank-reset-bench`` (each of the three resets 0.2 ns before a flush's and a clear's write edge, with setup monitors on the macros and the gate, and the rows kept) and ``make test-bank-reset-bench``. Without the gate held open during the reset, ``make mbist-sim`` and ``make four-state`` fail on the final netlist (``eco-12``); with it, ``mbist-sim`` passes on the synthesized netlist of commit ddbe512 (runs/eco-12.rst), and both pass on ``route-9``'s final netlist, a layout of that RTL (runs/route-9.rst)
