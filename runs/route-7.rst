Eighth full pass (route-7): the wider column gap
===============================================

Run ``route-7`` lays out ``route-6``'s RTL and constraints on the floorplan of commit 6a36291, whose gap between the histogram bank columns is 84.32 um and keeps no rows (Floorplan, in the Physical implementation chapter). The run was started at the floorplan stage in an earlier session, whose cache did not reach this one, so this record is of a second run from an empty ``build/``. It ran by ``make eco`` from a clone of main at commit 07e83e1 up to the grt stage, and from commit 0955344 on, whose flow files differ only in thread counts: the base detailed route at fourteen threads (ten before) and the first antenna round at twelve (five before), since each runs alone on the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``synth``
     - 41 s
     - 55,461 cells, as ``route-6``
   * - ``floorplan``
     - 25 s
     - the floorplan of 6a36291
   * - ``place``
     - 6 min 45 s (global placement 3 min 55 s)
     - 
   * - ``cts``
     - 9 min 3 s
     - after the stage's repair setup -0.478 ns on 420 endpoints (worst ``u_sw/u_eq.carry_save[171]``; ``route-6``: -0.416 ns on 122), hold +0.100 ns with 2,493 hold buffers (``route-6``: 2,696)
   * - ``grt``
     - 24 min 25 s (``route-6``: 1 h 57 min)
     - 5,289 router cells over capacity after 5 congestion rounds of the first route and 1 after 10, none at its end. The setup repair took the estimate from -1.527 ns on 594 endpoints to +0.002 ns, and the hold repair from -0.413 ns on 607 endpoints to +0.093 ns in 7 min 40 s, where ``route-6``'s stopped at -0.610 ns after 74 min (RSZ-0064 in both, since the margin is 0.1 ns). Jumpers and diodes left 120 nets over the ratio with the margin, 3 gate pins where the domain rule allows no diode. The last global route, after the diodes, had 4,975, 229 and 1 router cells over capacity after 5, 10 and 15 rounds and none at its end
   * - ``route`` (fourteen threads)
     - 32 min 20 s (``route-6``: 1 h 0 min at ten)
     - 28,789, 11,443, 10,928, 670, 128, 21, 17, 4, 4, 2, 2 and 0 violations after rounds 0 to 11 (``route-6``: 3 left after round 11). 137 nets and 142 gate pins over the antenna ratio
   * - ``finish``
     - 3 min
     - filler, fill and GDS of the base variant
   * - ``eco_repair`` (six threads)
     - 31 min
     - The first try stopped in its extraction with FLW-0946: more than 200 pins were near their slew or capacitance limits, and the report that lists them for the record kept the closing round's bound of 200. Commit 0335172 lets that report rank every pin. The extraction then gives setup -3.982 ns and hold -0.237 ns (``route-6``: -5.007 and -0.898 ns), with 185 pins over their slew limit, up to 6.43 ns against 2.51 ns. The worst are two-pin nets of one-drive gates in the switched region that run 600 to 1,200 um north and south across the macro rows (``u_sw/_17256_`` from ``u_sw/_57093_``, x = 1,199 to 1,247 um, y = 900 to 1,546 um). The macro clock edit put 5 buffers on H5's clock and none on the other macros' (``route-6``: 43), and left out 6 of H7's failing inputs for their slow edges. The repairs sized 756 cells and inserted 1,080 buffers. Setup went to -0.250 ns on 17 endpoints (worst ``u_sw/u_ctrl.access_read_data[30]``, the bounded crossing) and hold to +0.017 ns (``route-6``: -0.571 and +0.080 ns), with 1,311 cells added and 11,341 nets changed
