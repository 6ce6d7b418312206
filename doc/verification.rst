Verification
============

The top-level testbench ``mds_tb`` drives Zhytomyr-MDS through its ports only and checks every result that the Interface chapter and the Datapath section of the specification define against a reference model. It is written from those two documents, independently of the RTL. Verilator builds it with ``--binary --timing``, and each run is selected by a ``+test=`` plusarg. A run prints ``BENCH PASS`` as its last line only when every check in it has passed. Otherwise it prints ``BENCH FAIL``, and every failed check prints a line that starts with ``ERROR`` and gives the time, the run, what was compared, the expected value and the value read.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mds_model.sv``
     - Package ``mds_model_pkg``. The reference model of the datapath, the sample-side registers, the histograms, the region builder and the merge
   * - ``tb/mds_stimulus.sv``
     - Package ``mds_stimulus_pkg``. Word patterns and the bench's own random number generator
   * - ``tb/mds_bench.sv``
     - Interface ``mds_bench_if`` and package ``mds_bench_pkg``, with the class ``mds_bench`` that holds the AHB-Lite master, the read-channel driver, the checks and the runs
   * - ``tb/mds_tb.sv``
     - Module ``mds_tb``. The instance ``dut`` and its pins, both clocks, the start-up reset, the watchdog and the start of the selected run
   * - ``tests/cases/mds_gate_tb.sv``
     - Module ``mds_gate_tb``. The clock-gate testbench: a second instance of the same pins and start-up, and its run ``gates``
   * - ``tests/cases/mds_gate_probe.sv``
     - Module ``mds_gate_probe``, bound into every instance of ``sg13g2_slgcp_1``, which counts the edges of each root gate's clock
   * - ``tests/cases/kit_cells.sv``
     - Behavioural views of ``sg13g2_slgcp_1`` and ``sg13g2_nor2b_1`` for the RTL simulations of ``scripts/rtl_bench.sh``
   * - ``tests/cases/mds_bist_fault_tb.sv``
     - Module ``mds_bist_fault_tb``, the BIST testbench with a cell disturb fault, and module ``mds_neighbourhood_fault``, bound into the kit's SRAM model, which injects it
   * - ``tests/cases/mds_read_reset_tb.sv``
     - Module ``mds_read_reset_tb``, the testbench of a sample reset against a sample-side read
   * - ``tests/cases/mds_bank_reset_tb.sv``
     - Module ``mds_bank_reset_tb``, the testbench of a reset at a histogram macro write, and the setup monitors bound into the kit's SRAM model and gate cell
   * - ``tests/cases/snapshot_hold_tb.sv``
     - Module ``snapshot_hold_tb``, a testbench of the histogram unit alone

The bench's tasks are methods of a class, because Verilator inlines module tasks at every call, and a bench of this size then takes longer to compile than to run.

Stimulus and clocks
-------------------

``sample_clk`` runs at ``+period_ns`` (8.333 ns) and ``fabric_clk`` at 10 ns. The sample clock starts 3.1 ns after the fabric clock, so the two clocks keep moving against each other. ``scan_en`` and the scan inputs are held at 0.

The simulation starts with ``test_mode`` high for 50 ns, during which both resets fall. Test mode takes the resets straight from the ports and opens every clock gate, so every flop is reset from any start state, including zeros, ones and random values. A two-state simulator would otherwise see no falling edge on a reset synchronizer that starts asserted, and a flop behind a closed clock gate would keep its start value. ``test_mode`` is then held at 0 and the selected run begins with its own power-on reset.

The class drives the design's inputs through functions of the interface, which store the value and signal an event. On that event a process in ``mds_tb`` copies every input to the pins of ``dut``. Verilator (5.046) does not re-evaluate combinational logic whose inputs only class code writes through a virtual interface, so the pins are written by module code alone.

The read-channel driver takes one entry per sample cycle from a queue (valid, strobe, word) and presents it 0.5 ns after the clock edge. An empty queue gives an idle cycle, in which ``rc_data`` carries random values so that data without ``rc_valid`` is seen to be ignored. The idle run holds ``rc_data`` still instead. Every word and strobe is handed to the model in the same cycle, stamped with the cycle number, so the model sees exactly the timing that the DUT sees. Stimulus comes from a fixed-seed linear congruential generator in ``mds_stimulus_pkg`` and does not depend on the simulator's own seeding. ``+seed=`` changes it.

