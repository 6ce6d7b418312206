# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Routed layout of route-5](runs/route-5.png)

IR maps of the three supply nets at 1.25 times full-rate power on the base layout of `route-2` are in `runs/ir_VDD.png`, `runs/ir_VDD_SW.png` and `runs/ir_VSS.png`; `route-4`'s figures are in the table below.

The picture shows the routed block of run `route-5` (runs/route-5.png), the layout signed off by `route-5c`; `eco-11` is in runs/eco-11.png (`eco-10` through two more closing rounds), `eco-10` in runs/eco-10.png, the ECO variant of `route-4` with the ECO's two closing rounds; `eco-9` in runs/eco-9.png, `eco-8` in runs/eco-8.png, `eco-7` in runs/eco-7.png, `route-4`'s base variant in runs/route-4.png, `eco-6` in runs/eco-6.png; `route-3`, `route-2`, `route-1` and `route-0` in runs/route-3.png, runs/route-2.png, runs/route-1.png and runs/route-0.png): the histogram banks H0 to H7 in the switched region on the west with their pin channels between facing macros, the datapath band between the banks, the 400 um corridor east of the banks that holds the region buffer, and in the always-on region on the east the clamp strip at the boundary, the always-on logic and the list banks L0 and L1 standing one above the other at the east edge.

