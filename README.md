# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Routed layout of route-9](runs/route-9.png)

The picture is the final layout of run `route-9` (the RTL of commit ddbe512 through the ECO of commit fcc68ef and the fourth closing round, `make image STAGE=6_final VARIANT=eco`): the histogram banks H0 to H7 in the switched region on the west with their pin channels between facing macros and the 84.32 um gap between the two bank columns, the datapath band between the banks, the corridor east of the banks that holds the region buffer, and in the always-on region on the east the clamp strip at the boundary, the always-on logic and the list banks L0 and L1 standing one above the other at the east edge. IR maps of `route-2` are in `runs/ir_VDD.png`, `runs/ir_VDD_SW.png` and `runs/ir_VSS.png`, and `route-6`'s base detailed route, with the earlier 26.72 um gap, in `runs/route-6.png`.

**Status: not signed off at the current RTL.** Five faults were mended in the RTL after `route-5` (design review rows U1 to U5): a `STOP` close within four cycles of a strobe close lost the closing wedge's histogram counts, `START` during a histogram clear or BIST let the wedge numbers slip, `TAP[8]` and `TAP[9]` of a 10-tap build took no writes, a sample-side read could end OKAY with data that a sample reset had cleared, and a reset near a histogram write edge could change the macros' controls inside their setup window (whose mend, commit ddbe512, also holds the bank clock gate open while the bank reset is asserted). Each has a test that fails on the RTL before the mend (doc/verification.rst). The snapshot's hold exception stays, since the RTL now keeps its condition for every legal input (Clocks, in the Physical implementation chapter).

The run `route-9` (runs/route-9.rst) laid out the current RTL from an empty `build/` and ran the ECO scripts of commit fcc68ef on it, and then the fourth closing round of commit 4ca859b (restored in d88778a). `make signoff` on that final layout gives SIGNOFF OPEN: 28 checks pass and slack stays open under its pending row. Setup passes at +0.021659 ns. Hold misses by 0.030685 ns on 1 endpoint at the slow corner and by 0.036433 ns on 4 input paths from `rc_data` at the fast corner (`signoff/pending`). equiv and rtl prove the layout equal to the synthesised netlist and to the RTL, and electrical, antenna, clocks, drc and lvs pass. Every own check passes with its damaged case, `four-state` and `mbist-sim` among them. The current RTL therefore has no signed-off layout. The same layout before the fourth round gave SIGNOFF FAIL, with setup -0.090866 ns on the bounded read crossing and the same hold misses.

The last signed-off layout is `route-5`, of the RTL of commit 65afd7b: one `make signoff` from a clean clone of commit d62bf36 gave SIGNOFF PASS (30 checks, lock among them) with every own check and damaged case passing, and `route-5d` gave the same from a clean clone of commit e26f432 (runs/route-5.rst). Its figures stand in the `route-5` column as that RTL's, not the current one's. The ECO trial `eco-12` (runs/eco-12.rst), of the RTL before ddbe512, is in runs/index.rst.

## Targets and results

The sign-off command's figures are at the slow corner for setup and at every corner for hold, with extracted parasitics. Earlier runs' figures are in runs/index.rst and in each run's record.