The AHB-Lite master performs one transfer at a time. It drives the address phase 1 ns after a fabric clock edge, samples the slave's outputs 1.5 ns after each edge, counts wait states and checks the shape of every ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). ``ahb_hready`` is tied to ``ahb_hreadyout``, as for a single slave. A transfer waits at most 50,000 cycles before the run reports a bus hang. A fabric reset abandons the transfer in flight, as it would the master's.

Every run has a watchdog between 200 us and 1.5 ms of simulated time that ends it with ``BENCH FAIL``.

Reference model
---------------

The model follows the Datapath section of the specification bit for bit.

- The equalizer keeps the 20-bit accumulators. Each word's sign-data update is queued with the cycle in which the word was captured and reaches the accumulators before any word captured seven or more cycles later is equalized. This gives the eight-stage loop rule exactly, also across idle cycles.
- The energy window, the envelope with its decay, the dropout run and the drift distance are computed per word. The drift snapshot is taken at the first strobe after ``START`` from the coefficients that would equalize a word captured in the strobe's cycle.
- Histogram counters, the flush of row w at each strobe and at ``STOP``, 13-bit counter and 16-bit bin saturation.
- The region builder with the gap limit, the 4,095-word split, the close at a strobe or ``STOP`` and the 64-region limit per wedge.
- The scan commands. ``START`` is not taken while a histogram clear or BIST runs, nor in the write that starts one.
- The merge of each wedge record into the list in key order, with old entries first on equal keys, joining of overlapping entries up to 4,095 words, truncation at 512 entries and the overflow count. Every list is kept by its generation number, so a read can be checked against the list that was active when it was served.

