# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Routed layout of route-2](runs/route-2.png)

IR maps of the three supply nets at 1.25 times full-rate power on the base layout of `route-2` are in `runs/ir_VDD.png`, `runs/ir_VDD_SW.png` and `runs/ir_VSS.png`.

The picture shows the routed block of run `route-2` (runs/route-2.png, the best routed layout so far; `route-3`, `route-1` and `route-0` in runs/route-3.png, runs/route-1.png and runs/route-0.png): the histogram banks H0 to H7 in the switched region on the west with their pin channels between facing macros, the datapath band between the banks, the 400 um corridor east of the banks that holds the region buffer, and in the always-on region on the east the clamp strip at the boundary, the always-on logic and the list banks L0 and L1 standing one above the other at the east edge.

**Status: not signed off.** The fourth pass (`route-3`, runs/route-3.rst) changes the clock tree step and the antenna repair on `route-2`'s floorplan: the histogram macros' clock is delayed to 0.5 ns before the mean of the registers that take their read data (they were 1.5 ns early, the cause of `route-2`'s setup miss of 1.4 to 1.9 ns at their `A_DIN`), register-only clock nets over 200 um are split (the cause of `route-2`'s 193 slow clock pins), the tree builder's delay chains are built of `sg13g2_buf_1` inside (2.43 of the 5.42 mW idle in `route-2`), and the antenna diodes go in at global route. The later macro clock met setup at global route (-0.39 ns on 10 endpoints against -0.71 ns on 618), but its hold delay cells filled both histogram pin channels (6 to 12% more cell area there), and the detailed route converged slowly: 360 violations after 12 rounds, all in and beside those channels, against 0 in `route-2`. The next pass keeps the changes that do not touch the macros' clock and must find the write data's cycle elsewhere (runs/route-3.rst). The ECO stage now routes in the flow's own route stage: on `route-2`'s database (`eco-2b`) the 18,415 minimum-area markers of the earlier in-session route are gone, but the router left 31 violations in the pin channel of H0 to H3, so routing, LVS and the deck fail there; hold passes in every mode and corner and setup still fails at the macros' `A_DIN` (-1.852 ns). The deck's main rules pass on `route-2`'s base GDS; the extra rules are left out, as at a release (`[decks] extra_rules = false`). Every failing item stands in `signoff/pending` with its figure and cause, the project's own misses under keys without a colon. `make signoff` from a clean checkout was not run on this pass, and release 1.0 has not been made.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit caa4a96, the last change to it. No pass called for an RTL change; the clock gates come from synthesis. An RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The sign-off command's figures are at the slow corner for setup and at every corner for hold, with extracted parasitics. `route-0` is the netlist without the clock gates of synthesis, through `make signoff` at commit f1ba0fe. `route-1` is the gated netlist; its databases were built stage by stage from commit 7c16b3b's flow files, and the sign-off command ran on them with the constraints of commit 3891824. `route-2` is the same netlist on the floorplan with the 400 um corridor, built stage by stage in this checkout with the flow files of commit 0d51c85; the sign-off command ran on its base variant (`-D variant=base`, every check but `drc` in one process and `drc` in another) while the ECO stage ran, and then on the ECO's layout for the layout and timing checks (`-D variant=eco --only structure,placement,macros,grid,routing,antenna,lvs,parasitics,corners,slack,clocks,electrical`). The `route-2` column gives the base variant's figures, with the ECO's where marked. `route-3` is the same netlist and floorplan with the clock tree step and antenna repair of commit 156db6b, built stage by stage in this checkout; the sign-off command ran on its base variant for the layout and timing checks, and the figures give what had ended when this was written. `route-0`'s figures are in runs/route-0.rst. A figure marked "pending" had not been measured when this table was written.

