# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Routed layout of route-5](runs/route-5.png)

The picture is the routed block of run `route-5`, the layout of the RTL before the changes of `route-6`: the histogram banks H0 to H7 in the switched region on the west with their pin channels between facing macros, the datapath band between the banks, the 400 um corridor east of the banks that holds the region buffer, and in the always-on region on the east the clamp strip at the boundary, the always-on logic and the list banks L0 and L1 standing one above the other at the east edge. IR maps of `route-2` are in `runs/ir_VDD.png`, `runs/ir_VDD_SW.png` and `runs/ir_VSS.png`, `route-6`'s clock tree database in `runs/route-6-cts.png`, and its base detailed route in `runs/route-6.png`, where the narrow gap between the bank columns is full and the nets that cross the macro rows fill the corridor.

**Status: not signed off at the current RTL.** Five faults were mended in the RTL after `route-5` (design review rows U1 to U5): a `STOP` close within four cycles of a strobe close lost the closing wedge's histogram counts, `START` during a histogram clear or BIST let the wedge numbers slip, `TAP[8]` and `TAP[9]` of a 10-tap build took no writes, a sample-side read could end OKAY with data that a sample reset had cleared, and a reset near a histogram write edge could change the macros' controls inside their setup window. Each has a test that fails on the RTL before the mend (doc/verification.rst). The snapshot's hold exception stays, since the RTL now keeps its condition for every legal input (Clocks, in the Physical implementation chapter). The layout run `route-6` (runs/route-6.rst) builds the current RTL from an empty `build/`. Its stages up to the base variant's GDS and the ECO's repair ran, and the ECO's detailed route was stopped in its seventh round with 5,012 violations, nearly all in the pin channel between H4/H5 and H6/H7. The layout has too little room for nets that cross a row of histogram macros: 350 nets must pass through the 26.72 um gap between the bank columns or go round by the corridor, the ECO's buffers on those nets raise it to 363, and a global route of the ECO's database still overflows over H5 and H7 after 50 congestion rounds. Two faults of the ECO add to it. The macro clock edit judged slack before the slew repair, which the edit now allows for (commit e3b29f2), and the setup repair strung buffers in series, which only the closing rounds take out. Since commit 6a36291 the gap between the bank columns is 84.32 um and keeps no rows, and the corridor gives up the 57.6 um, so the die is unchanged. On `route-6`'s netlist the placed database then has no overflow after 6 congestion rounds where `route-6`'s placement needed 9 (runs/route-6.rst). The layout run `route-7` of that floorplan started from the floorplan stage and had not reached global route when this was written. Two flow settings changed on the way, each traced in the record: global placement keeps none of its timing-driven repairs, whose buffers had kept it from converging on this machine with the earlier RTL too, and the global router may take 50 congestion rounds. `make signoff` has not run on the current RTL, so the `route-6` column below holds only what its stages have measured.

The last signed-off layout is `route-5`, of the RTL of commit 65afd7b: one `make signoff` from a clean clone of commit d62bf36 gave SIGNOFF PASS (30 checks, lock among them) with every own check and damaged case passing, and `route-5d` gave the same from a clean clone of commit e26f432 (runs/route-5.rst). Its figures stand in the `route-5` column as that RTL's, not the current one's. One item of that closure stays open in `signoff/pending`: the last global route before detailed routing ends with 11 router cells over capacity beside the list macros, which the detailed router clears (runs/grt-pocket.rst).

## Targets and results

The sign-off command's figures are at the slow corner for setup and at every corner for hold, with extracted parasitics. Earlier runs' figures are in runs/index.rst and in each run's record.