The model reads the number of taps from ``CONFIG`` and maps ``TAP[0]`` to ``TAP[TAPS-1]``. The bench compares the value with ``mds_pkg::TAPS``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Power-up, histogram clear and a scan of twelve wedges of 1,000 words with a valid word in every cycle. Each wedge holds 64 regions, densest at its start. Energy, dropout, asperity and drift flags fire in every wedge, and every tap excursion returns exactly to its start value. The first eight wedges fill the list to 512 entries, and each later pass merges 64 regions against the full list while the next wedge fills the buffer. Checks ``REGION_DROPS`` = 0, ``WORDS``, the whole list, ``LIST_OVERFLOW``, the generation, 96 histogram rows, the taps and the interrupt. Prints ``words_per_cycle`` from the histogram totals and ``merge_cycles`` from ``MERGE_MAX``, which must not exceed 600
     - R1, throughput, activity for power
   * - ``idle``
     - Armed in WAIT with clocks running and no word, strobe or bus transfer for 3,000 sample cycles (``idle_start_ns`` to ``idle_end_ns``). The first word after the stretch comes with the strobe and must open a region at offset 0. A gap of 300 idle cycles inside a wedge is followed by flagged words. Eleven wedges then start with a strobe alone in an idle stretch, after gaps of 28 to 38 cycles on both sides of the 32-cycle drain count, so a strobe that finds the datapath clock closed must still start its wedge, and a dropout has two idle cycles after each of its words, so its run must count words and not cycles. Checks the list, histograms and counters
     - R2, strobe in a gap around the drain count
   * - ``mbist``
     - ``BIST_CTRL.START`` and ``SCAN_CTRL`` with ``BIST_START`` and ``START`` in one write. Checks done and fail flags, the ``BIST_DONE`` interrupt, and both cycle counts at 7,168 or more and below 10,000. Prints ``mbist_cycles``, the larger count. Then a second BIST with ``START`` written while ``BIST_BUSY`` reads 1, ``HIST_CLEAR`` with ``START`` in one write, and ``START`` written while ``CLEAR_BUSY`` reads 1. After each such ``START``, ``STATE`` must read IDLE, and 16 wedges of words and strobes while the banks are busy must change nothing. Each case ends with a ``STOP``, so that the cases stay apart. After each clear, a ``START`` and 16 wedges of 40 words on a track of 8 wedges must give ``WORDS`` = 640 and rows 0 to 7 and the list as the model has them. The second of these scans starts at ``WEDGE_START`` = 511, above the track's last wedge, so its first wedge must be followed by wedge 0, and row 511 is checked too. A histogram read is issued during the second BIST and during the clears before and after that scan (see Histogram reads during a pass). Then clears the list and histograms and runs a scan to show that all ten macros work normally
     - BIST limit, ``START`` during a clear or BIST, histogram reads during a clear or BIST
   * - ``resets``
     - Power-on with both resets at their minimum of four cycles and a transfer in the first cycle after release. Fabric reset alone, sample reset alone and both together, each in the middle of a scan, with reset values, list, histograms and the power-up sequence checked after each. A histogram read during each step of power-up, with the clamps released before the hold bit, and during a held sample reset, must answer ERROR without a hang. A sample-side access in the first cycle after a sample reset answers ERROR and the first one after ``READY`` succeeds. A sample reset swept over 16 cycles of a histogram read and a fabric reset over 12, each followed by a read that must return the right row. A sample reset swept over 32 cycles after a wedge strobe, across the region buffer and record transfer, after which the list must match the model at the generation read back, and a final scan must add no stale region
     - R3, R4, reset rules
   * - ``power``
     - A scan whose last wedge ends inside an open region, ``STOP`` and the clamp request written at once. The request must wait until every pass is done. With the clamps on and ``HOLD`` set, the whole list is read and compared, histogram and sample-side accesses answer ERROR, and toggling read-channel inputs change nothing. Power-up, reset values, histogram clear and a further scan follow
     - R6, power sequences
   * - ``errors``
     - Reset values of every register. ERROR for unmapped always-on, sample-side and tap addresses, sizes other than a word, misaligned addresses, writes to list and histogram space, and sample-side or histogram accesses while the domain is held. IDLE and BUSY transfers get a zero-wait OKAY. Register widths, every ``TAP[i]`` up to the count in ``CONFIG`` written in IDLE with a distinct value and read back, read-only and W1C behaviour, commands in the wrong state, ``START`` with ``STOP``, configuration and tap writes outside IDLE, counter clears, list clear, a list read past ``LIST_COUNT`` and the interrupt pin. A fabric reset in the first cycle of an ERROR response, after which ``ahb_hresp`` must be low and ``ahb_hreadyout`` high before the next clock edge
     - Bus rules
   * - ``overflow``
     - A full list of 512 entries, then 70 regions into an early wedge, so that some join existing entries, some are inserted and six are dropped at the 64-region limit. The pass truncates in key order. Checks the kept entries, ``REGION_DROPS``, ``LIST_OVERFLOW``, the interrupt, a further pass that leaves the count unchanged, and the clears
     - R9
   * - ``long_wedges``
     - Two wedges of 8,191 words, one with a dropout of 5,000 words that must split at 4,095, one with flagged words at offset 8,190. Flagged words in a strobe's cycle and in the cycle before it, a strobe in an idle cycle, a dropout running across a strobe, and a strobe alone in a gap of 200 idle cycles. A second pass over the first wedge adds a region that may join one neighbour but not the other, because the join would pass 4,095 words. A last wedge of 8,191 words of steady error energy puts more than 2,048 words into each of energy bins 13, 14 and 15, so their counters carry into bit 11
     - R10, R11, strobe in a long gap, counter carries
   * - ``race``
     - List reads while passes run, each checked against the list of the generation it was served from. A low-word read, a pass that moves the entry, and the high-word read that must return the latched word. A sample reset 30 cycles into a pass against a full list, with a list read held by the pass, which must complete from the unchanged bank with ``PASS_ABORT`` set. A list clear written during a pass, after whose write the list must be empty and both the pass and the clear counted
     - R7, pass abort
   * - ``numbering``
     - ``TRACK``, ``WEDGE_START`` = 3 and ``WEDGES_PER_TRACK`` = 5 over seven wedges, so wedges wrap and rows accumulate. Adaptation on noisy words in WAIT moves the taps before the snapshot, and words arrive with random idle cycles. Checks the adapted taps read over the bus, the list and the histograms against the model, then a second scan with a new snapshot
     - LMS loop timing, numbering, drift snapshot
   * - ``stop``
     - One scan for each distance of 0 to 6 cycles between a strobe and the first word that a ``STOP`` cuts off. Every cycle of a scan has a valid word. Wedge w holds about 201 words with flagged words, and a dropout runs across the strobe of wedge w+1 and the ``STOP``. The bench starts the ``STOP`` write at a fabric edge of the same phase against the sample clock in every scan and places the strobe from the cycles that the scan before measured between that edge and the ``STOP``'s effect. A scan that lands at another distance counts for that distance, and every distance must be covered. Checks rows w and w+1 of all eight macros, the counters and the list. Six more scans start a histogram read that is served in the cycles around the strobe's close, with the ``STOP`` written after the read, which puts it 23 to 31 cycles after the strobe. In the two scans whose close comes before the read, the read takes the row that the close flushes
     - ``STOP`` close to a strobe, a histogram read during a flush
   * - ``taps``
     - Every ``TAP[i]`` as in ``errors``, alone. It is not one of the sign-off command's runs. ``make taps-bench`` runs it on a copy of the RTL with 10 taps
     - ``TAP[6]`` to ``TAP[9]`` on a 10-tap build

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``words_per_cycle``
     - ``workload``
     - Words in the energy histogram rows of the scan divided by the valid words offered in SCAN
   * - ``merge_cycles``
     - ``workload``
     - ``MERGE_MAX`` after the run, the longest pass in fabric cycles
   * - ``mbist_cycles``
     - ``mbist``
     - The larger of ``BIST_STATUS.CYCLES`` and ``BIST_CYCLES``
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - Window of the sustained scan, for power
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``idle``
     - Window of the armed idle state, for power
   * - ``access_waits_min``, ``access_waits_max``
     - every run
     - Fewest and most wait states of a sample-side register access or histogram read while no flush, clear or BIST could run. The sign-off command's ``bench_min_access_waits_min`` and ``bench_max_access_waits_max`` give the range over all runs

