Placement of the full design
============================

Runs ``place-0``, ``place-1`` and ``place-2`` took the full RTL (TAPS 6) through synthesis, the designed floorplan, the power grid and global and detailed placement (``make place``). The core is 2,695.2 x 1,799.3 um and the die 2,714.4 x 1,859.8 um, sized by the outline script for 53% utilization from the synthesized cell area with every flop counted at its scan twin's area. The placer reported 52% utilization. Scan chains were not inserted in ``place-0`` and ``place-1``, and were in ``place-2``.

place-0
-------

Setup failed in every functional mode by 0.462 ns at the slow corner. The tool's own lines::

   Startpoint: u_sw/u_eq.error[22]$_DFF_PN0_
   Endpoint: u_sw/u_eq.delta[50]$_DFF_PN0_
                                      7.876   data required time
                                     -8.338   data arrival time
                                     -0.462   slack (VIOLATED)

The path runs from the equalizer's stage-4 error register to its stage-5 step register through about 30 cells, several of them placement buffers. Every error bit fanned out to the sign-conditional terms of all taps in four lanes, which the placer spreads over the whole equalizer. Settings could not remove that fanout, so the RTL was changed. Each lane pair's sign-data terms are now selected beside the slicer in stage 4 and registered per tap, and stage 5 is a 10-bit add and the scaling shift. The loop timing of the specification is unchanged and the bench still passes.

place-1
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - func
     - +0.627
     - +3.033
     - -0.600
     - -0.251
   * - sw_off
     - +0.627
     - +3.033
     - -0.600
     - -0.251
   * - mbist
     - +0.627
     - +3.033
     - -0.600
     - -0.251
   * - shift
     - +40.627
     - +43.033
     - -0.600
     - -0.251

Setup is met in every mode with ideal clocks. The global router's estimate after placement shows no overflow (Metal2 37%, Metal3 32%, Metal4 18%, Metal5 16% of capacity). Hold misses are expected before the clock tree and hold repair, and are not judged here.

What was not checked in this run: clock trees, routing, parasitics, IR drop, DRC and LVS.

place-2
-------

Scan was added to the flow. Every flop is swapped for its scan twin before the power grid (``flow/scan_replace.tcl``), and after global placement ``flow/scan_stitch.tcl`` cuts each domain's scan flops into stripes from west to east and stitches one chain a stripe, north through its west half and south through its east half, so both ends lie near the scan pins on the south edge.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Chains
     - Lengths
   * - ``u_sw`` (VDD_SW)
     - ``sample_clk``
     - 8
     - 1,021, then 1,022 seven times
   * - ``u_aon`` (VDD)
     - ``fabric_clk``
     - 2
     - 799 and 799

The scan shift simulation (``make scan-shift``) shifted 96 random bits through every chain of the placed netlist in Icarus, with both clocks at 50 ns, and every bit came out after its chain's length. The same script failed on a netlist with chain 3 broken (``make test-scan-shift``), 48 of 96 bits right.

.. list-table:: Setup and hold, ideal clocks, before and after scan (slow corner)
   :header-rows: 1

   * - Mode
     - Setup WNS place-1 (ns)
     - Setup WNS place-2 (ns)
     - Hold WNS place-1 (ns)
     - Hold WNS place-2 (ns)
   * - func, sw_off, mbist
     - +0.627
     - +0.446
     - -0.600
     - -0.493
   * - shift
     - +40.627
     - +25.550
     - -0.600
     - -0.493

The worst functional path is now ``u_sw/u_rbuf.region_write_binary[2]`` to ``region_drops[8]`` on the sample clock. Placed utilization rose to 55% (design area 2,680,110 um2), above the 53% of the outline, because the placer's repair buffers come on top of the scan flops that the outline already counts. The floorplan check passed all nine of its items on this database, including the chains (9,773 scan flops).

The global router's congestion estimate on the ``place-2`` database (``make congestion``) did not finish. After three extra iterations it stopped with::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (114, 186) usage=65535 limit=2800

The usage is the largest 16-bit value, so a counter has run over rather than a channel filling gradually. No signal net has more than 200 pins, so the buffered scan enable is not the cause. The cause has not been found yet, and routability with scan is open. It must be settled before the clock tree and routing.
