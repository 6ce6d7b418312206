# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Routed layout](runs/routed.png)

IR maps of the three supply nets at 1.25 times full-rate power are in `runs/ir_VDD.png`, `runs/ir_VDD_SW.png` and `runs/ir_VSS.png`.

The picture shows the routed block of run `route-0` in runs/: the histogram banks H0 to H7 in the switched region on the west with their pin channels between facing macros, the list banks L0 and L1 on the east across the merge channel, and the datapath band between the banks.

**Status: not signed off.** The first full pass (`route-0`) went from the netlist to GDS and through `make signoff` in all four modes. The second pass (`route-1`, runs/route-1.rst) takes the netlist with the clock gates of synthesis into the locked outline, with the fixes that `route-0` called for. Every failing item stands in `signoff/pending` with its figure and cause, the project's own misses under keys without a colon.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit caa4a96, the last change to it. Neither pass called for an RTL change; the clock gates come from synthesis. An RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The sign-off command's figures are at the slow corner for setup and at every corner for hold, with extracted parasitics. `route-0` is the netlist without the clock gates of synthesis, through `make signoff` at commit f1ba0fe. `route-1` figures up to global routing are the flow's own with estimated parasitics (`make timing`), as named in each cell.

| Target | Specification | `route-0` | `route-1` |
|---|---|---|---|
| Outline | die area at most 4,840,000 um2, aspect 1.49 to 1.51, 53% utilization | die 2,755.7 x 1,837.1 um (5,062,000 um2, 1.500), 57.0% final | die 2,693.28 x 1,795.50 um (4,835,783 um2, 1.500), 53% at placement |
| Setup, functional modes, slow corner | 8.333 ns and 10.0 ns periods, 250 and 300 ps uncertainty, 5% derates | fails: -5.117 ns, 224 endpoints, on long unbuffered nets | met at global route except two reset pins of a faulty bound in the constraints, since corrected (-1.372 ns) |
| Hold, every corner and mode | met | fails: -0.186 ns, 32 to 35 endpoints | +0.033 ns at global route |
| Slew and capacitance | Liberty and SDC limits | fails: 203 pins over slew, 58 over capacitance | repaired at global route (48 slew and 3 capacitance misses found, 50 buffers) |
| Clocks | clock-pin slew at most 150 ps at typical, port registers within 500 ps of the mean | fails: 8 clock pins at up to 356 ps, 2 fabric port registers 551 ps early | port registers within 0.12 ns of their mean after the tree (estimated); 26 register clusters buffered |
| Congestion | no overflow at the last global route | 3,859 | 229 in 154 cells, at the corners of H3 and H7 beside the corridor |
| Detailed routing, DRC, LVS | no violation | 0 router violations; 7 M2.d at bus pins; LVS passes | see runs/route-1.rst |
| Antennas | no violation | fails: 109 nets after 102 jumpers | 119 nets after 85 jumpers at global route |
| Idle power | at most 15% of full-rate standard-cell power | fails: 62.5% (54.4 of 87.0 mW) | fails: 23.6% (8.23 of 34.87 mW) on the global-route database, 87% of it in the clock tree |
| IR drop | 2% at 1.25 times full-rate power on each rail | 0.44% VDD, 1.87% VDD_SW, 1.57% VSS; during BIST 0.66%, 1.55% and 2.04% | see runs/route-1.rst |
| Scan shift through every chain | passes | 10 chains, pass on the final netlist | see runs/route-1.rst |
| Isolation, four-state simulation of the final netlist | no X at outputs or always-on flops | passes over 8,086 fabric cycles with the rail cut | four-state run now also covers the interrupt, a BIST of the list macros and power-up |
| Memory BIST on the final netlist | under 10,000 cycles | 7,175 cycles (`make mbist-sim`, on the `route-0` database) | see runs/route-1.rst |
| TM2.bR, supply domains by count | as the specification states | pass | see runs/route-1.rst |
| Cells | at most 93,000 after synthesis (1.5 times the 62,000 planned) | 60,366 counted by the sign-off command (`route-0`) | 55,554 with the clock gates of synthesis (flow's count) |
| Throughput, merge, BIST in the bench | 1 word per cycle, 600 and 10,000 cycles | 1.0, 583, 7,175 | same RTL |
| Testbench, coverage, mutants, equivalence, crossings | all pass | pass | bench, coverage and mutants pass in CI; one surviving mutant changes only power |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its constraint, macro and supply checks and the floorplan check, the damaged cases of the floorplan, TopMetal2, utilization, domain and antenna checks, and `signoff run --early` on the placed database. It runs the function checks and the flow side by side and took 17 minutes on the 15-core machine.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages, each kept while the content of its inputs is unchanged |
| `make signoff` | the flow to GDS, the ECO stage (`make eco`), `signoff run signoff/mds.toml` on the ECO's layout, then every own check and its damaged case |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, pin order), each with a `test-handoff-` check |
| `make timing` | timing of a stage's database in every mode at the slow and fast corners |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `four-state`, `layout-checks`, `idle-power`, `ir-maps`, `mbist-sim` | the project's own checks, each with a `test-` target on a damaged input |

## Documents

- `doc/specification.rst`: function, arithmetic, structure, clocks and resets
- `doc/interface.rst`: ports, address map, registers, resets and power sequences
- `doc/physical.rst`: floorplan, pins, power grid, clock tree, routing and constraints
- `doc/verification.rst`: the testbench, its runs and the project's own checks of the layout
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: what the SoC must provide
- `runs/`: the record of runs
