Integration notes
=================

Zhytomyr-MDS is delivered as a hard block, ``mds``, with its GDS, LEF abstract, Liberty views at the slow, typical and fast corners, gate-level netlist, SPEF, SDC by mode, UPF and the pin order of its read-channel and bus edges. ``make handoff`` builds all of them into ``build/handoff/`` from a clean checkout. This chapter lists what the SoC must provide and respect.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Entry
     - Use
   * - VDD
     - 1.2 V
     - four TopMetal2 taps, two on the north edge and two on the south, at a quarter and three quarters of the always-on region's width
     - bus slave, registers, merge unit, clamps, L0 and L1
   * - VDD_SW
     - 1.2 V, switched
     - four TopMetal2 taps placed the same way over the switched region
     - equalizer, detectors, histograms H0 to H7, region buffer
   * - VSS
     - 0 V
     - four TopMetal2 taps, at the middle of each region on both edges
     - shared ground, joined in metal inside the block

The power switch of VDD_SW is in the drive's power IC, outside the block. The block contains no isolation library cells. Its clamps are always-on NOR gates in ``u_iso``, enabled from the always-on register ``PWR_CTRL.CLAMP``. TopMetal2 belongs to the SoC apart from the twelve taps. Keep 5 um between a SoC TopMetal2 line and a tap where either is wider than 5 um and they run side by side for over 50 um.

The UPF (``constraints/mds.upf``) describes the two domains, the three supplies and the clamp strategy. The SoC's UPF must connect VDD_SW to the output of its switch and VDD and VSS to its always-on supplies.

Clocks and resets
-----------------

``sample_clk`` (120 MHz) and ``fabric_clk`` (100 MHz) are asynchronous to each other, and the block synchronizes every crossing. ``sample_clk`` and every ``rc_*`` pin must come from the read channel, which abuts the west edge, with the 3.75 ns input delay that the SDC states. ``fabric_rst_n`` is HRESETn and must be released synchronously to ``fabric_clk``. ``sample_rst_n`` may be asynchronous. Both must be held low for at least four cycles of their own clock.

The root clock gates are inside the block, so the SoC's clock tree stops at the clock pins. The block's insertion delay is reported in runs/ for each clock.

Test
----

``test_mode`` opens every clock gate, takes the resets straight from their ports and forces the clamps and the hold bit off. In shift mode (``test_mode`` and ``scan_en`` high) both clocks run at 20 MHz. The switched domain's eight chains run from ``scan_sw_in`` to ``scan_sw_out`` on ``sample_clk``, and the always-on domain's two chains from ``scan_aon_in`` to ``scan_aon_out`` on ``fabric_clk``. No chain crosses a domain. Memory BIST runs in functional mode through registers (``BIST_CTRL`` and ``SCAN_CTRL.BIST_START``).

Firmware
--------

The power sequences and the register map are in the Interface chapter. Firmware must stop a scan and wait for ``PWR_STATUS.ISOLATED`` before the rail is cut, and must clear the histograms after any BIST run or power-up.
