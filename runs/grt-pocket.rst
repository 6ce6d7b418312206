Congestion beside the list macros (grt-pocket)
==============================================

The closure asks for no overflow at the last global route before detailed routing. ``route-5``'s grt stage ends its full route after the antenna diodes with 11 router cells over capacity, all by one track but one, all beside the list macros (``congestion_final.rpt`` of the base variant). The detailed router clears them (0 violations after 11 rounds), and the layout is signed off with them, so the item stays open in ``signoff/pending``.

Cause
-----

The two turned list macros stand flush with the north-east and south-east core corners (L0 from y = 980.78 um, L1 up to y = 814.72 um, both from x = 2,492.34 um to the core edge), so a pocket 166 um high and 191 um deep is left between them east of their pin edge, open only to the west. The rows run through it, and on ``route-5``'s placement it holds 695 always-on cells (17,660 um2, 56% of the pocket), whose wires all enter through its mouth. The router cells of ``route-5``'s final report fall into two groups:

* the mouth, x = 2,419 to 2,455 um, y = 878 to 928 um, with a capacity of 21 tracks and a usage of 22 (3 cells), and the corner of L1 at x = 2,484 to 2,498 um, y = 806 um (2 cells, one of them 4 tracks over);
* router cells that straddle the macro edges (the 7.2 um grid puts L0's south edge 1.58 um into the row of cells at y = 979.2 um, and L1's west edge 1.14 um into the column at x = 2,491.2 um), where the macro leaves the cell no capacity but a wire along the edge still uses it (6 cells, capacity 0, usage 1).

Both groups come from wires that serve the cells in the pocket.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change and its reason
     - Cells over capacity at the last global route
   * - ``route-2`` (route-2.rst)
     - a 400 um corridor for the region buffer and the list macros turned and stacked at the east edge, against ``route-1``'s overflow where the bank rows met the corridor and the list macros' merge channel
     - 21 (``route-1``: 154 at the global route, 229 at the last)
   * - ``grt-8`` of ``route-4`` (route-4.rst)
     - the whole design routed globally again with the stage's congestion iterations after the antenna diodes, against ``grt-7``'s incremental route after them
     - 26 (``grt-7``: 1,994), all beside the list macros
   * - ``route-5`` (route-5.rst)
     - diodes at the gate pins rather than at the gate cells' origins (aimed at antennas, not at congestion)
     - 11, all beside the list macros
   * - ``grt-pocket`` (this record)
     - no rows in the pocket, so that no cell draws wires into it
     - 2,058 (a new placement, whose hold repair at global route filled the south-west pin channel); 1 on L0's edge at the first route
   * - ``grt-pocket2`` (this record)
     - ``route-5``'s own placement with the pocket's rows cut and its cells moved out by the legaliser alone
     - stopped in its first route: about 2,300 router cells over capacity after 5 iterations, at the mouth

Only ``grt-8``, ``grt-pocket`` and ``grt-pocket2`` were aimed at the cells beside the list macros.

Trial: no rows in the pocket
----------------------------

``runs/grt-pocket/tapcell.patch`` ends every row between the two list macros at the halo of their pin edge (x = 2,482.08 um), so the 37 rows of the pocket stop there. ``runs/grt-pocket/run.sh`` applies it to a copy of the checkout and runs the flow to the end of the grt stage; the trial ran it from a worktree of commit 08e1885 with the synthesized netlist of ``route-5`` (same key), at six threads, from 19:52 to 22:04.

The placement is new, since the rows changed, and the tree on it clocks the registers about 0.3 ns later than ``route-5``'s (the histogram read registers at a mean of 5.28 to 5.37 ns, against 4.95 to 4.99 ns). The stage took 1 h 37 min (``route-5``'s: 45 min).

.. list-table::
   :header-rows: 1

   * - Step of the grt stage
     - ``route-5``
     - ``grt-pocket``
   * - First global route, cells over capacity
     - 17, all beside the list macros
     - 6: 1 on L0's south edge (capacity 0, usage 1), 5 in the south-west histogram pin channel (x = 763 to 835 um, y = 273 to 331 um)
   * - Setup repair on the global route's wires
     - -0.016 ns on 1 endpoint
     - -1.054 ns on 194 endpoints (``u_sw/u_det_env.level[4]``), RSZ-0062
   * - Hold repair
     - 1,075 endpoints to +0.027 ns with 21 delay cells
     - 1,678 endpoints; 1,940 moves (+1.7% of area, about 2,500 cells that joined the switched group), stopped at -0.914 ns at H7's ``A_DIN[26]`` (RSZ-0064), after 2,254 s
   * - Last global route, after the antenna diodes
     - 11, all beside the list macros
     - 2,058 (total overflow 3,333): 2,034 in the south-west bank area (x = 180 to 960 um, y = 28 to 530 um), 14 beside or over the list macros

The pocket's own cells are gone, and the first route shows the mouth clear. But the trial does not close the class. The hold repair at global route met -1.276 ns at H7's ``A_DIN[10]``, where the tree's placement estimate at the fast corner gave +0.132 ns for the same pin (``report_checks -path_delay min`` on the trial's ``4_cts.odb``), and its delay cells filled the south-west pin channel, which then overflowed. Why that hold figure moves by 1.4 ns between the two estimates was not traced; the macros' clock net is among the nets whose non-default rule the router took off for congestion (GRT-0273, 13 such nets against 5 in ``route-5``).

Trial: the pocket emptied on ``route-5``'s placement
----------------------------------------------------

To keep ``route-5``'s placement and tree, ``runs/grt-pocket/replace.tcl`` cuts the same rows on ``route-5``'s ``3_place.odb``, moves the 673 cells of the pocket to its mouth and runs the detailed placer, which legalised them there (10,310 cells moved, 2.8 um on average, 228.5 um at most, wirelength 6% longer). The flow's tree and grt stages then ran on that database from a worktree of main (``grt-pocket2``; ``runs/grt-pocket/run2.sh`` repeats it from the flow's own placement). The tree clocked the histogram read registers at a mean of 5.04 to 5.08 ns, close to ``route-5``'s. The first global route, which took about one minute on ``route-5``, was still in its congestion iterations after 25 minutes, with about 2,300 router cells over capacity after 5 iterations, nearly all at x = 2,200 to 2,600 um and y = 600 to 1,000 um, where the legaliser had packed the pocket's cells at the mouth; it was stopped there. The legaliser spreads cells to the nearest free sites, not by routing demand, so the pocket's cells must be placed by the global placer, as in ``grt-pocket``.

Decision
--------

Neither trial closes the class, and neither change is in the flow: ``route-5``'s layout, signed off with the 11 router cells, stays the block's layout, and the item stays in ``signoff/pending`` with that figure. The cause of the 11 cells is the dead-end pocket between the list macros. The next attempt needs the global placer to place without the pocket (the rows cut, as in ``grt-pocket``) and the hold repair at global route to stay as small as ``route-5``'s, so the cause of ``grt-pocket``'s 1.4 ns hold shift at H7's ``A_DIN`` between the tree's estimate and the global route comes first. That attempt reruns the flow from the floorplan, about nine hours.