**Status: SIGNOFF PASS from a clean checkout.** The latest run is `route-5d` (runs/route-5.rst): one `make signoff` from a fresh clone of commit e26f432, beside the locked limits and with `build/` linked to the cache, kept every stage of `route-5`'s layout by its key and gave SIGNOFF PASS at `mds` with 30 checks passed (lock among them; frozen, rebuilt, levels and faults not applicable) and every own check passing with its damaged case failing, status 0 after 1,989 s (`build/signoff/route5d_final`). The command's inputs are `route-5`'s, so its figures are too. Two testbenches that reach inside the design were added as the project's own checks: `make gate-bench` checks the root clock gates and `make bist-fault-bench` runs memory BIST with a cell disturb fault in one macro (doc/verification.rst). Each fails on the RTL edit of one mutant that survives the command's bench (the drain count, the bank gate's enable, the checkerboard's phase bit). `route-5c` (commit d58492c) had run them as extra benches of the command, which gave 28 of 30 and 20 of 20 mutants, but a bench of the command may not reach inside the design, so they were taken out of its configuration. The command's mutants check stays at 26 of 30 and 19 of 20, above both bars, and its five survivors are listed in doc/verification.rst. One item of the closure stays open in `signoff/pending`: the last global route before detailed routing ends with 11 router cells over capacity beside the list macros, which the detailed router clears (runs/grt-pocket.rst gives the cause and the attempts). `route-5` itself: one `make signoff` from a fresh clone of commit d62bf36, beside the locked limits and with `build/` linked to the cache (`route-5`, runs/route-5.rst), kept every stage whose key was current from the sessions before and gave SIGNOFF PASS at `mds`: 30 checks passed, lock among them; frozen, rebuilt, levels and faults not applicable (`build/signoff/route5_final`). Setup +0.0725 ns, hold +0.0640 ns, removal +0.198 ns, no slew, capacitance or antenna miss, clock-pin slew 118.31 ps at the typical corner, port skew 0.412 ns (fabric) and 0.195 ns (sample); routing, LVS and the deck pass; the record check meets `eco-11`'s figures in runs/signoff.csv within 2% (that file is `eco-11`'s, written with `--record` on its passing run, and is not written again). The own checks ran in the same `make signoff`: snapshot hold, scan shift (10 chains), four-state, layout checks (TM2.bR, utilization 59.45%, domains, antenna domains, clock tree), idle power 14.09%, IR maps (0.21%, 0.50% and 0.45%; VSS 2.164% during BIST) and memory BIST (7,175 cycles) all pass, each with its damaged case failing as it should (`build/signoff/own_checks.txt`); `make signoff` ended with status 0 after 2,655 s, from the third closing round's decision to the last own check. The flow takes about nine hours on this machine from an empty `build/`, longer than one working session; the stages keep their databases by content keys, so `route-5` went on across three sessions. On its way, its first closing round traced a setup miss of -0.861 ns to a chain of 44 rebuffer cells of the ECO's own setup repair (taken out by the closing rounds since c40abd2), its third round left a diode beside a gate that the fanout repair had moved to a new net (nets with diodes are kept out of the rounds' buffering since 202a9f0; `route-5a` failed only that antenna net), and a third round with nothing to edit stopped with RSZ-0074 (it runs only when the second leaves a miss since d62bf36). Before `route-5`, `eco-11` was SIGNOFF PASS on a trial layout (runs/route-4.rst): `eco-10`'s routed database through two more closing rounds run by hand. The history of the pass follows. Before `eco-11`, the best layout was `eco-10` (runs/route-4.rst): `route-4`'s ECO variant with two closing rounds on the ECO's own routed wires, each of which repairs on their extraction and routes again only the nets that it changes, the first with a round of antenna diodes before and after it, the second with later capture clocks for the registers that still missed setup. On it the sign-off command (`build/signoff/route4_eco10`) passes antenna, clocks, hold and removal in every mode and corner, slew, routing, LVS and the deck's main rules, and every netlist check; open are setup -0.022 ns on 1 endpoint at the slow corner (`u_sw/u_rbuf.region_drops[15]`), 1 capacitance pin (L1's `A_DOUT[19]` at 64.48 against 64 fF, under the limit on the closing rounds' own extraction), and the record, which is written only on a passing run. All own checks pass on it, and `make handoff` built every view from its database with each view's check passing. `eco-9` (one closing round) left setup -0.164 ns on 28 endpoints and 1 slew and 1 capacitance pin. `make signoff` from a clean checkout was not run on this pass: with the ECO stage's full detailed route (2 h 12 min), its two antenna rounds (46 and 33 min) and its two closing rounds (40 and 25 min) after the base flow's own detailed route (1 h 42 min), it now runs about 9 h, longer than a working session, and release 1.0 has not been made. The history of the pass follows. The fifth pass (`route-4`, runs/route-4.rst) routes. Its detailed route ended with 10 violations after 12 rounds (`route-3`: 360), and the sign-off command on its base variant leaves 2 shorts, 1 deck marker and 7 routing markers, all at two spots where a clock root net with the tree's non-default spacing rule meets a signal net. The cause of route-3's failure was the hold repair of the short paths from the histogram unit's snapshot registers into the macros' `A_DIN`, 851 of the 1,600 delay cells in the two pin channels; those paths now have no hold check, since the snapshot never changes at an edge where a macro writes (`constraints/mds_exceptions.sdc`, with an assertion in `rtl/mds_hist.sv` that every bench run on the RTL checks and `make test-snapshot-hold` shows failing on closes 4 cycles apart). Idle power passes (13.73%), and the histogram macros' write and read paths pass. Still open on the base variant: setup -2.528 ns and 148 slew pins on nets that the full global route after the antenna diodes rerouted with no repair after it, 145 antenna nets, hold -0.079 ns on 21 scan inputs, and port skew 0.822 ns, since the tree step balances the port registers against their own mean, while the sign-off measures them against the clock's mean latency over all registers, 0.25 to 0.33 ns earlier. The ECO stage on it (`eco-4`) took the clock tree's non-default rules off, which left 0 router violations and let routing, LVS and the deck pass, but its full global route after the repairs moved the wires that they had sized for (setup -2.006 ns), its port-register edits came after the hold repair (hold -1.111 ns), and the slower clock nets widened the port skew to 1.104 ns; 22 checks of the sign-off command pass on it, among them gatesim, equiv, mutants and coverage. A second ECO (`eco-5`) with the edits before the repairs and only the changed nets routed again gave setup -1.691 ns (the same always-on path), hold -0.115 ns on 7 endpoints, removal -0.329 ns from `sample_rst_n` in mode shift, port skew 1.099 ns, 84 antenna nets and 2 router violations beside L0's pins (1 short in LVS, 1 deck marker); the same 22 checks pass on it; on it idle power (13.74%), scan shift and the layout checks ran; all passed but the clock-tree check (the macros' clock net at fanout 14, its 8 buffers and 6 antenna diodes), while four-state, memory BIST, the IR maps and the damaged cases were run on the base variant only. A third ECO (`eco-6`, runs/route-4.rst) traced `eco-5`'s worst setup path to a buffer that its own repair had sized with no wire parasitics, and its port skew to port registers hung below the tree builder's latency chain and two late clock gates of the bus slave: the ECO stage now runs in two sessions, feeds the late port registers from the latency chain at the clock's mean latency, repairs on the placement's estimate with a 1.0 ns edge limit, places diodes at the gate pins and keeps the clock nets' non-default rules but on the always-on region's root nets; its edits measured the new trees without wires, a fault that commit 920b8c3 corrects, so `eco-6` itself runs with the sample clock's port registers about 0.5 ns after the mean on the global router's estimate. Its detailed route ended with 1 violation (a Metal2 short in the always-on region) after 20 rounds. On `eco-6` the sign-off command (`build/signoff/route4_eco6`) gives setup -1.303 ns on 152 endpoints (at H5's `A_DIN`, through hold delay cells of the earlier stages), hold -0.073 ns at the fast corner, no removal miss, 40 slew and 14 capacitance pins, 128 antenna nets, one clock pin at 164.4 ps, 1 short in routing and LVS at the router's last violation, and no marker of the deck's main rules; its port skew passes in every mode and corner, but without the wires of the new port trees, since each of their nets took its driver's name, which left those 11 nets without parasitics and made Yosys, Icarus and Verilator refuse the final netlist (rtl, structure, crossings, equiv, gatesim, power and ir stopped, as did the project's scan shift, idle power, four-state and IR maps); commit ebba936 names them apart, not yet run. The clock-tree check passes on `eco-6` with antenna diodes left out of the fanout, as the sign-off's electrical check leaves them. A fourth ECO (`eco-7`, runs/route-4.rst) found that the sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast corner, which the ECO now does too (its extraction of the base layout then gives the sign-off's -2.528 ns), that `eco-6`'s repair had worked on an estimate that hid the macros' write-data paths, stopped on an antenna diode's pin under the flow's unclocked bound on `scan_en`, and was followed by diodes that loaded the increment's adder; the ECO now repairs on its extraction with the diodes in, and delays each histogram macro's clock by its slack where its inputs' hold allows. Its detailed route ended with 0 violations after 16 rounds. On `eco-7` the sign-off command (`build/signoff/route4_eco7`) passes routing, LVS, the deck's main rules, parasitics, every netlist check (rtl, structure, crossings, equiv, gatesim, power, ir) and the port skew in every mode and corner; open are setup -0.954 ns on 87 endpoints (H5's `A_DIN[62]` through 2.29 ns of hold delay cells of the earlier stages), hold -0.043 ns on 4 endpoints at the fast corner, 41 slew and 11 capacitance pins (most at the list macros' pins), one clock pin at 170.65 ps, 117 antenna nets, and the record; it ended SIGNOFF FAIL only because ten checks that now pass still had pending rows, and a second run with `eco-7`'s rows (`build/signoff/route4_eco7b`) ended SIGNOFF OPEN: 25 checks passed, open antenna, slack, clocks, electrical and record. `make handoff` built every view from `eco-7`'s database and each view's check passed (runs/route-4.rst). A round of antenna diodes on the ECO's own detailed route, with an incremental global route so that the changed nets get guides, then took `eco-7`'s 117 antenna nets to 9, 5 of them where the domain rule allows no diode, with the router at 0 violations; `make eco` runs it since, and `eco-8` (`eco-7` with that round, `build/signoff/route4_eco8`) is this pass's best layout: SIGNOFF OPEN with 25 checks passed; open are setup -0.944 ns on 83 endpoints, hold -0.045 ns on 5 endpoints at the fast corner, 34 slew and 11 capacitance pins, one clock pin at 170.25 ps, 9 antenna nets and the record. All own checks pass on it. The project's own checks all pass on `eco-7`: layout checks, scan shift (10 chains), idle power 13.95%, four-state, and the IR maps. `signoff/pending` holds `eco-8`'s figures. Every failing item stands in `signoff/pending` with its figure and cause, the project's own misses under keys without a colon. `make signoff` from a clean checkout was not run on this pass, and release 1.0 has not been made.