Wait states of sample-side accesses
-----------------------------------

The AHB-Lite master counts the data-phase cycles with ``ahb_hreadyout`` low of every sample-side register access and histogram read that ends with OKAY. An access that a sample reset overlaps is left out. The bench follows its own commands to tell whether a histogram pass could be running. A scan can flush a row from its ``START`` write until a read of ``SCAN_STATUS`` shows ``STATE`` = IDLE, because DRAIN ends only after the last flush, and a clear or BIST runs from its command until ``CLEAR_BUSY`` or ``BIST_BUSY`` reads 0. Every other access must take the wait states that the Interface chapter gives (AHB-Lite slave), 9 or 10 for a register access and 13 or 14 for a histogram read, or the run fails with an ``ERROR`` line that names the address and the count. Each run prints the fewest and the most as ``access_waits_min`` and ``access_waits_max``, and a note with the counts of each kind. A run without such an access fails.

The fabric edges fall at five offsets 1.667 ns apart against the sample clock, and the offsets drift by 0.04 ns per microsecond, so over the longer runs the accesses start at every phase of the sample clock. At the nominal periods (8.333 ns and 10 ns) the runs gave these counts on the RTL.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
     - Runs
   * - Sample-side register read or write
     - 9 or 10
     - every run
   * - Histogram read
     - 13 or 14
     - every run that reads histograms, which is every run but ``errors``, ``race`` and ``taps``. In ``workload``, ``numbering`` and ``overflow`` every read took 13
   * - Histogram read while a flush may run
     - up to 17
     - ``stop``, not checked

``make test-access-latency`` shows the ``idle`` run failing on a copy of the RTL in which the acknowledge passes one more flop before the response (``tests/cases/acknowledge_late.sed``). Every access then takes one wait state more, so a register access takes 11 in some phases and a histogram read 15.

Histogram reads during a pass
-----------------------------

The Interface chapter (Requests that meet) holds a histogram read that meets a flush, a clear or the histogram BIST until the pass ends. The ``mbist`` run issues a read while ``CLEAR_BUSY`` reads 1 in two clears, each of a row that held counts before the clear. The read must end with OKAY and 0, and a ``SCAN_STATUS`` read issued right after it must show ``CLEAR_BUSY`` = 0. The ``SCAN_STATUS`` read that ends just before the histogram read must show ``CLEAR_BUSY`` = 1, or the run reports a stimulus error. The chapter gives no row order for the clear, so the first read takes row 5 of H0 and the second takes row 511, which the second short scan fills. A read during the second BIST of H0 to H7 must end with OKAY, whatever its data, and the ``SCAN_STATUS`` read after it must show ``BIST_BUSY`` = 0.

In the ``stop`` run, the scans whose strobe closes wedge w one and two cycles before the read arrives read row w of H0, which that close flushes. The read must return the row with the flush's counts, and the model must show that the flush changes the word. The bench places these reads from its own measurement of the ``STOP`` write's latency, so the four scans that place the read at the close or ahead of it still read row w-2 of H3, since a placement one cycle off would let a correct read return the row from before the flush.

On the RTL at the nominal periods, the ``mbist`` run gave the two clear reads 385 and 418 wait states and the BIST read 5,936, and the ``stop`` run gave the two flush reads 16 and 15. The wait-state check above leaves these reads out, because the bench's commands mark a pass as running. ``make test-clear-read`` runs three damaged copies of the RTL, and each must fail with its own check's error. In the first, a waiting histogram read ends the clear at the row that it has reached (``tests/cases/clear_ends_at_read.sed``). The read of row 511 in ``mbist`` then returns its old counts, while the read of row 5 still returns 0, because the clear had already passed that row. In the second, a waiting read is served during the histogram BIST (``bist_read_served.sed``), and ``BIST_BUSY`` still reads 1 after it. In the third, a waiting read drops the flush's write (``flush_dropped_by_read.sed``), and the flush read in ``stop`` returns the row from before the flush. The row checks of ``stop`` fail on that copy as well.

