Runs
====

Each row is one run of the flow on the full design. Slack figures are the project's own timing script (``make timing``) on the placed database, at the slow corner with 5% derates and the specification's uncertainty, with ideal clocks, since no clock tree is built yet. Hold is reported for information only, because hold repair comes after the clock tree. Runs before ``place-2`` had no scan chains. Overflow is the global router's estimate after detailed placement. DRC is not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Design area (um2)
     - Record
   * - ``trial-synthesis``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 881,607 (cells)
     - trial-synthesis.rst
   * - ``place-0``
     - detailed placement
     - -0.462
     - -25.119
     - -0.552
     - 0
     - not run
     - 2,522,154
     - place.rst
   * - ``place-1``
     - detailed placement
     - +0.627
     - 0.000
     - -0.600
     - 0
     - not run
     - 2,522,335
     - place.rst
   * - ``place-2``
     - detailed placement, with scan
     - +0.446
     - 0.000
     - -0.493
     - estimate stopped (GRT-0229)
     - not run
     - 2,680,110
     - place.rst
