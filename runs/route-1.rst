Second full pass (route-1)
==========================

Run ``route-1`` takes the netlist with the clock gates of synthesis through the locked outline. The RTL is the frozen one. Its stages ran in the project's checkout, each kept by its stage key, with the files of the commits named below.

Floorplan and placement (``place-4``)
-------------------------------------

The outline script sized the core for the gated netlist at 53%: cells 950,395 um2 with the scan twins, macros 1,501,024 um2, core 2,674.1 x 1,735.0 um, die 2,693.28 x 1,795.50 um (4,835,783 um2, aspect 1.500), inside the locked outline. The changes against route-0 (commit 006d22a):

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-0
   * - East bank column on a 7.2 um global-route cell edge (x = 820.8 um, gap 26.72 um)
     - the router's usage count underflowed (65535) in the cell column at x = 820.8 um, wholly inside H3, next to the column that the macro's west edge cut
   * - Pin channels between facing histogram macros 120 um instead of 100 um
     - first overflow of the global route
   * - Pins 0.2 x 0.8 um on Metal2 and 0.8 x 0.2 um on Metal3
     - seven M2.d markers at y = 0.30 um, the bare pins of the unread bus inputs (0.12 um2 against 0.144 um2)
   * - Supply bars 12 um, ground bar 10 um, instead of 8 um
     - VDD_SW drop of 1.87% in the east corridor, farthest along the bar from its taps
   * - Rows shorter than two halos removed
     - the wider gap left 6.72 um row pieces between the halos, which no strap reached (PDN-0179)

Global placement reverted to a snapshot at an overflow of 0.193 after a divergence warning, as in route-0. The design area after placement was 2,460,393 um2 (53%). At the slow corner with estimated parasitics and ideal clocks, setup was -0.490 ns, on the path from ``u_aon/u_pwr.clamp_state`` through a chain of eight ``sg13g2_buf_1`` to the clamp of ``scan_sw_out[0]``, whose ``nor2b_1`` drives a 0.159 pF wire from the middle of the clamp strip to the pin on the south edge.

Clock tree (``cts-3``)
----------------------

The tree builder built 252 clock nets, most of them the outputs of the gates of synthesis below the root gates, each with its own subtree of two or three levels, and inserted 97 delay buffers on the fabric clock and 210 on the sample clock to balance the ungated branches against the gated ones (CTS-0033). ``flow/cts.tcl`` (commit 6c8f91b) then buffered 26 clusters of registers left on a gate output or an inner tree net, and balanced the port registers::

   cts: 26 buffers for registers on 26 gate outputs and inner tree nets
   cts: round 0, fabric_clk port registers 131, arrival mean 3.046 min 2.963 max 3.114 ns
   cts: round 0, sample_clk port registers 26, arrival mean 4.020 min 4.005 max 4.166 ns
   cts: round 2, sample_clk port registers 26, arrival mean 4.011 min 4.005 max 4.040 ns

A first try of that step also counted the clock gates as port registers, since their enables come from ports, and delayed two gates by 0.5 ns, which moved every register behind them. Registers now need a Q output. Hold was repaired with a margin of 0.1 ns, which inserted 3,065 delay cells, against 138 at 0.03 ns.

Insertion delay at the slow corner (``make clock-tree LAYOUT_STAGE=4_cts``, estimated parasitics), late rise arrival in ns:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Min
     - Max
     - Mean
   * - sample_clk, ``u_cg_dp``
     - 2,550
     - 3.350
     - 4.018
     - 3.789
   * - sample_clk, ``u_cg_hist``
     - 612
     - 3.835
     - 4.279
     - 4.020
   * - sample_clk, histogram macros
     - 16
     - 3.758
     - 3.942
     - 3.870
   * - sample_clk, gates of synthesis
     - 8 to 96 a gate
     - 4.005
     - 4.310
     - 
   * - fabric_clk, port registers
     - 131
     - 2.963
     - 3.114
     - 3.046

The sample clock's insertion delay rose from 2.6 ns in route-0 to about 4.1 ns. The gates of synthesis add a gate and two buffer levels below the root gate, and the latency balancer delays every ungated register to match. The macros are no longer clocked early (0.15 ns before the registers of their branch), because the delay buffers of their branches, which ``flow/cts.tcl`` removes, were not made this time.

At the clock tree stage, with estimated parasitics and the flow's constraints, setup was -1.330 ns and hold +0.066 ns. The worst setup endpoints were the reset pins of the sample side's synchronizer first stages, whose bound of one period counted the input delay and the clock's mean arrival as well, a fault of the constraint (see below), and the ``A_DIN`` pins of H5 and H7 at -1.31 ns. The histogram's adder path into ``A_DIN`` held six ``sg13g2_dlygate4sd3_1`` of 0.7 ns each from the hold repair.

