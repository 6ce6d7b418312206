# Zhytomyr-MDS

Zhytomyr-MDS is the media defect scanner of a disk-drive SoC, implemented as one flat block (`mds`) in IHP SG13G2. It equalizes four 6-bit read-channel samples per 120 MHz cycle with an adaptive FIR equalizer (sign-data LMS toward PR4), watches error energy, the amplitude envelope and tap drift, keeps per-wedge histograms in eight 512x64 SRAMs, and merges flagged regions into a sorted defect list of up to 512 entries in two more SRAMs. Firmware reads everything over a 32-bit AHB-Lite slave on a 100 MHz fabric clock. The datapath sits on a switched supply (VDD_SW) and the bus side, the merge unit and the list on the always-on supply (VDD), with clamps between them.

![Placed layout](runs/placed.png)

The picture shows the placed block (run `place-1` in runs/): the histogram banks H0 to H7 in the switched region on the west, the list banks L0 and L1 on the east, and the datapath band between the banks.

**Status: not signed off.** The design is at the trial-netlist stage. The RTL and the testbench are complete and pass. The flow ends at detailed placement, so clock trees, routing, GDS and the sign-off run in all four modes have not been done yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock | 8.333 ns | see placed timing below | `place-1` |
| Fabric clock | 10.0 ns | see placed timing below | `place-1` |
| Throughput | 1 word per cycle, no stall | 1.0000 words binned per word offered | bench `workload` |
| Merge pass, 512 + 64 entries | at most 600 fabric cycles | 583 | bench `workload` |
| Memory BIST, all ten macros | under 10,000 cycles | 7,175 | bench `mbist` |
| Cells (logic, without buffers and ties) | about 31,000 | 47,496 at TAPS 6 | `trial-synthesis` |
| Utilization | 53% | see runs/ | `place-1` |
| Setup at placement, slow corner | within about 5% of each period | see runs/ | `place-1` |
| IR drop, idle power, isolation, BIST on the final netlist, DRC, LVS | as the specification states | not run | |

## Using the repository

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and does not contain. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mds.toml --only lock,design,bench,mutants`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each from the stage before |
| `make timing` | timing of the placed database in every mode at the slow and fast corners |
| `make check-floorplan` | holds the placed design to the floorplan targets |

## Documents

- `doc/specification.rst`: function, arithmetic, structure, clocks and resets
- `doc/interface.rst`: ports, address map, registers, resets and power sequences
- `doc/physical.rst`: floorplan, pins, power grid and constraints
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: what the SoC must provide
- `runs/`: the record of runs