| Target | Specification | `route-5` (RTL of 65afd7b, `make signoff` from a clean clone of d62bf36) | `route-9` (RTL of ddbe512, ECO of fcc68ef with the fourth closing round, `make signoff` from a clone of d88778a) |
| --- | --- | --- | --- |
| Outline | die area at most 4,840,000 um2, aspect 1.49 to 1.51, 53% utilization | die 2,693.28 x 1,795.50 um (4,835,783 um2, 1.500); switched region 1,995.8 um wide, always-on 673.4 um; 59.45% final (`make layout-checks`; cells and macros over core) | die as `route-5`; 58.34% final (`make layout-checks`) |
| Setup, slow corner | 8.333 ns and 10.0 ns periods, 250 and 300 ps uncertainty, 5% derates | passes: +0.0725 ns in func, sw_off and mbist | passes: +0.021659 ns in func, sw_off and mbist (`access_address[12]` to `access_read_data[11]`, the bounded read crossing); -0.090866 ns before the fourth closing round |
| Hold and removal, every corner and mode | met | passes: hold +0.0640 ns at the fast corner, removal +0.198 ns, recovery +0.806 ns | fails: hold -0.030685 ns at the slow corner (`tap_value[8]` to `accumulator[16]`) and -0.036433 ns on 4 endpoints at the fast corner (`rc_data[13]` to `word_data[13]`) |
| Slew, capacitance and fanout | Liberty and SDC limits | passes: worst slew 0.5713 ns against 0.5952 ns (H6 `A_DIN[31]`), worst capacitance 61.72 fF against 64 fF (H4 `A_DOUT[35]`), fanout 8 at most | passes: worst slew 0.5464 ns against 0.5952 ns (H3 `A_BIST_ADDR[8]`), worst capacitance 52.68 fF against 64 fF (L0 `A_DOUT[3]`), fanout 8 at most |
| Congestion | no overflow at the last global route | 11 router cells over capacity by one track at the base global route, beside the list macros (pending row) | passes: no overflow at the grt stage's last global route |
| Detailed routing and DRC deck | no violation | 0 in the router after every round; the deck's main rules pass | passes: 0 violations after the ECO route's 19th round and every later round; the deck's drc check passes |
| Antennas | no violation | passes | passes: 0 nets |
| Routing and LVS (sign-off) | no open or short, every pin on its net | pass | pass |
| IR drop | 2% at 1.25 times full-rate power on each rail | passes (`make ir-maps`): 0.21% VDD, 0.50% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.46%, 2.164% (VSS) | passes (`make ir-maps`): 0.19% VDD, 0.49% VDD_SW, 0.84% VSS at 1.25 times full-rate power; 2.53% (VSS) during BIST |
| Idle power | at most 15% of full-rate standard-cell power | passes: 14.09% (3.61 of 25.60 mW) | passes: 14.83% (3.74 of 25.23 mW) |
| Scan shift through every chain | passes | passes, 10 chains | passes, 10 chains |
| Memory BIST on the final netlist | under 10,000 cycles | passes, 7,175 cycles on all ten macros (`make mbist-sim`) | passes, 7,175 cycles on all ten macros (`make mbist-sim`) |
| Isolation, four-state simulation of the final netlist | no X at outputs or always-on flops | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | passes: 45 outputs and 1,639 always-on state elements over 15,309 cycles with the rail off and 2,738 cycles of power-up |
| TopMetal2 spacing, supply domains by count | as the specification states | pass (`make layout-checks`) | pass (`make layout-checks`) |
| Clock tree | fanout at most 8 on clock nets, clock-pin slew at most 150 ps at typical, port registers within 500 ps of the mean | passes: clock-pin slew 118.31 ps, port skew 0.412 ns (fabric) and 0.195 ns (sample) | passes: clock-pin slew 102.37 ps, port skew 0.223 ns (fabric) and 0.373 ns (sample), clock cells on their domain's supply |
| Cells | at most 93,000 after synthesis | passes: 55,595 | passes: 46,004 by the sign-off's count (buffers and ties aside) |
| Throughput, merge, BIST in the bench | 1 word per cycle, 600 and 10,000 cycles | passes (14 of 14 items) | passes: the sign-off's bench and gatesim checks |
| Function checks | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | pass; mutants 26 of 30 and 19 of 20 | pass: bench, gatesim, coverage, mutants, and every function bench with its damaged case |
| Other sign-off checks | all pass | SIGNOFF PASS: 30 checks (`build/signoff/route5_final`, `route5d_final`) | SIGNOFF OPEN: 28 pass, slack open under its pending row (`build/signoff/mds`) |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage` and the project's own function checks, each with its damaged case (`make snapshot-hold`, `gate-bench`, `taps-bench`, `bist-fault-bench`, `read-reset-bench`, `bank-reset-bench` and their `test-` targets, and `test-access-latency`, the damaged case of the bench's wait-state check), at a lower priority beside the flow through detailed placement with its constraint, macro and supply checks and the floorplan check, the damaged cases of the floorplan, TopMetal2, utilization, domain and antenna checks, and `signoff run --early` on the resized database. The run on a clean clone of commit 23dd095 passed in 915 s beside `route-9`'s final sign-off. Earlier CI times are in runs/ci.rst.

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
