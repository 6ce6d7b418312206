Fifth full pass (route-4): the snapshot's hold exception and a full global route after the diodes
===============================================================================================

Run ``route-4`` takes the gated netlist from synthesis through the floorplan and placement of ``route-2`` and ``route-3`` (unchanged scripts) with the clock tree step of ``route-3`` and three changes that follow from route-3's figures. The RTL gains one assertion and no logic; its netlist differs from route-3's only in the numbering of synthesis's own net and cell names, since the assertion's formal cell is removed during synthesis, so placement was run again.

Diagnosis of route-3
--------------------

Route-3 did not converge in detailed routing (360 violations after 12 rounds, in and beside both histogram pin channels). Its global route reported two things:

* **Hold delay cells in the pin channels.** On ``cts-9``'s database (route-3's tree with its hold repair), every ``sg13g2_dlygate4sd3_1`` inside the two pin channels was traced to the worst hold path through it (``find_timing_paths -path_delay min -through`` at the fast corner). Of the 706 cells in the channel of H0 to H3 and the 894 in the channel of H4 to H7, 410 and 441 lay on paths from the snapshot registers (``u_sw/u_hist.snapshot``) into the macros' ``A_DIN`` pins, three cells to a path (after the register, after the adder's ``xnor2`` and ahead of the pin). A further 133 and 141 cells carried paths from the bank registers (``bank_read_data``) to ``A_DIN``, which share the adder with the snapshot's; those registers arrive with the macros at the fast corner (2.06 and 2.08 ns), and their own paths keep 0.10 ns of hold without a delay cell (``bank_read_data[511]`` to H7's ``A_DIN[62]``). Most of the rest are scan-shift paths into ``SCD`` pins. On ``route-2``'s tree, with the macros clocked 1.5 ns earlier, the snapshot's paths already held 458 delay cells in the channels.
  The snapshot registers are clocked by the datapath branch, which arrives 1.1 ns before the bank branch (route-2: 3.41 against 4.51 ns at the slow corner), and the macros' hold time on ``A_DIN`` is 0.35 to 0.38 ns at the fast corner. A macro clock set for the write data's setup from the bank registers therefore always leaves the snapshot's short paths short.
* **Congestion after the diodes.** The stage's first full global route overflowed in 47 router cells. After the antenna diodes, the incremental route of the nets that the legalization of the diodes moved reported 1,994 congested router cells, 1,213 of them on edges of zero capacity over the macros (for example a net at x = 770 um, y = 1,634 um over H0), which a full route with congestion iterations does not produce.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-3
   * - No hold check from the snapshot registers to the histogram macros' ``A_DIN`` (``constraints/mds_exceptions.sdc``, read by every sign-off mode and by the flow from the clock tree stage on). The snapshot changes only when a wedge closes, strobes come at least 32 cycles apart, and a flush writes its row 4 cycles after the close (7 behind a histogram read), so no macro writes at an edge where the snapshot changes. An assertion beside the bank sequencer in ``rtl/mds_hist.sv`` checks that condition in every bench run on the RTL (the bench's 14 items pass with it), and ``make snapshot-hold`` / ``make test-snapshot-hold`` run the histogram unit alone with closes 32 cycles apart (passes, 6 rows written) and 4 cycles apart (the assertion fails at the first flush write)
     - 851 of the 1,600 delay cells in the two pin channels on the snapshot's paths
   * - The tree builder's delay chains end in an ``sg13g2_buf_4`` where the end drives one load
     - idle power 15.32%, 0.32 points over the limit, with 62 chain ends of ``sg13g2_buf_8`` at about 15 uW each in idle
   * - After the antenna diodes the whole design is routed globally again with the stage's congestion iterations, and the jumpers are put into that route
     - 1,994 congested router cells after the incremental route of the diodes' moves
