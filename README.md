# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Placed layout](runs/placed.png)

The picture shows the placed block (run `place-2` in runs/): the histogram banks H0 to H7 in the switched region on the west, the list banks L0 and L1 on the east, and the datapath band between the banks.

**Status: not signed off.** The design is at the trial-netlist stage. The RTL and the testbench are complete and pass. The flow ends at detailed placement with scan chains stitched, so clock trees, routing, GDS and the sign-off run in all four modes have not been done yet, and the project's own scripts for idle power, the clamp four-state simulation, TopMetal2 spacing and IR maps do not exist yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slow corner, both clocks | 8.333 ns (250 ps uncertainty) and 10.0 ns (300 ps), 5% derates | met in func, sw_off and mbist, worst slack +0.446 ns, with scan flops and clock gates, ideal clocks | `place-2` |
| Setup in shift mode | 50 ns | met, +25.55 ns | `place-2` |
| Hold, slow and fast corners | met | -0.49 ns before the clock tree and hold repair, not judged yet | `place-2` |
| Scan shift through every chain | passes | 8 switched and 2 always-on chains, 96 bits each, pass on the placed netlist | `place-2` |
| Throughput | 1 word per cycle, no stall | 1.0000 words binned per word offered | bench `workload` |
| Merge pass, 512 + 64 entries | at most 600 fabric cycles | 583 | bench `workload` |
| Memory BIST, all ten macros | under 10,000 cycles | 7,175 | bench `mbist` |
| Cells (logic, without buffers and ties) | about 31,000 | 47,496 at TAPS 6 (trial), about 70,400 (flow synthesis) | `trial-synthesis` |
| Outline and utilization | 1.5:1 at 53% | core 2,695.2 x 1,799.3 um, 55% placed with scan and repair buffers | `place-2` |
| Global-route overflow at placement | none | 0 without scan (`place-1`); with scan the estimate stopped on GRT-0229, open | `place-2` |
| Testbench and mutants | all runs pass, bars of the specification | ten runs pass, mutants pass | `signoff --only lock,design,bench,mutants` |
| IR drop, idle power, clamp four-state simulation, BIST and scan on the final netlist, DRC, LVS, sign-off timing | as the specification states | not run: the flow ends at placement | |

The figures come from commit a3081fa and its predecessors, as named in runs/.

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants`, the flow through global placement with its constraint, macro and supply checks and the floorplan check (`scripts/check_floorplan.tcl`, which is also shown to fail on the damaged case in `tests/cases/`), and `signoff run --early` on the globally placed database. It takes about 20 minutes on the 15-core machine.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each from the stage before |
| `make timing` | timing of the placed database in every mode at the slow and fast corners |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist |

## Documents

- `doc/specification.rst`: function, arithmetic, structure, clocks and resets
- `doc/interface.rst`: ports, address map, registers, resets and power sequences
- `doc/physical.rst`: floorplan, pins, power grid and constraints
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: what the SoC must provide
- `runs/`: the record of runs
