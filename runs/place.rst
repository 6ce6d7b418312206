Placement of the full design
============================

Runs ``place-0`` and ``place-1`` took the full RTL (TAPS 6) through synthesis, the designed floorplan, the power grid and global and detailed placement (``make place``). The core is 2,695.2 x 1,799.3 um and the die 2,714.4 x 1,859.8 um, sized by the outline script for 53% utilization from the synthesized cell area with every flop counted at its scan twin's area. The placer reported 52% utilization. Scan chains were not yet inserted in either run, so the scan flops' extra delay (about 0.18 ns a path on this kit) is not in these figures.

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

What was not checked in this run: scan insertion, clock trees, routing, parasitics, IR drop, DRC and LVS.
