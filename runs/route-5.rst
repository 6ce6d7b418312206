Sixth full pass (route-5): make signoff from a clean checkout, over more than one session
=========================================================================================

Run ``route-5`` is the closure's own goal: one ``make signoff`` from a clean checkout, with every stage built by ``make`` from committed files. The flow takes about nine hours on this machine, longer than one working session, and a stop ends every run, so the run goes on across sessions through the stage keys (``scripts/stage_key.sh``): a stage keeps its database while the digest of its inputs is unchanged, and from commit 470fc5c the ECO stage is seven stages of that kind (``eco_repair``, ``eco_route``, ``eco_antenna1``, ``eco_close1``, ``eco_antenna2``, ``eco_close2``, ``eco``), eight from commit b533479, which adds ``eco_close3``, a third closing round with the second's settings. Each session starts from a fresh clone of main with ``build/`` linked to the cache, so a stage whose inputs' content changed runs again and the others are kept.

Session of 2026-12-27
---------------------

Base variant, from a clone of commit a0a5de5 (``make finish``, ``/var/cache/mds-run``):

* ``synth``, ``floorplan``, ``place`` and ``cts``: inputs unchanged, databases of ``route-4`` kept.
* ``grt``: its key had changed since ``route-4`` (the stage sources ``flow/eco_antennas.tcl`` for its diodes, which since commit de13542 puts each diode at the gate pin rather than at the gate cell's origin, and commit 5bba640 moved the global router's layers into ``flow/grt_layers.tcl``; ``route-4``'s global route ran before both), so the stage ran again: 45 min (08:42 to 09:27). Its result is not ``route-4``'s: the jumpers leave 96 nets over the antenna ratio on the global route's wires where ``route-4``'s left 127, and the database differs. ``route-5`` is therefore a new layout, not a repeat of ``route-4``.
* ``route``: the flow's detailed route at ten threads, 09:27 to 10:43 (1 h 16 min; ``route-4``: 1 h 41 min): 31,716, 12,074, 11,132, 959, 262, 148, 77, 42, 19, 19, 19 and 0 violations after rounds 0 to 11 (``route-4``: 10 left after 12 rounds). The global route before it ends with 11 router cells over capacity by one track each, all beside the list macros at x = 2,419 to 2,534 um, y = 878 to 1,145 um (``route-4``: 26 there).
* ``finish``: filler, fill and GDS of the base variant, to 10:48.

The ECO stages follow from a fresh clone of main at commit 470fc5c (``make signoff``, ``/var/cache/mds-run2``, from 10:48), started by a script that waits for the base variant's ``make finish`` to end and checks that every base stage's key is current. That clone has the ECO in seven stages; a later session's clone of main runs ``eco_close3`` as well, and every stage whose key that clone finds current is kept.

ECO stages, first try (clone of commit 470fc5c, 10:48 to 11:12): ``eco_repair``'s extraction of the base layout gives setup -3.358 ns and hold -0.064 ns (``route-4``'s: -2.528 and -0.079 ns), its edits session ran, and its repair session stopped in the setup repair's first move::

    [INFO RSZ-0094] Found 122 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The first move of that repair is the removal of a buffer (``UnbufferMove``), which the global router's incremental update could not follow on the routed wires, as ``remove_buffers`` could not in the closing round's trial on ``eco-8``. Commit 529d903 gives the ECO's setup repair ``-skip_buffer_removal``, as the closing round's repair has. ``eco_repair`` wrote no key, so the next try runs it again from its extraction: a fresh clone of commit 529d903 started at 11:15 and was stopped 23 s later, in its extraction, for commit ac86691, which runs the ECO's detailed route at fourteen threads (it runs alone on the machine); the try goes on from a fresh clone of ac86691 from 11:15.

Second try (clone of commit ac86691, from 11:15):

