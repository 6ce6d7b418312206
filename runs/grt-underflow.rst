Global router usage underflow (grt-underflow)
=============================================

In the first pass the global router twice reported a usage of 65535 on edges of zero capacity, which is its own 16-bit edge count at minus one. The congestion estimate of ``place-2`` stopped with::

   [INFO GRT-0102] Start extra iteration 3/50
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (114, 186) usage=65535 limit=2800

and the incremental route of ``grt-0`` stopped with GRT-0232, its report holding 27 such cells in the column at x = 820.8 um (see the record of the first full pass). At the time the east bank column started at x = 814.08 um, so router column 113 (813.6 to 820.8 um) was 93% covered by the macro. This record asks whether the router or the floorplan is at fault.

Small case
----------

``runs/grt-underflow/case.tcl`` builds four macros in two rows of two across a 100 um pin channel, with the west column at x = 9.6 um and the east column at 814.08 um (``old``) or 820.8 um (``new``), 10 um halos, the Metal5 macro straps, and the lower row's bottom edge 6.56 um into a router cell, as H2 and H3 were. Its 931 cells are capture and launch flops at each macro's data pins, merge gates and shared bus drivers in a corridor east of the banks, and tie cells, wired like the histogram banks. The load ``congested`` adds 240 buffer pairs joined through the column gap. Tracks and router settings are the flow's own (``flow/make_tracks.tcl``, ``flow/global_route.tcl``), optionally with the adjustments of the ``place-2`` estimate (Metal2 0.65, Metal3 0.5). After the route, buffers split 64 or 304 nets and one macro's capture flops move by two router cells, and an incremental route follows, as after a repair. ``runs/grt-underflow/run.sh`` runs the eight combinations at two threads in about seven minutes:

.. list-table::
   :header-rows: 1

   * - East column
     - Load
     - Adjustments
     - Result
     - Overflow
   * - 814.08 um
     - plain
     - flow
     - routed
     - 3,185
   * - 814.08 um
     - plain
     - ``place-2``
     - routed
     - 4,385
   * - 814.08 um
     - congested
     - flow
     - routed
     - 9,716
   * - 814.08 um
     - congested
     - ``place-2``
     - routed
     - 10,873
   * - 820.8 um
     - plain
     - flow
     - routed
     - 2,298
   * - 820.8 um
     - plain
     - ``place-2``
     - routed
     - 3,465
   * - 820.8 um
     - congested
     - flow
     - routed
     - 8,818
   * - 820.8 um
     - congested
     - ``place-2``
     - routed
     - 9,974

The small case does not reproduce the underflow. No run reported GRT-0228 or GRT-0229, and no congestion report held a usage above 28 (the router writes none for an incremental route that finishes). The incremental routes finished too. Its overflow is real: the channel is loaded beyond its tracks, so wires detour over the macros through the die margins on edges of zero capacity (``capacity:0 usage:1``). With the column gap congested, router column 113 has a capacity of 0 with the east column at 814.08 um and 17 with it at 820.8 um, which is why every ``new`` run overflows less. A variant with the lower row's edge 0.44 um into a router cell did not reproduce the underflow either.

Full design
-----------

The placed DEF of ``place-2`` was kept, and ``run.sh --placed`` routes it with the flow's files (``flow/global_route.tcl``), with the east column where it was and moved to 820.8 um. It reproduces the error exactly, at one and at two threads, and the error stays when the inputs change:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``place-2``, adjustments of that run
     - GRT-0229 at (114, 186), usage 65535
   * - ``place-2``, adjustments of the flow
     - GRT-0229 at (115, 185), usage 65535
   * - ``place-2``, east column moved to 820.8 um, either adjustments
     - GRT-0229 at (114, 186), usage 65535
   * - ``place-2``, router grid origin moved to (3.6, 3.6) um
     - GRT-0229 at (114, 186), usage 65535
   * - ``place-2``, ``global_route -use_cugr``
     - routed, total wire overflow 1,296
   * - ``place-2``, ``-congestion_iterations 2``
     - routed, overflow 6,028
   * - route-0 placement before the tree, adjustments of ``place-2``
     - routed, overflow 0
   * - ``cts-2`` database, adjustments of the flow
     - routed, overflow 0

The edge (114, 186) lies just below the lower edge of H3, which stood at y = 1,346.84 um in that placement, 6.7 to 13.9 um east of the macro's west side. The error follows that one placement, at the same edge, whether or not the macro's side falls on a router cell edge, and it does not follow the router's grid.

Diagnosis
---------

A usage can never be negative, so a count of 65535 on an edge of zero capacity is a fault of the router (FastRoute in OpenROAD 26Q2), not of the floorplan. It is deterministic for a given input, the same at one and at two threads, and in this design it is triggered by the ``place-2`` placement, but the small case could not reduce it to a few macros. The router's project has fixed the same symptom in its incremental mode ("grt: fix underflow in usage calculation") and has an open fix for nets with non-default rules ("GRT: fix NDR usage during 2D rip-up"). The ``place-2`` database has no non-default rule, so that fix does not cover it. The clock nets of the tree do carry non-default rules (52 nets in the final database). When the ``grt-0`` steps were repeated on the ``cts-2`` database at two threads, the incremental route after ``repair_design`` stopped again with GRT-0232, after a first route with an overflow of 2. The router wrote no report for that route, so whether this stop is also an underflow was not seen.

Workaround
----------

The flow's wrapper in ``flow/global_route.tcl`` lets every route except the start of an incremental one go on with congestion, which gets the incremental route past GRT-0232. GRT-0229 stops the router whatever its options, so for that error the wrapper does nothing. The east column now starts on a router cell edge (x = 820.8 um). This gives the column gap a full router column more, but it does not avoid the underflow, since the ``place-2`` placement fails the same way with the column moved. The first global route of the new floorplan (``grt-2``, see the record of the second full pass) reported no underflow, but since the error follows the placement rather than the column's position, that shows no cure. The only tested route around it is ``global_route -use_cugr``, which routed the ``place-2`` placement. It has not been run through the rest of the flow, and if a later global route stops with GRT-0229, that is the next step.

What was not checked
--------------------

The ``grt-0`` steps were repeated up to the incremental route after ``repair_design`` only, and the usage behind its GRT-0232 was not seen. The small case is synthetic and reproduces nothing. ``run.sh --placed`` needs the DEF of the ``place-2`` placement, which is kept as ``build/grt_case/place2_3_place.def`` and cannot be rebuilt from the repository.