Clock gates
-----------

The root clock gates change power but no output, so the testbench ``mds_gate_tb`` checks them apart from ``mds_tb``. It reaches inside the design, which the sign-off command's benches may not, so it is one of the project's own checks: ``make gate-bench`` builds it with the RTL, the kit's SRAM model and behavioural views of the two kit cells that the RTL instantiates (``scripts/rtl_bench.sh``), and ``make test-gate-bench`` shows it failing on two edits of the RTL, the drain count's bit 5 stuck at 1 and the bank gate's enable held high (``tests/cases/drain_stuck.sed``, ``bank_gate_open.sed``). It is not run on the netlists. A probe module is bound into every instance of the kit's gate cell ``sg13g2_slgcp_1``. It finds ``u_cg_dp``, ``u_cg_hist`` and ``u_cg_merge`` by instance name and counts the rising edges of each gated clock. The run first checks that exactly one probe sits on each gate. Its one run, ``gates``, reuses the class of ``mds_tb`` and counts edges in windows of sample cycles placed against the read-channel driver, with no bus transfer inside a window.

.. list-table::
   :header-rows: 1

   * - Clock
     - Must run
     - Must stop
   * - Datapath (``u_cg_dp``)
     - at every edge from the capture of a word or a lone strobe until 32 cycles after the last one (Clocks and resets, clock gates); at least 9 edges in DRAIN
     - 49 cycles after the last input in WAIT and SCAN (the drain count, the detector latency of 9 cycles and a margin of 8), and for words and strobes in IDLE, register reads and BIST in IDLE
   * - Bank (``u_cg_hist``)
     - at least 4 edges for each flush, 512 for ``HIST_CLEAR``, 7,168 for BIST (14 times 512 operations) and one for each histogram read
     - at the first strobe after WAIT, while words stream between strobes, for register reads, and in IDLE, WAIT and SCAN gaps
   * - Merge (``u_cg_merge``)
     - at least 2 edges for a list read of two words
     - in every quiet window

Every quiet window is 200 cycles long. The specification gives no length for DRAIN, so its minimum is the detector latency, and a merge gate stuck closed during a pass is left to the list checks of ``mds_tb``, since this run makes no regions. On the RTL the run measured 514 edges for the clear, 5 for each flush, 7,176 for BIST and 16 in DRAIN.

Cell disturb fault
------------------

The testbench ``mds_bist_fault_tb`` runs memory BIST of both domains through the ports with a cell disturb fault in the SRAM model of one macro. Like ``mds_gate_tb`` it reaches inside the design and is one of the project's own checks (``make bist-fault-bench``), and ``make test-bist-fault-bench`` shows it failing on the RTL with the checkerboard's phase bit stuck at 0 (``tests/cases/checkerboard_stuck.sed``). Bit 21 of row 100 reads inverted while bits 20 and 22 of its row and bit 21 of rows 99 and 101 all hold the opposite value (Memory and Logic Chip Testing, checkerboard patterns). Only the checkerboard sets up that pattern: March C- writes solid rows, and the checkerboard's phase follows the parity of the whole address, which is odd for row 100 and even for rows 99 and 101. A module bound into the kit's model ``SRAM_1P_behavioral_bm_bist`` finds its macro by instance name and inverts the read bit 1 ns after the model loads it. The runs ``+fault=none``, ``+fault=h3`` and ``+fault=l1`` check that only the faulty macro's controller reports a failure and that both finish. The fault module names the model's own signals (``memory``, ``dr_r`` and the multiplexed port signals), so another version of the kit's model stops the build rather than passing. It is not run on the netlists.

Reset against a read
--------------------

A sample reset clears the read data of a sample-side access at once, while the fabric side may see the ready level fall up to two cycles later, because the two take separate paths through the clamps. A zero-delay simulation clears both together, so the testbench ``mds_read_reset_tb`` forces the clamped ``sample_ready``, between the clamp and the fabric side's synchronizer, to a copy whose fall comes one fabric cycle late. The fabric edges of a read are counted from F1, at which the acknowledge enters its synchronizer, and the read data is captured at F3, which the run first checks on reads without a reset. It then places a sample reset 0.5 ns and 4 ns before each edge from F2 to F5, in a read of ``TRACK`` and in a read of a histogram word that the run writes into the SRAM model beforehand. Every read must end with ERROR or with the data from before the reset, and the sweep must give some of both. ``make read-reset-bench`` runs it on the RTL, and ``make test-read-reset-bench`` shows it failing when the response tests ready as sampled at the capture edge (``tests/cases/ready_checked_early.sed``), where the reads cut just before F3 end OKAY with 0. Without the late copy of ready that edit passes.