| Target | Specification | `route-1` | `route-2` (base variant) | `route-3` (base variant) |
|---|---|---|---|---|
| Outline | die area at most 4,840,000 um2, aspect 1.49 to 1.51, 53% utilization | die 2,693.28 x 1,795.50 um (4,835,783 um2, 1.500); 53% at placement, 59.2% final (cells and macros over core) | die 2,693.28 x 1,795.50 um, as `route-1`; switched region 1,995.8 um wide, always-on 673.4 um; 55.0% at detailed placement, 57.6% final | as `route-2` |
| Setup, slow corner | 8.333 ns and 10.0 ns periods, 250 and 300 ps uncertainty, 5% derates | fails: -2.869 ns, 208 endpoints, on detoured nets of 280 to 320 fF (met at global route with estimated wires) | fails: -1.426 ns, 167 endpoints, all at the histogram macros' A_DIN, whose own clock tree clocks them 1.5 ns before the bank registers; ECO: -1.908 ns, 178 endpoints; +0.019 ns at the clock tree with estimated wires | fails: -10.892 ns, 469 endpoints, on the nets that the unconverged route left shorted or detoured; -0.390 ns on 10 endpoints at global route with the macros clocked 0.5 ns before their read registers |
| Hold and removal, every corner and mode | met | fails: -0.119 ns at the histogram macros' A_DIN (9 to 27 endpoints), removal -0.051 ns at two bus-slave flops from `fabric_rst_n` | fails: -0.164 ns at the fast corner on 31 scan inputs of `u_sw/u_hist.count`; ECO: passes in every mode and corner | fails: -0.287 ns at the fast corner on 21 scan inputs of the region buffer |
| Slew, capacitance and fanout | Liberty and SDC limits | fails: 373 slew (worst the test-mode input of the gates of synthesis, 12.7 ns, a net held constant in the flow and never buffered), 38 capacitance, 3 clock nets at fanout 16 | fails: 89 slew (worst 3.58 ns), 47 capacitance (468 fF); ECO: 45 slew (3.72 ns), 28 capacitance (402 fF), 12 slew at the typical corner at macro pins; no fanout violation | fails: 329 slew (6.05 ns) and 98 capacitance pins (700 fF) at the slow corner, on the unconverged route |
| Congestion | no overflow at the last global route | 229 in 154 cells, at the corners of H3 and H7 beside the corridor | 21 cells with an overflow of one track, in the pin channel of H0 to H3 | 57 in 47 cells at the first global route; 3,320 in 1,994 cells after the diodes, in both histogram pin channels, which the hold delay cells of the later macro clock filled |
| Detailed routing and DRC deck | no violation | 150 after 12 rounds (112 spacing, 38 shorts), at H7's corner; the deck finds 25 spacing markers there and no M2.d | 0 in the router after 12 rounds (73 minutes); deck pending; ECO's full reroute: 1 Metal2 short after 12 rounds | 360 in the router after 12 rounds (3 h 5 min), in and beside the pin channels; the deck's main rules: 29 markers (M2.b, M3.b, M4.b, M4.e, M5.b) in both pin channels |
| Antennas | no violation | 124 nets after 85 jumpers | 272 nets after 129 jumpers; ECO: 86 nets after 290 diodes | 87 nets after jumpers and 280 diodes at global route |
| Routing and LVS (sign-off) | no open or short, every pin on its net | fail: 19 shorts, 36 short and 34 spacing rule markers in the routing check, 12 shorts in LVS, at H7's corner | pass; ECO: fail, 15,693 Metal2 and 2,722 Metal3 minimum-area markers from its full reroute and one short of VDD_SW in LVS | fails: 356 shorts and 52 spacing markers in the routing check (338 on Metal4, many VDD_SW straps against signal and clock nets over the macros beside the pin channels), 4 shorts in LVS |
| IR drop | 2% at 1.25 times full-rate power on each rail | 0.21% VDD, 0.43% VDD_SW, 1.02% VSS; during BIST 0.37%, 0.59%, 1.80%; the command's ir check passes | 0.23% VDD, 0.45% VDD_SW, 0.48% VSS (`make ir-maps`); during BIST, at its own 96 mW, 0.47%, 0.46%, 2.08% (VSS worst in the south-west corner, farthest from the VSS taps); the command's ir check passes | passes (`make ir-maps`): 0.22% VDD, 0.44% VDD_SW, 0.45% VSS; during BIST 0.46%, 0.43%, 2.08%; the command's ir check passes |
| Idle power | at most 15% of full-rate standard-cell power | 23.6% (8.23 of 34.87 mW), 87% of the idle power in the clock tree | fails: 20.3% (5.42 of 26.73 mW) | fails: 15.32% (3.81 of 24.87 mW), with the delay chains of `sg13g2_buf_1` |
| Scan shift through every chain | passes | passes, 10 chains, 9,773 flops | passes, 10 chains (`make scan-shift STAGE=6_final`) | passes, 10 chains (`make scan-shift STAGE=6_final`) |
| Memory BIST on the final netlist | under 10,000 cycles | passes, 7,175 cycles on all ten macros (`make mbist-sim`) | passes, 7,175 cycles on all ten macros (`make mbist-sim`) | not run on this pass |
| Isolation, four-state simulation of the final netlist | no X at outputs or always-on flops | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up | passes: 45 outputs and 1,638 always-on state elements over 15,309 cycles with the rail off and 2,696 cycles of power-up |
| TopMetal2 spacing, supply domains by count | as the specification states | pass (closest TopMetal2 spacing 170 um; 55,639 switched cells all on VDD_SW) | pass (closest TopMetal2 spacing 170 um; 56,043 switched cells all on VDD_SW; utilization 57.6% final) | pass, with the clock-tree check (fanout 8 at most on 3,639 clock nets) |
| Clock tree | fanout at most 8 on clock nets, clock-pin slew at most 150 ps at typical, port registers within 500 ps of the mean | fails: 3 nets at fanout 16, 114 clock pins up to 342 ps, port skew 1.54 ns against 1.5 ns in shift; functional port skew passes; latency 4.57 ns sample and 3.12 ns fabric at the slow corner | fails: 193 clock pins over 150 ps at typical (516 ps), port skew 0.547 ns on the sample clock (ECO: 184 pins, 498 ps, 0.556 ns); fanout 8 at most (`make layout-checks` passes); latency 4.95 ns sample and 3.11 ns fabric at the clock tree | clock-pin slew passes at the typical corner on every pin (279 cluster buffers on 119 nets split the long register-only nets); port skew fails: 0.860 ns on the sample clock (`bank_read_data[326]`, a scan-out port register, late on the unconverged route); fanout 8 at most |
| Cells | at most 93,000 after synthesis (1.5 times the 62,000 planned) | passes: 55,544 counted by the sign-off command in run `route-1` | passes: 55,544 cells in the synthesized netlist as the sign-off command counts them (45,985 without buffers and ties), at most 93,000 | passes: same synthesized netlist |
| Throughput, merge, BIST in the bench | 1 word per cycle, 600 and 10,000 cycles | same RTL | same RTL | same RTL |
| Other sign-off checks | all pass | lock, design, size, structure, placement, bench, grid, crossings, equiv, macros, coverage, parasitics, corners, power, gatesim, rtl, exceptions, constrained, sdc, ir, mutants and goals pass | lock, design, size, structure, equiv, bench, crossings, placement, grid, coverage, macros, routing, parasitics, corners, power, lvs, gatesim, rtl, ir, exceptions, constrained and sdc pass | size, structure, placement, grid, macros, parasitics, corners and power pass; the function checks were not run on this pass (same RTL and netlist) |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its constraint, macro and supply checks and the floorplan check, the damaged cases of the floorplan, TopMetal2, utilization, domain and antenna checks, and `signoff run --early` on the placed database. It runs the function checks and the flow side by side and took 15 to 29 minutes on the 15-core machine; the two CI runs of `route-2`'s commits (c04702f and 2fc6103) took 21 and 29 minutes at a lower priority beside detailed routing and sign-off runs, and the run on a clean clone of commit 6ab96a0 (`route-3`) passed in 1,298 s, also at a lower priority beside detailed routing.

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