**RTL freeze.** The RTL (`rtl/`) was frozen at commit caa4a96. Its one change since is an assertion beside the histogram unit's bank sequencer (commit cc36cb7), no logic: the constraints take no hold check from the snapshot registers to the histogram macros' write data (review T15), and the assertion checks in every bench run on the RTL the condition that this rests on, since the bench may not reach inside the design. The clock gates come from synthesis. An RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The sign-off command's figures are at the slow corner for setup and at every corner for hold, with extracted parasitics. `route-0` is the netlist without the clock gates of synthesis, through `make signoff` at commit f1ba0fe. `route-1`'s figures are in runs/route-1.rst. `route-2` is the same netlist on the floorplan with the 400 um corridor, built stage by stage in this checkout with the flow files of commit 0d51c85; the sign-off command ran on its base variant (`-D variant=base`, every check but `drc` in one process and `drc` in another) while the ECO stage ran, and then on the ECO's layout for the layout and timing checks (`-D variant=eco --only structure,placement,macros,grid,routing,antenna,lvs,parasitics,corners,slack,clocks,electrical`). The `route-2` column gives the base variant's figures, with the ECO's where marked. `route-3` is the same netlist and floorplan with the clock tree step and antenna repair of commit 156db6b, built stage by stage in this checkout; the sign-off command ran on its base variant for the layout and timing checks, and the figures give what had ended when this was written. `route-4` is the netlist with the RTL's assertion, placed again on the same floorplan, with the snapshot's hold exception and the tree, global route and antenna steps of commits cc36cb7 and 7069761, built stage by stage in this checkout; the sign-off command ran on its base variant for the layout and timing checks (`build/signoff/route4_base`), and the project's own checks on the same database. `route-0`'s figures are in runs/route-0.rst. A figure marked "pending" had not been measured when this table was written.