Global route (``grt-2``, stopped)
---------------------------------

The stage's first global route was timing-driven and took 1,809 s, and left 87 congested cells (overflow 1 or 2), most at the north-east corner of H7 (x 1,550 to 1,650 um, y 500 to 600 um) and west of L1's south-west corner. No usage underflow was reported. The repair after the global route left setup at -1.395 ns on the same two reset pins (six endpoints) and hold at -0.079 ns against its margin. The antenna round with jumpers left 127 nets, and the diode round then stopped the stage::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  ANTENNA_172
   [INFO DPL-0035]  ANTENNA_70
   [INFO DPL-0035]  ANTENNA_68
   [ERROR DPL-0036] Detailed placement failed.
   Elapsed time: 1:13:32

The stage wrote no database. The same tree, with a hold margin of 0.05 ns, the two longer delay cells withheld from hold repair, and global routing without timing weights (``-critical_nets_percentage 0``), routed globally in 318 s with 41 congested cells, in a separate work tree (``grt-h``, stopped after the first repair). Global routing now runs without timing weights, and antennas are repaired with jumpers alone (commit 7c16b3b).

Global route (``grt-3``)
------------------------

With the same tree, global routing without timing weights took 649 s (the machine was also running CI). Its report held 75 congested cells with a total overflow of 130 after the first route, and the stage's last route, after repair and the antenna round, 154 cells with a total overflow of 229. No usage underflow was reported. Most of the overflow lies at the north-east corners of H3 and H7, where the east bank column meets the corridor (x 1,500 to 1,700 um), and 68 of the edges have no capacity at all: the router took vertical wires across the macros' edge there. The overflow is therefore not zero at the last global route before detailed routing. The repair after the global route inserted 8 hold buffers and stopped on scan data inputs of the region buffer (RSZ-0064). The jumper round inserted 85 jumpers on 83 nets and left 119 nets over the ratio with its margin. The stage took 45 minutes.

Timing of the global-route database (``make timing STAGE=5_1_grt``, estimated parasitics of the global route, propagated clocks, the flow's constraints) at the slow corner: setup -1.372 ns, only at the reset pins of the two sample-side synchronizer first stages, whose one-period bound also counted the input delay and the clock's mean arrival. Every other endpoint met setup. Hold was +0.050 ns at the slow corner and +0.033 ns at the fast corner, in every mode.

The fault of that bound is in the constraints, not the layout: a max delay without clock latency still counts an input delay that refers to a register's clock pin. The first stages keep the recovery check of their port instead, with the removal check removed (constraints/mds_ports.sdc). That change came after this pass's databases were built, so the databases were made with the earlier bound on those two pins, and ``make signoff`` from the final commit rebuilds from synthesis.

Detailed route
--------------

Filler went in before detailed routing, and the router ran at ten threads to its bound of 12 rounds (3 hours, against about 35 minutes in route-0). It did not converge::

   [INFO DRT-0199]   Number of violations = 32815.
   [INFO DRT-0199]   Number of violations = 12685.
   [INFO DRT-0199]   Number of violations = 11996.
   [INFO DRT-0199]   Number of violations = 1675.
   [INFO DRT-0199]   Number of violations = 838.
   ...
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 165.
   [INFO DRT-0199]   Number of violations = 150.
   [INFO ANT-0002] Found 124 net violations.

The last rounds ran on one thread for most of their time. Of the 150 violations left, 112 are Metal spacing and 38 are shorts, and 143 of them lie in x 1,500 to 1,700 um and y 500 to 700 um, at the north-east corner of H7 where the east bank column meets the corridor. That is the place of most of the global route's overflow, including the 68 edges without capacity. The routed picture (runs/route-1.png) shows the corridor east of the banks filled with wiring, densest where it meets the bank rows. The likely cause is the bank buses of the east column turning from the pin channels into the 180 um corridor at those corners. The next floorplan should give the corners room, with a wider corridor at the bank rows, and this was not tried.

Sign-off
--------

Metal fill is not enabled in the flow (its fill step copies the routed database), so the GDS has none. ``finish`` wrote the final database, netlist and GDS in five minutes. The sign-off command then ran on the base variant (``-D variant=base``), since the ECO stage was not run on this pass for lack of time. It ran as two processes: every check but ``drc`` (``--out build/signoff/route1_base``), and ``drc`` alone (``--out build/signoff/route1_drc``). The constraints were those of commit 3891824, whose only change against the databases' is the first-stage reset bound. The command's lines:

.. code-block:: text

%SIGNOFF%

The project's own checks on the same database (``make CHECK STAGE=6_final VARIANT=base``):

%OWN%