* ``eco_repair``, 11:15 to 11:49: the setup repair went from -0.727 ns on 122 endpoints to +0.102 ns on its own figures (56 cells sized, 74 buffers), the hold repair found 260 endpoints and left +0.081 ns with 10 hold buffers, and 1,393 cells were added in all; the session's report after its last slew repair reads setup -0.325 ns and hold -0.106 ns (``eco-8``'s same report: -0.289 and +0.080 ns). The closing rounds repair what the detailed route then leaves on its extracted wires.
* ``eco_route``, 11:49 to 13:14 at fourteen threads (1 h 25 min; ``eco-8``'s at ten threads: 2 h 12 min): 45,294, 20,952, 20,011, 1,636, 286, 198, 145, 115, 82, 59, 7, 6, 6, 1, 1 and 0 violations after rounds 0 to 15.
* ``eco_antenna1``, 13:14 to 13:53 at five threads (2,296 s for the round): 121 nets over the antenna ratio on the ECO route's wires, diodes by the domain rule, then 4,153, 2,194, 2,127, 15, 1, 1 and 0 router violations after rounds 0 to 6; 5 nets left over the ratio, for the closing round's cuts and the second antenna round (``eco-8``'s round on ``eco-7``: 117 to 9).
* ``eco_close1``, 13:53 to 14:19 at ten threads: on the extraction of the first antenna round's wires setup -1.632 ns and hold -0.152 ns (``eco-8``'s wires before ``eco-9``'s round: -0.944 and -0.045 ns); edits: 32 buffers beside pins over or near their slew or capacitance limit, 6 nets over the antenna ratio (4 buffers and 8 diodes), 3 hold delay cells taken out; the repairs added 27 cells, 283 nets were routed again (2,871, 1,364, 1,333, 17 and 0 violations). On its final wires: setup -0.861 ns, hold +0.064 ns, 3 nets over the antenna ratio, and L1's ``A_DOUT[18]``, ``[19]``, ``[21]`` and ``[48]`` over the capacitance limit by 0.1 to 3.4 fF (``eco-9`` after one round: -0.163 ns). The later rounds start from there; with -0.861 ns the later capture clocks of the second and third rounds (three buffers at most, about 0.36 ns) may not be enough, so the next session reads this round's worst paths first.
* ``eco_antenna2``, from 14:19 at five threads, stopped with the session.

Session of 2026-12-27 (second)
------------------------------

The first closing round's worst paths, read on its database with its final extraction (``close_after``, both corners scaled as the sign-off scales them): 20 register data pins miss setup, all in the sample clock's group. One is far worse than the rest: ``u_sw/u_ctrl.access_read_data[10]`` at -0.861 ns; the next are ``u_sw/u_det_env.level[6]`` at -0.136 ns and the region buffer's drop counters (``region_drops[3]`` at -0.132 ns). The path into ``access_read_data[10]`` runs from ``u_sw/u_rbuf.region_read_binary[0]`` through the o21ai_1 ``u_sw/_40207_`` and then through 44 buffers in series, ``eco_132_rebuffer37063`` to ``eco_175_rebuffer37020``, each driving only the next, all within 12 um (x = 1,848.96 to 1,859.04 um), 5.5 ns at the slow corner::

    0.242    0.001    6.237 ^ eco_132_rebuffer37063/A (sg13g2_buf_1)
    ...
    0.052    0.001   11.825 ^ u_sw/place24177/A (sg13g2_buf_2)
                                    -0.861   slack (VIOLATED)

They are cells of the ECO's setup repair (``flow/eco.tcl``, in ``eco_repair``: 74 buffers inserted, their rebuffer move), renamed ``eco_N_`` by that stage; the closing round's sizing cannot take a chain out. A second chain of 10 (``eco_177_rebuffer37018`` to ``u_sw/rebuffer35034``) ended at -0.064 ns. This is the trap that the kit's closing notes describe, the resizer stringing dozens of rebuffer cells on a side path. Commit c40abd2 gives the closing rounds an edit for it: a series of four or more rebuffer cells whose last output misses setup keeps its first cell, which still parts the side path from its driver's other loads, and loses the rest; the hold repair after it restores any hold margin the chain gave. On the first round's database with the estimate for the changed nets, the edit takes ``access_read_data[10]`` to +4.52 ns setup and +0.56 ns hold. The edit is in ``flow/eco_close.tcl``, which only the closing rounds' keys read, so ``eco_repair``, ``eco_route`` and ``eco_antenna1`` keep their databases; the ECO's own repair still makes the chains (changing ``flow/eco.tcl`` would rerun the ECO from its repair, about 4.5 h), which is listed as a weakness.

From a fresh clone of commit c40abd2 (``make signoff``, ``/var/cache/mds-run2``, from 14:49): the base variant, ``eco_repair``, ``eco_route`` and ``eco_antenna1`` kept by their keys, then:

* ``eco_close1``, 14:49 to 15:23 at ten threads: the same edits as the session before (32 buffers beside limit pins, 6 antenna nets, 3 hold delay cells taken out), then the two chains, 52 cells taken out; 67 nets changed by the edits take the placement's estimate, on which setup reads -0.414 ns and hold -0.152 ns; after the repairs -0.075 and +0.065 ns (the round before: -0.364 and +0.065). 27 cells added, 249 nets routed again (2,995, 1,315, 1,274, 32, 1, 1 and 0 violations). On its final wires: setup -0.151 ns, hold +0.064 ns, 4 nets over the antenna ratio.
* ``eco_antenna2``, 15:23 to 15:54 at five threads (1,838 s): 4 nets over the ratio, 5 diodes, no gate pin left for the domain rule; 983, 895, 885, 9 and 0 router violations; 0 nets over the ratio after it.

* ``eco_close2``, 15:54 to 16:20 (later capture clocks): no pin near a limit, no antenna net, no delay cell or chain to take out; 20 buffers of later capture clocks for 24 registers on 13 leaf nets; 74 nets routed again (952, 638, 640, 5, 1 and 0 violations). On its final wires: setup +0.064 ns, hold +0.064 ns, 1 net over the antenna ratio (``net37223``, 212.8 against 200 on Metal4).
* ``eco_close3``, 16:20 to 16:48: a diode beside ``place25011/A`` on ``net37223``; 20 nets routed again (808, 679, 684, 7, 5 and 0 violations). On its final wires: setup +0.072 ns, hold +0.064 ns, and still 1 net over the antenna ratio, ``net37225`` at ``place25011/A`` and ``place25013/A`` (304.6 on Metal4). The diode had made ``net37223`` a net of 9 loads against the fanout limit of 8, the round's slew and fanout repair put ``close3_1_fanout37226`` between the driver and six of them, among them ``place25011``, and left ``close3_diode_1`` on the driver's side, 500 um from that gate.
* ``eco``, to 16:52: filler, fill and GDS.
* The sign-off command (``route-5a`` below, ``build/signoff/route5a``): SIGNOFF FAIL with 28 checks passed and one failed::

      FAIL  antenna      0 of 1 items passed, 128 s
              fail nets: 1 nets break an antenna rule: net37225 on Metal4 at place25011/A (ratio 304.62, at most 200.00)
      PASS  slack        84 of 84 items passed, 470 s
      PASS  record       23 of 23 items passed, 0 s
      figures: ... cell_area_um2=1.26e+06 wire_length_um=5.3655e+06 power_mw=18.192 ... setup_slack_ns=0.072517 hold_slack_ns=0.064099 ...
      SIGNOFF FAIL mds (not signed off): 28 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults

  Slack, electrical, clocks, routing, LVS, the deck, IR and the record (within 2% of ``eco-11``'s figures) pass. The lock check was not applicable only because the clone lay where the locked limits are not beside it; the final run's clone lies beside them.

Commit 202a9f0 keeps every net that carries an antenna diode out of the closing rounds' buffering (``set_dont_touch`` around the repairs; the sign-off's electrical check counts diodes as capacitance and not as fanout, and the repairs may still size such a net's driver). Since that changes ``flow/eco_close.tcl``, the three closing rounds and the second antenna round run again (``route-5b``), from a fresh clone of 202a9f0 from 16:52 (``make eco``, ``/var/cache/mds-run3``); the second antenna round runs at twelve threads, since it runs alone. The same commit runs the own checks beside the sign-off command in ``make signoff``, since neither reads the other's results.

``route-5a``'s own checks, run after its sign-off by the make signoff of that clone, all passed (snapshot hold, scan shift, four-state, layout checks, clock tree, idle power, IR maps and memory BIST, each with its damaged case).

``route-5b``: the closing rounds again (clone of commit 202a9f0, ``make eco``, from 16:52):

* ``eco_close1``, 16:52 to 17:26: the same edits as ``route-5a``'s first round (32 buffers beside limit pins, 6 antenna nets with 4 buffers and 8 diodes, 3 hold delay cells, the two chains with 52 cells); 471 nets with diodes kept out of the repairs' buffering; after the repairs setup -0.075 ns and hold +0.065 ns on the estimate, 18 cells added (``route-5a``: 27), 288 nets routed again (3,200, 1,391, 1,401, 45, 1, 1 and 0 violations). On its final wires: setup -0.123 ns, hold +0.064 ns, 2 nets over the antenna ratio.
* ``eco_antenna2``, 17:26 to 17:45 at twelve threads (1,108 s for the round; at five threads in ``route-5a``: 1,838 s): 2 nets, 2 diodes; 878, 852, 852, 10 and 0 router violations; 0 nets over the ratio.
* ``eco_close2``, 17:45 to 18:15: 15 buffers of later capture clocks for 21 registers on 10 leaf nets, nothing else to edit; 1 cell added by the repairs, 49 nets routed again (796, 613, 612, 2 and 0 violations). On its final wires: setup +0.072 ns, hold +0.064 ns, no pin within 2% of a limit, no net over the antenna ratio.
* ``eco_close3``, 18:15 to 18:21: nothing to edit; its setup repair (margin 0.15 ns) sized 3 cells, and its last slew repair then stopped::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sw/place18892/X' and net 'u_sw/net18891' at grid (1825200, 867600): found route to 2 pins, expected 3

  The round wrote no database and no key. Since the second round had left nothing for a third (setup above the skew margin of 0.05 ns, hold above 0, no pin near a limit, no antenna net), commit d62bf36 runs the third round only when the second's final report shows one of those misses (``scripts/close_needed.sh``, a key of its own for ``eco_close3`` only, so the earlier rounds keep theirs), and otherwise passes the second round's database on. The decision reads the report after the round's last extraction; on ``route-5a``'s second and third rounds (1 antenna net each) and on the first rounds (setup misses) it answers that the round runs, and a log without the final report counts as needing it. The cause of RSZ-0074 after a round that only sized cells was not traced; a third round that has work to do still runs into the same code, which is listed as a weakness.

``route-5``: make signoff from a clean checkout
-----------------------------------------------

A fresh clone of commit d62bf36 beside the locked limits (``/work/mds-route5``), ``build/`` linked to the cache, ``SIGNOFF_JOBS=10 make signoff`` from 18:22: every stage from ``synth`` to ``eco_close2`` kept by its key, ``eco_close3`` decided ``close_needed: setup 0.072 ns (margin 0.05), hold 0.064 ns, 0 pins near a limit, 0 antenna nets: no round needed``, ``eco`` built filler, fill and GDS (to 18:27), and the sign-off command ran beside the own checks. The command's verdict (``build/signoff/route5_final``, a copy of ``build/signoff/mds``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  electrical   37 of 37 items passed, 385 s
    PASS  slack        84 of 84 items passed, 391 s
    PASS  clocks       32 of 32 items passed, 822 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  ir           3 of 3 items passed, 1174 s
    PASS  lvs          10 of 10 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... cell_area_um2=1.26e+06 wire_length_um=5.3654e+06 power_mw=18.179 period_ns=8.333 setup_slack_ns=0.07246 hold_slack_ns=0.064042 ...
    SIGNOFF PASS mds: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of that run: setup +0.0725 ns (``region_write_binary[1]`` to ``region_drops[1]``, slow corner, func, sw_off and mbist), hold +0.0640 ns (``region_entry[34]`` to ``region_store[4444]``, fast corner), removal +0.198 ns and recovery +0.806 ns; worst slew H6's ``A_DIN[31]`` 0.5713 ns against 0.5952 ns, worst capacitance H4's ``A_DOUT[35]`` 61.72 fF against 64 fF, fanout 8 at most (diodes counted as capacitance); clock-pin slew 118.31 ps at the typical corner; port skew 0.412 ns (fabric) and 0.195 ns (sample) at the slow corner in func; 0 antenna nets; routing, LVS and the deck pass. The record check compares with ``eco-11``'s figures in runs/signoff.csv, which this run meets within 2%; runs/signoff.csv is not written again. Own checks in the same run (``build/signoff/own_checks.txt``): snapshot hold, scan shift (10 chains), four-state (45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off, 2,696 cycles of power-up), layout checks (TM2.bR, utilization 59.45%, domains, antenna domains, clock tree at both corners), idle power 14.09% (3.61 of 25.60 mW), IR maps and memory BIST, each with its damaged case: all 14 targets passed (``build/signoff/own_checks.txt``), memory BIST in 7,175 cycles, IR 0.21% (VDD), 0.50% (VDD_SW) and 0.45% (VSS), VSS 2.164% during BIST. ``make signoff`` ended with status 0 after 2,655 s (18:22 to 19:06). Layout picture: runs/route-5.png (``make image STAGE=6_final VARIANT=eco``).

Hand-off views of ``route-5``: ``make handoff VARIANT=eco HANDOFF=build/handoff_route5`` and ``make test-handoff`` on the same database after the run, 847 s at three threads, status 0: the abstract (146 pins), the SDC of each mode standing alone, the Liberty views at the slow, typical and fast corners (13 port checks each within 0.020 ns of the block's), the UPF and the pin order (143 pins) pass, and each view's damaged case fails as it should.

CI on a clean clone of commit d62bf36 (``.ci/run`` with an empty HOME): passed in 1,117 s (c40abd2: 1,135 s).


``route-5c``: the same layout signed off again with the extra testbenches
-------------------------------------------------------------------------

Two extra testbenches of the sign-off command were added after ``route-5`` (doc/verification.rst, clock gates and cell disturb fault), and they change the inputs of the function checks only, so ``route-5``'s layout was signed off again. A fresh clone of commit d58492c beside the locked limits (``/work/mds-route5c``), ``build/`` linked to the cache, ``SIGNOFF_JOBS=8 make signoff`` from 20:20: every stage from ``synth`` to ``eco`` kept by its key (``eco_close3``'s key holds ``route-5``'s decision that no third round was needed), then the sign-off command with every own check beside it; status 0 after 2,299 s (``build/signoff/route5c_final``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        14 of 14 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  placement    3 of 3 items passed, 259 s
    PASS  crossings    13 of 13 items passed, 277 s
    PASS  antenna      1 of 1 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  parasitics   3 of 3 items passed, 901 s
    PASS  grid         9 of 9 items passed, 927 s
    PASS  electrical   37 of 37 items passed, 932 s
    PASS  power        4 of 4 items passed, 940 s
    PASS  corners      18 of 18 items passed, 1015 s
    PASS  slack        84 of 84 items passed, 1018 s
    PASS  macros       7 of 7 items passed, 1201 s
    PASS  ir           3 of 3 items passed, 1342 s
    PASS  exceptions   3 of 3 items passed, 1450 s
    PASS  constrained  33 of 33 items passed, 1450 s
    PASS  clocks       32 of 32 items passed, 1450 s
    PASS  sdc          39 of 39 items passed, 1451 s
    PASS  routing      6 of 6 items passed, 1543 s
    PASS  gatesim      20 of 20 items passed, 1630 s
    PASS  rtl          6 of 6 items passed, 1683 s
    PASS  lvs          10 of 10 items passed, 1907 s
    PASS  mutants      2 of 2 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mds: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check caught 28 of 30 over all modules and 20 of 20 in control logic (``route-5``: 26 and 19); the check notes 86.7% and 95% for ``mds_tb`` alone, which binds at a release. Survivors 10 (``u_aon.u_ahb.transfer`` in the logic of ``ahb_hresp``) and 11 (``u_sw.u_region.wedge_end`` without reset) remain, listed in doc/verification.rst with the reason no legal test shows them. Coverage rose to 98.93% of lines and 97.79% of branches (``route-5``: 98.78% and 97.61%), since the fault run reaches the BIST controller's fail path. Both extra testbenches, however, reach inside the design through ``bind`` (a probe in the kit's gate cell, a fault in the kit's SRAM model), which the command's rules for a bench exclude, so the command's figures from them are not the bench's. Commit e26f432 takes them out of the sign-off configuration and runs them as the project's own checks on the RTL (``make gate-bench``, ``bist-fault-bench``, each with a damaged case), which leaves the command's inputs as ``route-5``'s. Every layout and timing figure equals ``route-5``'s: setup +0.0725 ns, hold +0.0640 ns, clock-pin slew 118.31 ps, utilization 59.51% by the command (59.45% by ``make layout-checks``), idle power 14.09%, IR 0.21%, 0.50% and 0.45% (VSS 2.164% during BIST), memory BIST 7,175 cycles. The own checks (``build/signoff/own_checks.txt``) all passed, each damaged case failing as it should.

CI after ``route-5c`` (``.ci/run`` on clean clones with an empty HOME, alone on the machine): 02f22a6 passed in 1,264 s, with the extra testbenches' builds beside the global placement (728 s); 363c466, with the function checks at a lower priority, in 1,087 s; bc40dce, with the early run on the resized database beside detailed placement, in 895 s. A first try of the last change (6767daf) stopped after 943 s, because the stock steps of detailed placement ran in parallel under the make around them.

``route-5d``: the same layout with the command's inputs of ``route-5``
----------------------------------------------------------------------

A fresh clone of commit e26f432 beside the locked limits (``/work/mds-route5d``), ``build/`` linked to the cache, ``SIGNOFF_JOBS=8 make signoff`` from 00:35: every stage kept by its key, then the sign-off command and every own check, now with ``gate-bench`` and ``bist-fault-bench`` and their damaged cases; status 0 after 1,989 s (``build/signoff/route5d_final``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  antenna      1 of 1 items passed, 182 s
    PASS  grid         9 of 9 items passed, 206 s
    PASS  crossings    13 of 13 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  macros       7 of 7 items passed, 361 s
    PASS  parasitics   3 of 3 items passed, 536 s
    PASS  electrical   37 of 37 items passed, 537 s
    PASS  slack        84 of 84 items passed, 546 s
    PASS  corners      18 of 18 items passed, 546 s
    PASS  clocks       32 of 32 items passed, 979 s
    PASS  exceptions   3 of 3 items passed, 979 s
    PASS  constrained  33 of 33 items passed, 980 s
    PASS  sdc          39 of 39 items passed, 980 s
    PASS  routing      6 of 6 items passed, 1081 s
    PASS  power        4 of 4 items passed, 1212 s
    PASS  gatesim      20 of 20 items passed, 1243 s
    PASS  lvs          10 of 10 items passed, 1463 s
    PASS  ir           3 of 3 items passed, 1464 s
    PASS  rtl          6 of 6 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 1795 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mds: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check gives 26 of 30 and 19 of 20 again, coverage 98.78% of lines and 97.61% of branches, and every other figure is ``route-5``'s. All 18 own checks and damaged cases passed (``build/signoff/own_checks.txt``). CI on a clean clone of e26f432 passed in 1,191 s beside this run. CI on a clean clone of 84a1c42 passed in 1,084 s alone on the machine.