| Target | Specification | `route-2` (base variant) | `route-3` (base variant) | `route-4` (base variant) | `eco-11` (trial: `eco-10` through two more closing rounds) | `route-5` (`make signoff` from a clean checkout of d62bf36; `route-5c` and `route-5d`, the same layout from d58492c and e26f432, give the same figures) |
| --- | --- | --- | --- | --- | --- | --- |
| Outline | die area at most 4,840,000 um2, aspect 1.49 to 1.51, 53% utilization | die 2,693.28 x 1,795.50 um (4,835,783 um2, 1.500); switched region 1,995.8 um wide, always-on 673.4 um; 55.0% at detailed placement, 57.6% final | as `route-2` | as `route-2`; 58.86% final (cells and macros over core; 41.00% cell density), `make layout-checks`; `eco-7`: 59.46% (the sign-off's figure), 59.42% by `make layout-checks` | as `route-2`; 59.47% (`make layout-checks`; cells and macros over core), 41.93% cell density | as `route-2`; 59.45% (`make layout-checks`; cells and macros over core) |
| Setup, slow corner | 8.333 ns and 10.0 ns periods, 250 and 300 ps uncertainty, 5% derates | fails: -1.426 ns, 167 endpoints, all at the histogram macros' A_DIN, whose own clock tree clocks them 1.5 ns before the bank registers; ECO: -1.908 ns, 178 endpoints; +0.019 ns at the clock tree with estimated wires | fails: -10.892 ns, 469 endpoints, on the nets that the unconverged route left shorted or detoured; -0.390 ns on 10 endpoints at global route with the macros clocked 0.5 ns before their read registers | fails: -2.528 ns, 256 endpoints: the bounded crossing into `u_sw/u_ctrl.access_read_data[45]` through an `sg13g2_a221oi_1` at 276 fF (5.3 ns slew) and `u_sw/u_mbist` paths through weak cells on long wires, nets that the full global route after the diodes rerouted with no repair after it; the histogram macros' `A_DIN` and read paths pass; -0.016 ns on one endpoint at global route (the repair's own figure); ECO (`eco-4`): -2.006 ns, 352 endpoints, on wires that its full global route moved after its repairs; second ECO (`eco-5`): -1.691 ns, 291 endpoints; `eco-6`: -1.303 ns, 152 endpoints, at H5's `A_DIN` through three hold delay cells of the earlier stages; `eco-7`: -0.954 ns on 87 endpoints (H5's `A_DIN[62]`, through 2.29 ns of hold delay cells of the tree and global route stages); `eco-8`: -0.944 ns on 83 endpoints; `eco-9`: -0.164 ns on 28 endpoints (the region buffer's drop counters, `u_det_env.level`, the bus write data into always-on clock gates, H0's `A_DIN`); H5's write data pass; `eco-10`: -0.022 ns on 1 endpoint (`u_sw/u_rbuf.region_drops[15]`) | passes: +0.0574 ns in func, sw_off and mbist (`region_read_binary[0]` to `region_drops[3]`); shift +27.2 ns | passes: +0.0725 ns in func, sw_off and mbist (`region_write_binary[1]` to `region_drops[1]`) |
| Hold and removal, every corner and mode | met | fails: -0.164 ns at the fast corner on 31 scan inputs of `u_sw/u_hist.count`; ECO: passes in every mode and corner | fails: -0.287 ns at the fast corner on 21 scan inputs of the region buffer | fails: -0.079 ns at the fast corner on 21 scan inputs (`bank_read_data` to `snapshot` `SCD`), -0.051 ns at the slow corner on 2; ECO: -1.111 ns on 20 endpoints from `wedge_strobe`, which its edits moved after the hold repair; removal -0.160 ns from `sample_rst_n`; `eco-5`: -0.115 ns on 7 endpoints, removal -0.329 ns in mode shift; `eco-6`: -0.073 ns at the fast corner on 47 endpoints, none at the slow corner, no removal miss; `eco-7`: -0.043 ns at the fast corner on 4 endpoints and -0.023 ns at the slow corner on 1 (region buffer), no removal miss; `eco-8`: -0.045 ns at the fast corner on 5 endpoints, -0.027 ns at the slow corner on 1; `eco-9`: passes in every mode and corner; `eco-10`: passes in every mode and corner | passes: hold +0.0608 ns at the fast corner (`u_sw/u_eq.digit_one[21]` to `u_sw/u_ctrl.track[2]` `SCD`); removal +0.137 ns (`fabric_rst_n` to `u_aon/u_ahb.ahb_hrdata[6]`, fast corner), recovery +0.781 ns | passes: hold +0.0640 ns at the fast corner (`u_sw/u_region.region_entry[34]` to `u_sw/u_rbuf.region_store[4444]`); removal +0.198 ns (`fabric_rst_n` to `u_aon/u_ahb.ahb_hrdata[6]`, fast corner), recovery +0.806 ns |
| Slew, capacitance and fanout | Liberty and SDC limits | fails: 89 slew (worst 3.58 ns), 47 capacitance (468 fF); ECO: 45 slew (3.72 ns), 28 capacitance (402 fF), 12 slew at the typical corner at macro pins; no fanout violation | fails: 329 slew (6.05 ns) and 98 capacitance pins (700 fF) at the slow corner, on the unconverged route | fails: 148 slew (5.31 ns) and 50 capacitance pins (416.6 fF; L1's `A_DOUT[11]` at 169.8 fF against 64 fF) at the slow corner; no fanout violation; ECO: 60 slew and 36 capacitance pins; `eco-5`: 55 slew and 32 capacitance pins; `eco-6`: 40 and 14; `eco-7`: 41 slew (L1's `A_DIN[26]` at 0.971 ns against 0.595 ns) and 11 capacitance pins (L1's `A_DOUT[14]` at 90.95 fF against 64 fF); `eco-8`: 34 slew and 11 capacitance pins; `eco-9`: 1 slew pin (H6's `A_DIN[20]` at 0.6106 ns against 0.5952 ns) and 1 capacitance pin (L1's `A_DOUT[19]` at 64.48 fF against 64 fF); `eco-10`: no slew pin over, 1 capacitance pin (L1's `A_DOUT[19]` at 64.48 fF against 64 fF) | passes: worst slew H2's `A_DIN[28]` 0.5807 ns against 0.5952 ns, worst capacitance L1's `A_DOUT[2]` 60.71 fF against 64 fF, fanout 8 at most, at every corner in every mode | passes: worst slew H6's `A_DIN[31]` 0.5713 ns against 0.5952 ns, worst capacitance H4's `A_DOUT[35]` 61.72 fF against 64 fF, fanout 8 at most (diodes counted as capacitance), at every corner in every mode |
| Congestion | no overflow at the last global route | 21 cells with an overflow of one track, in the pin channel of H0 to H3 | 57 in 47 cells at the first global route; 3,320 in 1,994 cells after the diodes, in both histogram pin channels, which the hold delay cells of the later macro clock filled | 26 cells after the full global route that follows the diodes, beside the list macros, none in the histogram pin channels (17 at the first route) | as `eco-10` (`route-4`'s global route; the ECO routes only changed nets globally) | 11 cells over capacity by one track at the base global route, beside the list macros (pending row); the ECO routes only changed nets globally |
| Detailed routing and DRC deck | no violation | 0 in the router after 12 rounds (73 minutes); deck pending; ECO's full reroute: 1 Metal2 short after 12 rounds | 360 in the router after 12 rounds (3 h 5 min), in and beside the pin channels; the deck's main rules: 29 markers (M2.b, M3.b, M4.b, M4.e, M5.b) in both pin channels | 10 in the router after 12 rounds (1 h 41 min), all Metal2 against clock root nets with the tree's double-spacing rule; the deck's main rules: 1 marker (M2.b) at one of those spots; ECO: 0 in the router after 11 rounds (44 min) with the clock nets' non-default rules taken off; the deck passes; `eco-5`: 2 in the router beside L0's pins, 1 deck marker (M4.b); `eco-6`: 1 in the router after 20 rounds, the deck passes; `eco-7`: 0 in the router after 16 rounds (2 h 6 min), the deck's main rules pass; `eco-8`: 0 in the router after its antenna round (14 rounds, 46 min), the deck's main rules pass; `eco-9`: 0 in the router after its closing round (12 rounds, 23 min) and its second antenna round, the deck's main rules pass; `eco-10`: 0 in the router after its second closing round (4 rounds, 25 min for the round), the deck's main rules pass | 0 in the router after the fourth closing round's route (517, 493, 2, 0); the deck's main rules pass | 0 in the router after the base route (12 rounds), the ECO's route (16 rounds), both antenna rounds and both closing rounds; the deck's main rules pass |
| Antennas | no violation | 272 nets after 129 jumpers; ECO: 86 nets after 290 diodes | 87 nets after jumpers and 280 diodes at global route | 145 nets after jumpers, 216 diodes at global route, a full route after them and jumpers again; ECO: 75 nets after 234 more diodes, 43 of them with diodes already; `eco-5`: 84 nets; `eco-6`: 128 nets after 272 diodes at the gate pins; `eco-7`: 117 nets after 148 diodes on the routed wires ahead of the ECO's repairs; `eco-8`: 9 nets after the ECO's round of 124 diodes on its own routed wires (5 where the domain rule allows no diode); `eco-9`: passes, after the closing round's cuts of the 5 domain nets and a second round of diodes; `eco-10`: passes | passes (0 nets on the rounds' checker and at the sign-off) | passes (0 nets on the rounds' checker and at the sign-off) |
| Routing and LVS (sign-off) | no open or short, every pin on its net | pass; ECO: fail, 15,693 Metal2 and 2,722 Metal3 minimum-area markers from its full reroute and one short of VDD_SW in LVS | fails: 356 shorts and 52 spacing markers in the routing check (338 on Metal4, many VDD_SW straps against signal and clock nets over the macros beside the pin channels), 4 shorts in LVS | fails: 5 Metal2 shorts and 2 spacing markers at two spots, each a clock root net with the non-default rule against a signal net; 2 shorts in LVS there; ECO: pass; `eco-5`: 1 short and 1 spacing marker, 1 LVS short beside L0's pins; `eco-6`: 1 short in routing and LVS (VSS with a clock gate's output net); `eco-7`: pass; `eco-8`: pass; `eco-9`: pass; `eco-10`: pass | pass | pass |
| IR drop | 2% at 1.25 times full-rate power on each rail | 0.23% VDD, 0.45% VDD_SW, 0.48% VSS (`make ir-maps`); during BIST, at its own 96 mW, 0.47%, 0.46%, 2.08% (VSS worst in the south-west corner, farthest from the VSS taps); the command's ir check passes | passes (`make ir-maps`): 0.22% VDD, 0.44% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.43%, 2.08%; the command's ir check passes | passes (`make ir-maps`): 0.24% VDD, 0.49% VDD_SW, 0.44% VSS; during BIST 0.46%, 0.46%, 2.08%; the command's ir check passes; `eco-7`: passes (`make ir-maps`): 0.21% VDD, 0.49% VDD_SW, 0.45% VSS; during BIST VSS 2.154%, VDD 0.462%, VDD_SW 0.458%), the command's ir check passes (0.232%); `eco-9`: passes (`make ir-maps`): 0.21% VDD, 0.48% VDD_SW, 0.45% VSS; during BIST VSS 2.158%; `eco-10`: passes (`make ir-maps`): 0.21% VDD, 0.49% VDD_SW, 0.45% VSS; during BIST VSS 2.158%; the command's ir check passes | passes (`make ir-maps`): 0.21% VDD, 0.49% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.46%, 2.158% (VSS); the command's ir check passes | passes (`make ir-maps`): 0.21% VDD, 0.50% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.46%, 2.164% (VSS); the command's ir check passes |
| Idle power | at most 15% of full-rate standard-cell power | fails: 20.3% (5.42 of 26.73 mW) | fails: 15.32% (3.81 of 24.87 mW), with the delay chains of `sg13g2_buf_1` | passes: 13.73% (3.48 of 26.20 mW), with the delay chains' single-load ends as `sg13g2_buf_4`; `eco-5`: 13.74%; `eco-7`: 13.95% (3.56 of 26.35 mW); `eco-8`: 13.95%; `eco-9`: 13.94%; `eco-10`: 14.13% (3.62 of 26.44 mW with macros), with the later capture clocks' buffers | passes: 14.18% (3.63 of 25.62 mW) | passes: 14.09% (3.61 of 25.60 mW) |
| Scan shift through every chain | passes | passes, 10 chains (`make scan-shift STAGE=6_final`) | passes, 10 chains (`make scan-shift STAGE=6_final`) | passes, 10 chains (`make scan-shift STAGE=6_final`); `eco-7`: passes, 10 chains, 9,773 scan flops; `eco-9`: passes, 10 chains; `eco-10`: passes, 10 chains | passes, 10 chains, 9,773 scan flops | passes, 10 chains |
| Memory BIST on the final netlist | under 10,000 cycles | passes, 7,175 cycles on all ten macros (`make mbist-sim`) | not run on this pass | passes, 7,175 cycles on all ten macros (`make mbist-sim` on the base layout) | passes, 7,175 cycles on all ten macros (`make mbist-sim` on `eco-11`) | passes, 7,175 cycles on all ten macros (`make mbist-sim` in the same `make signoff`) |
| Isolation, four-state simulation of the final netlist | no X at outputs or always-on flops | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up; `eco-7`: passes, the same counts; `eco-9`: passes, the same counts; `eco-10`: passes, the same counts | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up |
| TopMetal2 spacing, supply domains by count | as the specification states | pass (closest TopMetal2 spacing 170 um; 56,043 switched cells all on VDD_SW; utilization 57.6% final) | pass, with the clock-tree check (fanout 8 at most on 3,639 clock nets) | pass (`make layout-checks`: TM2.bR, domains, antenna domains, clock tree at both corners); `eco-7`: pass; `eco-9`: pass (utilization 59.46%); `eco-10`: pass (utilization 59.46%) | pass (`make layout-checks`: TM2.bR 170 um, domains 58,549 switched instances, antenna domains, clock tree) | pass (`make layout-checks`: TM2.bR, domains, antenna domains, clock tree at both corners) |
| Clock tree | fanout at most 8 on clock nets, clock-pin slew at most 150 ps at typical, port registers within 500 ps of the mean | fails: 193 clock pins over 150 ps at typical (516 ps), port skew 0.547 ns on the sample clock (ECO: 184 pins, 498 ps, 0.556 ns); fanout 8 at most (`make layout-checks` passes); latency 4.95 ns sample and 3.11 ns fabric at the clock tree | clock-pin slew passes at the typical corner on every pin (279 cluster buffers on 119 nets split the long register-only nets); port skew fails: 0.860 ns on the sample clock (`bank_read_data[326]`, a scan-out port register, late on the unconverged route); fanout 8 at most | fails: port skew 0.822 ns on the sample clock (`word_valid` at 5.201 ns against the sign-off's mean of 4.379 ns) and 0.579 ns on the fabric clock, against the flow's balancing to 0.12 ns around the port registers' own mean, which lies 0.25 to 0.33 ns after the clock's mean latency that the sign-off uses; one clock pin at 178 ps at typical; fanout 8 at most; ECO: port skew 1.104 ns (sample) and 0.819 ns (fabric), slower clock nets without the non-default rules; `eco-5`: port skew 1.099 and 0.684 ns; `make clock-tree` failed on the macros' clock net `u_sw/macro_clock_1232311` at fanout 14, its 8 buffers and 6 antenna diodes of the ECO; `eco-6`: port skew within 0.5 ns in every mode and corner without the wires of its new port trees (their nets unannotated), one clock pin at 164.4 ps; `make clock-tree` passes with diodes left out of the fanout, as the sign-off's electrical check leaves them; `eco-7`: port skew passes in every mode and corner (0.339 ns fabric, 0.214 ns sample at the slow corner in func), one clock pin at 170.65 ps at typical (`u_aon/u_merge.h_offset[12]`), fanout 8 at most; `eco-8`: port skew passes, one clock pin at 170.25 ps; `eco-9`: passes (the clock pin behind its own buffer), port skew passes; `eco-10`: passes, with 18 buffers of later capture clocks for 23 registers | passes: clock-pin slew 87.9 ps at typical, port skew 0.337 ns (fabric) and 0.212 ns (sample) at the slow corner in func; fanout 8 at most | passes: clock-pin slew 118.31 ps at typical, port skew 0.412 ns (fabric) and 0.195 ns (sample) at the slow corner in func; fanout 8 at most |
| Cells | at most 93,000 after synthesis (1.5 times the 62,000 planned) | passes: 55,544 cells in the synthesized netlist as the sign-off command counts them (45,985 without buffers and ties), at most 93,000 | passes: same synthesized netlist | passes: 55,595 cells in the synthesized netlist as the sign-off command counts them (the RTL's assertion changed synthesis's result slightly) | same synthesized netlist as `route-4` (55,595) | same synthesized netlist as `route-4` (55,595) |
| Throughput, merge, BIST in the bench | 1 word per cycle, 600 and 10,000 cycles | same RTL | same RTL | same logic; the bench passes with the assertion (14 of 14) | same logic; the bench passes (14 of 14) | same logic; the bench passes (14 of 14) |
| Other sign-off checks | all pass | lock, design, size, structure, equiv, bench, crossings, placement, grid, coverage, macros, routing, parasitics, corners, power, lvs, gatesim, rtl, ir, exceptions, constrained and sdc pass | size, structure, placement, grid, macros, parasitics, corners and power pass; the function checks were not run on this pass (same RTL and netlist) | size, structure, placement, grid, macros, parasitics, corners, power and ir pass; lock, design, bench, mutants, coverage and rtl pass on the RTL with the assertion; the netlist checks were not run on this pass; ECO (every check): lock, design, size, bench, structure, placement, coverage, crossings, equiv, grid, macros, parasitics, corners, exceptions, constrained, sdc, power, gatesim, routing, rtl, ir, mutants, lvs, drc and goals pass; `eco-7` (every check, `build/signoff/route4_eco7`): lock, design, size, bench, placement, coverage, grid, macros, corners, exceptions, constrained, sdc, goals, mutants and drc pass; routing, lvs, parasitics, rtl, structure, crossings, equiv, gatesim, power and ir pass their items; `eco-8` (`build/signoff/route4_eco8`): SIGNOFF OPEN, 25 checks pass, open antenna, slack, clocks, electrical and record; `eco-9` (every check, `build/signoff/route4_eco9`): 25 checks pass, among them routing, LVS, drc, mutants, gatesim and ir; antenna and clocks pass every item (the run failed them only for `eco-8`'s pending rows, since removed); open slack, electrical and record; `eco-10` (every check, `build/signoff/route4_eco10`): 27 checks pass, antenna and clocks among them; open slack, electrical and record | SIGNOFF PASS: lock, design, size, structure, bench, equiv, crossings, antenna, placement, grid, parasitics, electrical, corners, slack, coverage, macros, power, exceptions, clocks, constrained, sdc, drc, lvs, routing, gatesim, rtl, ir, mutants and goals pass (29); frozen, rebuilt, levels, faults and record not applicable (`build/signoff/route4_eco11`) | SIGNOFF PASS: 30 checks pass, lock among them; frozen, rebuilt, levels and faults not applicable (`build/signoff/route5_final`); `route-5d`: the same (`build/signoff/route5d_final`) |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage` and the snapshot assertion's check and the two testbenches that reach inside the design, each with its damaged case (`make snapshot-hold test-snapshot-hold gate-bench test-gate-bench bist-fault-bench test-bist-fault-bench`), the flow through detailed placement with its constraint, macro and supply checks and the floorplan check, the damaged cases of the floorplan, TopMetal2, utilization, domain and antenna checks, and `signoff run --early` on the resized database, whose netlist detailed placement does not change, beside detailed placement. It runs the function checks, at a lower priority, and the flow side by side, and the checks of the placed database side by side once the placement ends, and took 15 to 29 minutes on the 15-core machine; the two CI runs of `route-2`'s commits (c04702f and 2fc6103) took 21 and 29 minutes at a lower priority beside detailed routing and sign-off runs, the run on a clean clone of commit 6ab96a0 (`route-3`) passed in 1,298 s, also at a lower priority beside detailed routing, and the run on a clean clone of commit 7069761 (`route-4`, with the snapshot's assertion checks added) passed in 1,666 s at a lower priority beside the clock tree and global route stages, and the run on a clean clone of commit 689d6df passed in 1,307 s at a lower priority, alone on the machine after its first minutes; the CI run of commit 5861ba8 passed in 1,112 s; the runs on clean clones of commits de13542 and f741a75 (`eco-6`'s ECO stage) passed in 1,197 and 1,204 s at a lower priority beside the ECO's sessions and detailed route, and the run on a clean clone of commit 316f2bd passed in 1,016 s alone on the machine; the run on a clean clone of commit 8fcb31d (`eco-7`'s ECO stage) passed in 1,093 s beside the hand-off views' build. The run on a clean clone of commit 3a6f8ca (the ECO's antenna round in `make eco`) passed in 1,338 s at a lower priority beside `eco-8`'s sign-off. The run on a clean clone of commit 5bba640 (the ECO's closing round) passed in 1,333 s at a lower priority beside the closing round's trials and `eco-9`'s sign-off. The run on a clean clone of commit 3f466a1 (`eco-10`, the second closing round) passed in 1,175 s at a lower priority beside the hand-off views' build and a closing round's trial. The run on a clean clone of commit da114f1 (`eco-11`'s record, the ECO stage in parts) passed in 1,215 s at a lower priority beside the ECO's first try and the hand-off views' build. The run on a clean clone of commit 64553ea (the ECO's setup repair without buffer removal, its detailed route at fourteen threads) passed in 1,209 s at a lower priority beside the ECO's first antenna round. With the two extra testbenches the function checks' Verilator builds slowed the global placement beside them: alone on the machine, the run on a clean clone of commit 02f22a6 passed in 1,264 s (global placement 728 s). With the function checks at a lower priority the run on a clean clone of commit 363c466 passed in 1,087 s, and with the early run beside detailed placement the run on a clean clone of commit bc40dce passed in 895 s (global placement 533 s), both alone on the machine. The run on a clean clone of commit e26f432, which adds the two own testbenches and their damaged cases to the function checks, passed in 1,191 s beside `route-5d`'s sign-off run, and the run on a clean clone of commit 84a1c42 passed in 1,084 s alone on the machine (global placement 657 s). The global placement, at its pinned six threads, took 533 to 728 s in these runs and sets most of the time.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages, each kept while the content of its inputs is unchanged |
| `make eco_repair`, `eco_route`, `eco_antenna1`, `eco_close1`, `eco_antenna2`, `eco_close2`, `eco_close3`, `eco` | the ECO stage's parts (extraction, edits and repairs; detailed route; two rounds of antenna diodes and three of closing repairs; filler, fill and GDS), each with its own database, kept while the content of its inputs, settings and thread count is unchanged |
| `make signoff` | the flow to GDS, the ECO stage (`make eco`), `signoff run signoff/mds.toml` on the ECO's layout and, beside it, every own check and its damaged case; about nine hours on this machine from an empty `build/`, and a run that stops goes on from the first stage whose inputs changed |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, pin order), each with a `test-handoff-` check |
| `make timing` | timing of a stage's database in every mode at the slow and fast corners |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make snapshot-hold`, `gate-bench`, `bist-fault-bench`, `scan-shift`, `four-state`, `layout-checks`, `idle-power`, `ir-maps`, `mbist-sim` | the project's own checks, each with a `test-` target on a damaged input |
| `make channel-cells` | the delay cells in the histogram pin channels, traced to the hold paths that they serve |

## Documents

- `doc/specification.rst`: function, arithmetic, structure, clocks and resets
- `doc/interface.rst`: ports, address map, registers, resets and power sequences
- `doc/physical.rst`: floorplan, pins, power grid, clock tree, routing and constraints
- `doc/verification.rst`: the testbench, its runs and the project's own checks of the layout
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: what the SoC must provide
- `runs/`: the record of runs