| Target | Specification | `route-5` (RTL of 65afd7b, `make signoff` from a clean clone of d62bf36) | `route-6` (current RTL) |
| --- | --- | --- | --- |
| Outline | die area at most 4,840,000 um2, aspect 1.49 to 1.51, 53% utilization | die 2,693.28 x 1,795.50 um (4,835,783 um2, 1.500); switched region 1,995.8 um wide, always-on 673.4 um; 59.45% final (`make layout-checks`; cells and macros over core) | same floorplan; 54.6% at detailed placement (CI's floorplan check) |
| Setup, slow corner | 8.333 ns and 10.0 ns periods, 250 and 300 ps uncertainty, 5% derates | passes: +0.0725 ns in func, sw_off and mbist | not measured by the sign-off; the flow's own repair at the clock tree -0.416 ns and at global route -0.186 ns (estimated wires); the base layout's extraction -5.007 ns (990 slew misses on nets routed round the macro rows), -0.571 ns after the ECO's repairs |
| Hold and removal, every corner and mode | met | passes: hold +0.0640 ns at the fast corner, removal +0.198 ns, recovery +0.806 ns | not measured by the sign-off; the grt stage's hold repair stopped at -0.610 ns on a scan enable input (RSZ-0064), the ECO's repair ended at +0.080 ns on its own figures |
| Slew, capacitance and fanout | Liberty and SDC limits | passes: worst slew 0.5713 ns against 0.5952 ns (H6 `A_DIN[31]`), worst capacitance 61.72 fF against 64 fF (H4 `A_DOUT[35]`), fanout 8 at most | not measured |
| Congestion | no overflow at the last global route | 11 router cells over capacity by one track at the base global route, beside the list macros (pending row) | passes at the grt stage: no overflow at its first and last routes (up to 50 congestion rounds); fails after the ECO's repairs: a global route of the ECO's database leaves 2,817 router cells over H5 and H7 after 45 rounds |
| Detailed routing and DRC deck | no violation | 0 in the router after every round; the deck's main rules pass | fails: the base route left 3 after 12 rounds, the ECO's route was stopped with 5,012 after round 5, all but 10 in the H4 to H7 pin channel; the deck not run |
| Antennas | no violation | passes | not measured by the sign-off; 137 gate pins over the ratio on the base route, 129 nets given diodes by the ECO's edits |
| Routing and LVS (sign-off) | no open or short, every pin on its net | pass | not run |
| IR drop | 2% at 1.25 times full-rate power on each rail | passes (`make ir-maps`): 0.21% VDD, 0.50% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.46%, 2.164% (VSS) | not run |
| Idle power | at most 15% of full-rate standard-cell power | passes: 14.09% (3.61 of 25.60 mW) | not run |
| Scan shift through every chain | passes | passes, 10 chains | not run |
| Memory BIST on the final netlist | under 10,000 cycles | passes, 7,175 cycles on all ten macros (`make mbist-sim`) | not run on a netlist; the bench's `mbist` run on the RTL passes |
| Isolation, four-state simulation of the final netlist | no X at outputs or always-on flops | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | not run |
| TopMetal2 spacing, supply domains by count | as the specification states | pass (`make layout-checks`) | not run |
| Clock tree | fanout at most 8 on clock nets, clock-pin slew at most 150 ps at typical, port registers within 500 ps of the mean | passes: clock-pin slew 118.31 ps, port skew 0.412 ns (fabric) and 0.195 ns (sample) | not measured |
| Cells | at most 93,000 after synthesis | passes: 55,595 | passes: 55,461 |
| Throughput, merge, BIST in the bench | 1 word per cycle, 600 and 10,000 cycles | passes (14 of 14 items) | passes: 1 word per cycle, 583 merge cycles, 7,175 BIST cycles (the sign-off command's bench, 15 of 15 items) |
| Function checks | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | pass; mutants 26 of 30 and 19 of 20 | pass (CI of commit 5483de7): coverage 98.8% of lines and 97.6% of branches, mutants 26 of 30 and 19 of 20, the same five survivors (doc/verification.rst) |
| Other sign-off checks | all pass | SIGNOFF PASS: 30 checks (`build/signoff/route5_final`, `route5d_final`) | not run |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage` and the project's own function checks, each with its damaged case (`make snapshot-hold`, `gate-bench`, `taps-bench`, `bist-fault-bench`, `read-reset-bench`, `bank-reset-bench` and their `test-` targets, and `test-access-latency`, the damaged case of the bench's wait-state check), at a lower priority beside the flow through detailed placement with its constraint, macro and supply checks and the floorplan check, the damaged cases of the floorplan, TopMetal2, utilization, domain and antenna checks, and `signoff run --early` on the resized database. The run on a clean clone of commit 6a36291 passed in 1,171 s beside `route-7`'s placement. Earlier CI times are in runs/ci.rst.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages, each kept while the content of its inputs is unchanged |
| `make eco_repair`, `eco_route`, `eco_antenna1`, `eco_close1`, `eco_antenna2`, `eco_close2`, `eco_close3`, `eco` | the ECO stage's parts (extraction, edits and repairs; detailed route; two rounds of antenna diodes and three of closing repairs; filler, fill and GDS), each with its own database, kept while the content of its inputs, settings and thread count is unchanged |
| `make signoff` | the flow to GDS, the ECO stage (`make eco`), `signoff run signoff/mds.toml` on the ECO's layout and, beside it, every own check and its damaged case; about nine hours on this machine from an empty `build/`, and a run that stops goes on from the first stage whose inputs changed |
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
