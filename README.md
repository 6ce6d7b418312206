# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Routed layout of eco-12](runs/eco-12.png)

The picture is the final layout of run `eco-12` (`route-7`'s base layout through the ECO of commit ca2eea7): the histogram banks H0 to H7 in the switched region on the west with their pin channels between facing macros and the 84.32 um gap between the two bank columns, the datapath band between the banks, the corridor east of the banks that holds the region buffer, and in the always-on region on the east the clamp strip at the boundary, the always-on logic and the list banks L0 and L1 standing one above the other at the east edge. IR maps of `route-2` are in `runs/ir_VDD.png`, `runs/ir_VDD_SW.png` and `runs/ir_VSS.png`, and `route-6`'s base detailed route, with the earlier 26.72 um gap, in `runs/route-6.png`.

**Status: not signed off at the current RTL.** Five faults were mended in the RTL after `route-5` (design review rows U1 to U5): a `STOP` close within four cycles of a strobe close lost the closing wedge's histogram counts, `START` during a histogram clear or BIST let the wedge numbers slip, `TAP[8]` and `TAP[9]` of a 10-tap build took no writes, a sample-side read could end OKAY with data that a sample reset had cleared, and a reset near a histogram write edge could change the macros' controls inside their setup window. Each has a test that fails on the RTL before the mend (doc/verification.rst). The snapshot's hold exception stays, since the RTL now keeps its condition for every legal input (Clocks, in the Physical implementation chapter). The mend of the last fault left the histogram bank sequencer reset only at an edge of the bank clock that its own state gates, so in a four-state simulation it never leaves its unknown start. Commit ddbe512 holds that gate open while the bank reset is asserted (Clocks and resets, in the specification). That RTL has not been laid out yet.

The layout run `route-7` (runs/route-7.rst) built the RTL before ddbe512 on the floorplan of commit 6a36291 with no overflow and no routing violation, and `make signoff` on it failed in setup, slew, antennas and sample clock port skew. The ECO trial `eco-12` (runs/eco-12.rst) ran the mended ECO scripts of commit ca2eea7 on `route-7`'s base layout. On it the sign-off's slack (+0.159 ns setup, +0.0628 ns hold), electrical, antenna and clocks checks pass, but equiv and rtl fail on 13 registers, because the ECO's gate feed moved a synthesis clock gate above the datapath's root gate. Commit 309b72e stops that edit for a gate below another gate. Of the project's own checks on `eco-12`, `four-state` and `mbist-sim` fail from the bank clock gate fault above, and pass on netlists with the mend (runs/eco-12.rst). Every miss stands in `signoff/pending` with its figure. Run `route-8`, the RTL of ddbe512 with the ECO of 309b72e, has reached its ECO stage. The `eco-12` column below holds that trial's figures, of the RTL before ddbe512.

The last signed-off layout is `route-5`, of the RTL of commit 65afd7b: one `make signoff` from a clean clone of commit d62bf36 gave SIGNOFF PASS (30 checks, lock among them) with every own check and damaged case passing, and `route-5d` gave the same from a clean clone of commit e26f432 (runs/route-5.rst). Its figures stand in the `route-5` column as that RTL's, not the current one's.

## Targets and results

The sign-off command's figures are at the slow corner for setup and at every corner for hold, with extracted parasitics. Earlier runs' figures are in runs/index.rst and in each run's record.

| Target | Specification | `route-5` (RTL of 65afd7b, `make signoff` from a clean clone of d62bf36) | `eco-12` (RTL before ddbe512, `route-7`'s base layout, ECO of ca2eea7, `make signoff` from a clone of b4d0ab7) |
| --- | --- | --- | --- |
| Outline | die area at most 4,840,000 um2, aspect 1.49 to 1.51, 53% utilization | die 2,693.28 x 1,795.50 um (4,835,783 um2, 1.500); switched region 1,995.8 um wide, always-on 673.4 um; 59.45% final (`make layout-checks`; cells and macros over core) | die as `route-5`; 58.10% final (`make layout-checks`) |
| Setup, slow corner | 8.333 ns and 10.0 ns periods, 250 and 300 ps uncertainty, 5% derates | passes: +0.0725 ns in func, sw_off and mbist | passes: +0.15901 ns in func, sw_off and mbist (`capture[4][49]` to H4's `A_DIN[49]`) |
| Hold and removal, every corner and mode | met | passes: hold +0.0640 ns at the fast corner, removal +0.198 ns, recovery +0.806 ns | passes: hold +0.062758 ns at the fast corner |
| Slew, capacitance and fanout | Liberty and SDC limits | passes: worst slew 0.5713 ns against 0.5952 ns (H6 `A_DIN[31]`), worst capacitance 61.72 fF against 64 fF (H4 `A_DOUT[35]`), fanout 8 at most | passes: worst slew 0.5356 ns against 0.5952 ns (H1 `A_BIST_ADDR[2]`), worst capacitance 59.78 fF against 64 fF (L1 `A_DOUT[34]`), fanout 8 at most |
| Congestion | no overflow at the last global route | 11 router cells over capacity by one track at the base global route, beside the list macros (pending row) | passes: as `route-7`, no overflow at the grt stage's last global route |
| Detailed routing and DRC deck | no violation | 0 in the router after every round; the deck's main rules pass | passes: 0 violations after the ECO route's 15th round and every closing round; the deck's main rules pass |
| Antennas | no violation | passes | passes: 0 nets |
| Routing and LVS (sign-off) | no open or short, every pin on its net | pass | pass |
| IR drop | 2% at 1.25 times full-rate power on each rail | passes (`make ir-maps`): 0.21% VDD, 0.50% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.46%, 2.164% (VSS) | passes (`make ir-maps`): 0.20% VDD, 0.39% VDD_SW, 0.90% VSS at 1.25 times full-rate power; 2.59% (VSS) during BIST |
| Idle power | at most 15% of full-rate standard-cell power | passes: 14.09% (3.61 of 25.60 mW) | passes: 14.83% (3.68 of 24.81 mW) |
| Scan shift through every chain | passes | passes, 10 chains | passes, 10 chains |
| Memory BIST on the final netlist | under 10,000 cycles | passes, 7,175 cycles on all ten macros (`make mbist-sim`) | fails: `make mbist-sim` has no end after 400,000 ns (RTL fault of the bank clock gate, mended in ddbe512; 7,175 cycles on ddbe512's synthesized netlist) |
| Isolation, four-state simulation of the final netlist | no X at outputs or always-on flops | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | fails: `scan_sw_out[0]` unknown in the scan phase, from the same RTL fault; passes with the mend made on this database |
| TopMetal2 spacing, supply domains by count | as the specification states | pass (`make layout-checks`) | pass (`make layout-checks`) |
| Clock tree | fanout at most 8 on clock nets, clock-pin slew at most 150 ps at typical, port registers within 500 ps of the mean | passes: clock-pin slew 118.31 ps, port skew 0.412 ns (fabric) and 0.195 ns (sample) | passes: clock-pin slew 86.58 ps, port skew 0.214 ns (fabric) and 0.142 ns (sample), no clock cell on the wrong supply |
| Cells | at most 93,000 after synthesis | passes: 55,595 | passes: 55,461 |
| Throughput, merge, BIST in the bench | 1 word per cycle, 600 and 10,000 cycles | passes (14 of 14 items) | passes: 1 word per cycle, 583 merge cycles, 7,175 BIST cycles |
| Function checks | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | pass; mutants 26 of 30 and 19 of 20 | pass: bench, gatesim 22 of 22, coverage, mutants, and every function bench with its damaged case |
| Other sign-off checks | all pass | SIGNOFF PASS: 30 checks (`build/signoff/route5_final`, `route5d_final`) | SIGNOFF FAIL: 23 pass; equiv and rtl fail on 13 registers below the synthesis clock gate `u_sw/_80096_`, whose feed the ECO moved (mended in 309b72e) (`build/signoff/mds`) |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage` and the project's own function checks, each with its damaged case (`make snapshot-hold`, `gate-bench`, `taps-bench`, `bist-fault-bench`, `read-reset-bench`, `bank-reset-bench` and their `test-` targets, and `test-access-latency`, the damaged case of the bench's wait-state check), at a lower priority beside the flow through detailed placement with its constraint, macro and supply checks and the floorplan check, the damaged cases of the floorplan, TopMetal2, utilization, domain and antenna checks, and `signoff run --early` on the resized database. The run on a clean clone of commit 56f3bf6 passed in 997 s beside `route-8`'s ECO edits. Earlier CI times are in runs/ci.rst.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages, each kept while the content of its inputs is unchanged |
| `make eco_repair`, `eco_route`, `eco_antenna1`, `eco_close1`, `eco_antenna2`, `eco_close2`, `eco_close3`, `eco` | the ECO stage's parts (extraction, edits and repairs; detailed route; two rounds of antenna diodes and three of closing repairs; filler, fill and GDS), each with its own database, kept while the content of its inputs, settings and thread count is unchanged |
| `make signoff` | the flow to GDS, the ECO stage (`make eco`), `signoff run signoff/mds.toml` on the ECO's layout and, beside it, every own check and its damaged case; about five and a half hours on this machine from an empty `build/` (`route-7`: 4 h 40 min to the ECO's GDS, then 36 min), and a run that stops goes on from the first stage whose inputs changed |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, pin order), each with a `test-handoff-` check |
| `make timing` | timing of a stage's database in every mode at the slow and fast corners |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make snapshot-hold`, `gate-bench`, `taps-bench`, `bist-fault-bench`, `read-reset-bench`, `bank-reset-bench`, `scan-shift`, `four-state`, `layout-checks`, `idle-power`, `ir-maps`, `mbist-sim` | the project's own checks, each with a `test-` target on a damaged input; `make test-access-latency` is the damaged case of the wait-state check in the bench's runs |
| `make channel-cells` | the delay cells in the histogram pin channels, traced to the hold paths that they serve |

The scripts in runs/grt-pocket/ (congestion trials on `route-5`'s netlist) run at commit 08e1885, and those in runs/grt-underflow/ (the global router's usage underflow) at commit 85fa952. Neither is part of the build or CI.

## Documents

- `doc/specification.rst`: function, arithmetic, structure, clocks and resets
- `doc/interface.rst`: ports, address map, registers, resets and power sequences
- `doc/physical.rst`: floorplan, pins, power grid, clock tree, routing and constraints
- `doc/verification.rst`: the testbench, its runs and the project's own checks of the layout
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: what the SoC must provide
- `runs/`: the record of runs
