Trial synthesis
===============

The full RTL was synthesized flat with Yosys (read_slang, synth, dfflibmap and abc on the typical library of the kit) at TAPS 6, 8 and 10 to set the number of equalizer taps. Counts are logic cells after ABC, macros aside. The commands are in ``scripts/count_cells.sh``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flops
     - Cell area (um2)
   * - 6
     - 47,496
     - 9,562
     - 881,607
   * - 8
     - 52,640
     - 9,939
     - 945,972
   * - 10
     - 57,024
     - 10,205
     - 996,653

The tool's own lines at TAPS 8::

     9939 4.87E+05   sg13g2_dfrbpq_1
     6039  1.1E+05   sg13g2_mux2_1
   Chip area for module '\mds': 945971.573400

No setting reaches the planned 31,000. TAPS 6 is the nearest and was chosen. The reasons are given in the Size section of the specification.

The flow's own synthesis (``make synth``, ABC's area script of the flow with its buffers removed) maps the same RTL at TAPS 6 to about 70,400 cells, because that script maps for delay and splits wide gates into more, smaller cells. That count is within the specification's size limit (1.5 times 62,000), but it is the flow's count, not the trial count above, that the sign-off size check will read.