Reset at the histogram macros
-----------------------------

The testbench ``mds_bank_reset_tb`` lets the sample domain's reset fall 0.2 ns before a write edge of the histogram macros. Modules bound into the kit's SRAM model and gate cell find the eight histogram macros and the bank clock gate ``u_cg_hist`` by instance name. From the end of power-up, no change of ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` or ``A_DIN`` may come within 1.0 ns before a rising ``A_CLK``, and no ``A_CLK`` high pulse may be shorter than 0.4 ns. The gate's enable has the same 1.0 ns window before its clock rises, because in zero-delay simulation a change there drops or passes the whole pulse where the cell can clip it. The window is the largest setup time in the macro's slow Liberty (0.97 ns at ``A_MEN`` and ``A_WEN``) rounded up, and it covers the gate cell's (0.69 ns). The pulse limit is the macro's minimum pulse width on ``A_CLK``.

The flush runs scan three revolutions of an 8-wedge track and interrupt the flush of row 5 in the third. The clear runs scan wedges 504 to 511 three times, start ``HIST_CLEAR`` and interrupt its write of row 300. The reset comes from ``sample_rst_n``, from ``fabric_rst_n``, or from a write of ``PWR_CTRL`` with ``HOLD`` set, whose data-phase edge is placed by holding the fabric clock low, one run each (``+case=flush_sample``, ``flush_hold``, ``flush_fabric``, ``clear_sample``, ``clear_hold``, ``clear_fabric``). Each run measures the 0.2 ns between the fall of the sample domain's reset and the edge. The rows are compared with the model before the reset and with their own earlier contents after it. After an interrupted flush every row but row 5 is unchanged, and row 5 holds its earlier counts with or without the interrupted wedge's. After an interrupted clear the rows below 300 are zero, rows 300 to 302 are zero or unchanged, and every other row is unchanged.

``make bank-reset-bench`` runs the six cases on the RTL, and ``make test-bank-reset-bench`` shows all six failing when the bank sequencer takes the sample domain's reset at once (``tests/cases/bank_reset_async.sed``). In zero-delay simulation that clear also drops the bank clock gate's enable before the edge, so the macros see no edge and keep their rows, and the gate's window reports the fault.

Surviving mutants
-----------------

On the current RTL (CI of commit 5483de7, ``build/signoff/ci_function``) five mutants of the check's draw survive ``mds_tb``, the same five as on ``route-5``'s sign-off run, and the check passes its bars with 26 of 30 over all modules and 19 of 20 in control logic. No drawn mutant falls on the lines of the mends of U1 to U5. Three of the survivors are the RTL edits on which the project's own testbenches above are shown to fail. These testbenches reach inside the design, so they are not benches of the sign-off command and its mutants check does not count them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Status
   * - ``u_sw.u_cg_hist.enable`` stuck at 1 (``rtl/mds_clock_gate.sv``)
     - the bank clock runs when no bank works, which changes power only
     - survives ``mds_tb``; ``make test-gate-bench`` fails on the same edit (bank clock in IDLE after power-up)
   * - ``u_sw.u_ctrl.activity[5]`` stuck at 1 in the drain count (``rtl/mds_sw_ctrl.sv``)
     - the datapath clock gate stays open while the scan is armed, which changes power only
     - survives ``mds_tb``; ``make test-gate-bench`` fails on the same edit (datapath clock in WAIT with no input)
   * - ``u_sw.u_mbist.pattern[0]`` stuck at 0 (``rtl/mds_mbist.sv``)
     - the checkerboard elements write and compare 0x5555...5 in every row, so faults between vertically adjacent cells go unseen; the histogram contents after BIST are undefined by the Interface chapter, so no read-back may test it
     - survives ``mds_tb``; ``make test-bist-fault-bench`` fails on the same edit (``+fault=h3``)
   * - ``u_aon.u_ahb.transfer`` stuck at 0 as a condition in the logic of ``ahb_hresp`` (``rtl/mds_ahb.sv``)
     - the response is not cleared when a transfer is taken while the slave holds ``ahb_hreadyout`` low. Every path that opens a data phase pulls ``ahb_hreadyout`` low, and while it is high ``ahb_hresp`` is cleared anyway. AHB-Lite rules the case out, because the interconnect returns the addressed slave's own low ``HREADYOUT`` on ``ahb_hready``
     - survives, a listed miss: no legal transfer shows it, and the check's proof allows any input. A random simulation of ``mds_ahb`` alone over 200,000 cycles found no differing cycle with ``ahb_hready`` equal to ``ahb_hreadyout``, and 6,588 with it driven freely
   * - ``u_sw.u_region.wedge_end`` without reset (``rtl/mds_region.sv``)
     - after a sample reset a stale wedge end stays high until the first edge of the gated datapath clock, while the region buffer on the free clock has its wedge count and ``region_valid`` at their reset values, so it queues, withdraws and drops nothing; the first datapath edge loads the real value before ``region_valid`` can rise
     - survives, a listed miss: equivalent by this reasoning, but the check's proof did not finish; a monitor in a mutated copy saw the stale wedge end in the ``resets`` run, which still passed

Checks of the layout
--------------------

The sign-off command runs the bench on the RTL and on both netlists, and judges coverage, mutants, equivalence, crossings, timing and the layout. The project's own checks cover what it does not measure. ``make signoff`` runs each of them on the final database after the command, and each has a ``test-`` target that runs it on an input damaged by a file in ``tests/cases/`` and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Damaged input
   * - ``snapshot-hold``
     - The histogram unit alone in Verilator with assertions on. A run closes wedges 0 to 2 with strobes and wedge 3 with a STOP close 1, 2, 3, 4 or 32 cycles after the last strobe close, with no histogram read or with one started 1 to 3 cycles before that strobe close, twice over so that rows accumulate. Every row of every macro must hold the counts of the closes to it, and the assertion beside the bank sequencer must hold, on which the constraints' one false hold path inside a clock, from the snapshot to the macros' ``A_DIN`` (``constraints/mds_exceptions.sdc``), rests. The same assertion runs in every bench run on the RTL. The check runs on the RTL, in CI and in ``make signoff``
     - the snapshot loaded at every close, also while the flush before it still has to write it (``snapshot_every_close.sed``)
   * - ``gate-bench``
     - ``mds_gate_tb`` on the RTL: the root gated clocks run and stop as the specification's gate enables say (see Clock gates). Runs in CI and in ``make signoff``
     - the drain count's bit 5 stuck at 1, and the bank gate's enable held high (``drain_stuck.sed``, ``bank_gate_open.sed``)
   * - ``taps-bench``
     - The ``taps`` run of ``mds_tb`` on a copy of the RTL whose ``mds_pkg`` has 10 taps (``scripts/rtl_bench.sh`` with ``MDS_TAPS``), so that ``TAP[8]`` and ``TAP[9]``, which the package's 6 taps leave out, are written and read back. Only that run is made on the copy. Runs in CI and in ``make signoff``
     - the configuration range ending at ``TAP[7]`` (``config_range_short.sed``)
   * - ``bist-fault-bench``
     - ``mds_bist_fault_tb`` on the RTL: BIST of both domains flags a cell disturb fault in H3 or L1, and passes without it (see Cell disturb fault). Runs in CI and in ``make signoff``
     - the checkerboard's phase bit stuck at 0 (``checkerboard_stuck.sed``)
   * - ``read-reset-bench``
     - ``mds_read_reset_tb`` on the RTL: a sample reset placed before each fabric edge of a sample-side read, with ready falling one fabric cycle late at the fabric side, ends every read with ERROR or the data from before the reset (see Reset against a read). Runs in CI and in ``make signoff``
     - the response tests ready as sampled at the capture edge (``ready_checked_early.sed``)
   * - ``bank-reset-bench``
     - ``mds_bank_reset_tb`` on the RTL: a sample reset, a ``HOLD`` write or a fabric reset 0.2 ns before a write edge of a flush or of ``HIST_CLEAR`` changes no histogram macro input within its setup window and keeps every row (see Reset at the histogram macros). Runs in CI and in ``make signoff``
     - the bank sequencer reset at once by the sample domain's reset (``bank_reset_async.sed``)
   * - ``test-access-latency``
     - The wait states of sample-side accesses while no histogram pass runs, checked in every run of ``mds_tb`` by the sign-off command's bench check (see Wait states of sample-side accesses). The target runs ``idle`` on the damaged copy only. Runs in CI and in ``make signoff``
     - the acknowledge one more fabric cycle late at the response (``acknowledge_late.sed``)
   * - ``test-clear-read``
     - Histogram reads during a clear, the histogram BIST and a flush, checked in the ``mbist`` and ``stop`` runs of ``mds_tb`` by the sign-off command's bench check (see Histogram reads during a pass). The target runs those runs on the damaged copies only. Runs in CI and in ``make signoff``
     - a waiting histogram read ends the clear at the row that it has reached (``clear_ends_at_read.sed``), is served during the BIST (``bist_read_served.sed``), or drops the flush's write (``flush_dropped_by_read.sed``)
   * - ``scan-shift``
     - shifts a pattern through every chain of the netlist in Icarus and compares what comes out
     - one chain miswired (``scan_broken.tcl``)
   * - ``four-state``
     - From power-up with every flop unknown, both resets at their minimum length leave no output unknown. The rail is then cut in the documented power-down order and every VDD_SW net is forced to X. Through bus traffic, read-channel noise, the ``ISOLATED`` interrupt and a BIST of L0 and L1 with its ``BIST_DONE`` interrupt, no output and no always-on flop is unknown. The rail then returns with every switched flop unknown and the histogram macros holding arbitrary contents, and the power-up sequence, the sample-side reset values, a histogram clear and a scan into the list leave none unknown either
     - the clamp of ``sample_ready`` with its enable tied low (``four_state_bad.tcl``)
   * - ``mbist-sim``
     - March C- and checkerboard of all ten macros through their BIST ports, both controllers at once, in Icarus on the final netlist with the kit's SRAM model. Both pass flags, both cycle counts from 7,168 to under 10,000, the ``BIST_DONE`` interrupt, the writes of each pattern and the reads counted at every macro's BIST pins, and ``A_BIST_EN`` changing only with both macro ports idle at the clock edges on either side
     - a data output bit stuck at 1 in H5 and at 0 in L1 (``mbist_stuck_bit.tcl``)
   * - ``tm2-spacing``
     - TopMetal2 lines wider than 5 um keep 5 um from lines that run beside them for over 50 um (TM2.bR), pins and straps included
     - a drawn pair 4 um apart and near misses that must pass (``tm2_bad.py``)
   * - ``utilization``
     - die and core size, cell and macro area, utilization, and the die at 1.5:1 within 2%
     - the die made square (``utilization_bad.tcl``)
   * - ``domains-count``
     - every cell inside the fence, taps and fill included, on VDD_SW and every cell outside on VDD
     - one switched cell moved to VDD (``domains_bad.tcl``)
   * - ``antenna-domains``
     - no antenna diode on VDD_SW whose net has an input port or a driver off VDD_SW
     - such a diode added (``antenna_bad.tcl``)
   * - ``clock-tree``
     - insertion delay and skew per branch at the slow and fast corners, sample-clock cells only on VDD_SW and fabric-clock cells only on VDD, fanout of every clock net at most 8
     - a fabric-clock buffer put into the switched group (``clock_tree_bad.tcl``)
   * - ``idle-power``
     - standard-cell power of the ``idle`` run against the ``workload`` run on the final netlist, at most 15%
     - the datapath clock gate held open (``power_gate_open.tcl``)
   * - ``ir-maps``
     - static drop maps of VDD and VDD_SW at 1.25 times the workload's power, and the drop during BIST
     - supply taps cut (``power_taps_cut.tcl``)

Interpretations
---------------

The bench relies on these readings of the specification.

- The detectors run on words in WAIT, but flag and count nothing there. The stimulus ends WAIT with at least 19 words whose error is zero and starts SCAN with a word whose envelope is above the dropout level, so the results are the same if the detectors were instead held until the first strobe.
- ``STOP`` is written only after the last word has left the pipeline, so no word is near the command, except in the ``stop`` run. There every cycle of the scan has a valid word, so the first word that the ``STOP`` cut off is the first strobe's cycle plus ``WORDS``. The model sees the scan up to that cycle. A strobe in that cycle is taken as cut off, which gives the same rows and list as a strobe that opens an empty wedge.
- A histogram clear or BIST runs from its command until the bench reads ``CLEAR_BUSY`` and ``BIST_BUSY`` low.
- Resets and strobes are kept apart except where a run sweeps a reset across a strobe. There the model marks the flushed histogram row as unknown and takes the completed passes from ``LIST_GENERATION``.
- A region buffer that fills or a record queue that fills is not modelled. The runs keep both from filling, and ``REGION_DROPS`` then counts only regions past the 64th of a wedge.
