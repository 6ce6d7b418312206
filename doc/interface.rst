Interface
=========

Zhytomyr-MDS is seen from outside through three groups of ports. The read channel delivers samples on the west edge, the fabric reaches the registers, histograms and defect list through a 32-bit AHB-Lite slave on the south edge, and a tester drives the scan and test ports. This chapter gives everything that can be observed at those ports. The arithmetic of the datapath is in the Datapath chapter of the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``sample_clk``
     - in
     - 1
     - 
     - Sample clock, 120 MHz (ADC rate over four). It may stop only while ``HOLD`` is set and ``PWR_STATUS.ISOLATED`` reads 1
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - Sample domain reset, active low
   * - ``rc_data``
     - in
     - 24
     - sample
     - Four signed 6-bit samples, earliest in bits 5:0, lane k in bits 6k+5:6k
   * - ``rc_valid``
     - in
     - 1
     - sample
     - ``rc_data`` holds a word
   * - ``rc_wedge``
     - in
     - 1
     - sample
     - Servo-wedge strobe, one cycle, marks the start of a wedge
   * - ``fabric_clk``
     - in
     - 1
     - 
     - HCLK, 100 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - HRESETn, asserted asynchronously, released synchronously to ``fabric_clk``
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 56
     - fabric
     - AHB-Lite slave inputs (HSEL, HADDR[15:0], HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - Level interrupt, high while any enabled status bit is set
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Opens every clock gate, takes resets straight from their ports, forces the clamps and the hold bit off
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_sw_in``, ``scan_sw_out``
     - in, out
     - 8 each
     - sample
     - Scan chains of the switched domain
   * - ``scan_aon_in``, ``scan_aon_out``
     - in, out
     - 2 each
     - fabric
     - Scan chains of the always-on domain

``test_mode`` and ``scan_en`` must be low in functional operation. ``scan_sw_out`` leaves through the clamps and reads 0 while the clamps are on.

Read channel
------------

One word is accepted in every cycle in which ``rc_valid`` is high, without back pressure. A cycle with ``rc_wedge`` high marks the start of a wedge. A word in the same cycle as the strobe is the first word of the new wedge. A wedge holds at most 8,191 words. The strobe may come in any cycle, with ``rc_valid`` high or low, and must be at least 32 cycles after the previous strobe. Words and strobes are ignored while the scanner is idle.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]`` only. Every access must be a 32-bit word access (``ahb_hsize`` = 2) at an address with bits 1:0 clear. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY, and every other transfer has at least one wait state. Other than a list clear, a write to an always-on register takes effect at the clock edge that ends the first cycle of its data phase, and a read of one returns the value that the register holds in that cycle. The same-cycle rules of Requests that meet count from that edge. ERROR is the usual two-cycle AHB response. While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low from the moment the reset is asserted, also when it falls in the middle of an ERROR response.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Space
     - Access
   * - 0x0000 to 0x00FF
     - Always-on registers
     - Read and write as the register table gives
   * - 0x0100 to 0x01FF
     - Sample-side registers
     - Read and write, ERROR unless the sample domain is available
   * - 0x1000 to 0x1FFF
     - Active defect-list bank, 512 entries of 8 bytes
     - Read only
   * - 0x8000 to 0xFFFF
     - Histograms, macros H0 to H7, each 512 rows of 8 bytes
     - Read only, ERROR unless the sample domain is available

An access answers ERROR when it is a write to list or histogram space, has a size other than a word, is misaligned, or falls on an address that no table below lists. An aligned word read of an always-on register or of the list never answers ERROR.

The sample domain is available when the synchronized ready level is high, the clamps are off (``PWR_STATUS.ISOLATED`` = 0) and the hold bit is clear. A sample-side register access waits for the sample domain with 9 or 10 wait states and a histogram read with 13 or 14, at the nominal clocks and while no histogram flush or clear pass is running. A running pass adds more. If ready falls while the transfer waits, it ends with ERROR.

Defect-list reads wait with wait states while a merge pass or a list clear is running and complete after it. A list read of an index at or above ``LIST_COUNT`` returns 0.

Always-on registers
-------------------

Reset values apply after ``fabric_rst_n``. W1C bits are cleared by writing 1. Bits not listed read 0 and ignore writes. Writes to RO registers are ignored and answered with OKAY, and the W registers (``LIST_CTRL``, ``BIST_CTRL``) read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x4D445301
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - 3:0
     - RO
     - TAPS
     - Number of equalizer taps
   * - 0x008
     - ``PWR_CTRL``
     - 0 ``CLAMP``, 1 ``HOLD``
     - RW
     - 0x3
     - ``CLAMP`` requests the clamps on. ``HOLD`` holds the sample domain in reset. Writing ``CLAMP`` = 0 withdraws a waiting request. A write of ``CLAMP`` = 0 in the very cycle in which a waiting request takes effect still turns the clamps on for one fabric cycle, which raises the ``ISOLATED`` event and resets the sample domain as any clamp does
   * - 0x00C
     - ``PWR_STATUS``
     - 0 ``ISOLATED``, 1 ``READY``, 2 ``CLAMP_PENDING``, 3 ``DRAINED``
     - RO
     - 0x1
     - ``ISOLATED`` is the clamp enable itself. ``READY`` is the synchronized ready level. ``CLAMP_PENDING`` is set while a clamp request waits. ``DRAINED`` is the synchronized drained level of the sample domain
   * - 0x010
     - ``IRQ_STATUS``
     - 0 ``PASS_DONE``, 1 ``LIST_OVERFLOW``, 2 ``ISOLATED``, 3 ``PASS_ABORT``, 4 ``BIST_DONE``
     - W1C
     - 0
     - Set by the events of the same names
   * - 0x014
     - ``IRQ_ENABLE``
     - 4:0
     - RW
     - 0
     - ``irq`` = OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``
   * - 0x018
     - ``LIST_COUNT``
     - 9:0
     - RO
     - 0
     - Entries in the active bank, 0 to 512
   * - 0x01C
     - ``LIST_GENERATION``
     - 31:0
     - RO
     - 0
     - Counts bank swaps and list clears
   * - 0x020
     - ``LIST_OVERFLOW``
     - 15:0
     - RW
     - 0
     - Entries dropped by truncation at 512, saturating. Any write clears it
   * - 0x024
     - ``LIST_CTRL``
     - 0 ``CLEAR``
     - W
     - 0
     - Writing 1 empties the list (count 0, generation incremented) once any pass in progress has ended. The write completes with wait states once the list is empty
   * - 0x028
     - ``MERGE_LAST``
     - 15:0
     - RO
     - 0
     - Fabric cycles of the last completed pass
   * - 0x02C
     - ``MERGE_MAX``
     - 15:0
     - RW
     - 0
     - Longest completed pass since reset or the last write. Any write clears it
   * - 0x030
     - ``MERGE_STATUS``
     - 0 ``BUSY``, 3:1 ``QUEUED``, 4 ``BANK``
     - RO
     - 0
     - Pass running, wedge records in the queue including the one being merged, active bank
   * - 0x034
     - ``BIST_CTRL``
     - 0 ``START``
     - W
     - 0
     - Starts BIST of L0 and L1. Ignored unless the merge is idle, the record queue is empty and no BIST of L0 and L1 runs. List reads wait while it runs. ``LIST_COUNT`` is kept, so firmware clears the list afterwards
   * - 0x038
     - ``BIST_STATUS``
     - 0 ``DONE``, 1 ``FAIL``, 2 ``BUSY``, 31:16 ``CYCLES``
     - RO
     - 0
     - Result of the last run of L0 and L1, in fabric cycles

Sample-side registers
---------------------

These live in the sample domain and are reached through a handshake across the clock boundary. Reset values apply after any reset of the sample domain (``sample_rst_n``, the hold bit or a fabric reset). Bits not listed read 0 and ignore writes, and writes to ``SCAN_STATUS`` and ``BIST_CYCLES`` are ignored. Configuration registers (0x108 to 0x13C + 4 × ``TAPS``, which ends at the last ``TAP``) take writes only while ``SCAN_STATUS.STATE`` is IDLE. A write at another time completes with OKAY and is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Description
   * - 0x100
     - ``SCAN_CTRL``
     - 0 ``START``, 1 ``STOP``, 2 ``HIST_CLEAR``, 3 ``BIST_START``
     - 0
     - Commands, write 1 to issue, read 0. Write one command at a time, or ``START`` with ``STOP``. Other combinations have no defined outcome
   * - 0x104
     - ``SCAN_STATUS``
     - 1:0 ``STATE``, 2 ``CLEAR_BUSY``, 3 ``BIST_BUSY``, 4 ``BIST_DONE``, 5 ``BIST_FAIL``, 15:8 ``REGIONS_QUEUED``
     - 0
     - ``STATE`` is 0 IDLE, 1 WAIT (started, waiting for a strobe), 2 SCAN, 3 DRAIN. ``REGIONS_QUEUED`` (0 to 128) counts the regions written to the region buffer that the read side has not yet fetched, as its synchronized read pointer shows. Regions in the read side's four-entry prefetch count as fetched
   * - 0x108
     - ``TRACK``
     - 19:0
     - 0
     - Track number written into the wedge records of the next scan
   * - 0x10C
     - ``WEDGE_START``
     - 8:0
     - 0
     - Number given to the first wedge after START
   * - 0x110
     - ``WEDGES_PER_TRACK``
     - 9:0
     - 512
     - Wedge numbers wrap from this value minus one to 0. Values 0 and above 512 act as 512. A wedge numbered at or above this value is also followed by 0
   * - 0x114
     - ``EQ_CTRL``
     - 3:0 ``MU_SHIFT``, 8 ``ADAPT``
     - 0x008
     - Step size and adaptation enable
   * - 0x118
     - ``ENERGY_THRESHOLD``
     - 20:0
     - 0x4000
     - Energy flag when the window sum is above this value
   * - 0x11C
     - ``ENERGY_SHIFT``
     - 4:0
     - 10
     - Right shift of the window sum that gives bin and severity. Values above 20 act as 20
   * - 0x120
     - ``ENVELOPE_CTRL``
     - 3:0 ``DECAY``, 15:8 ``DROPOUT_RUN``
     - 0x1004
     - Envelope decay shift and dropout run length in words
   * - 0x124
     - ``ENVELOPE_LEVELS``
     - 9:0 ``DROPOUT_LEVEL``, 25:16 ``ASPERITY_LEVEL``
     - 0x01C00040
     - Dropout below, thermal asperity above
   * - 0x128
     - ``DRIFT_THRESHOLD``
     - 16:0
     - 0x200
     - Drift flag when the tap distance is above this value
   * - 0x12C
     - ``REGION_CTRL``
     - 7:0 ``GAP_LIMIT``, 11:8 ``FLAG_ENABLE``
     - 0xF08
     - Unflagged words that close a region (0 acts as 1), and the flags that count (bit 0 energy, 1 dropout, 2 asperity, 3 drift)
   * - 0x130
     - ``REGION_DROPS``
     - 15:0
     - 0
     - Regions dropped, saturating. A write in IDLE clears it
   * - 0x134
     - ``WORDS``
     - 31:0
     - 0
     - Words binned since reset, wrapping. A write in IDLE clears it
   * - 0x140 + 4i
     - ``TAP[i]``
     - 11:0
     - see text
     - Coefficient i, i = 0 to TAPS-1, signed, eight fraction bits. Reads give the current coefficient. A write sets the coefficient and clears its fraction
   * - 0x180
     - ``BIST_CYCLES``
     - 15:0
     - 0
     - Sample cycles of the last BIST run of H0 to H7

After reset ``TAP[0]`` is 256 (1.0) and every other tap is 0. Offsets in 0x100 to 0x1FF that the table does not list, and ``TAP[i]`` with i at or above TAPS, answer ERROR.

Scan commands
-------------

``START`` from IDLE clears the equalizer's sample history, the energy window, the envelope and the dropout run, and enters WAIT. The equalizer runs and adapts on valid words in WAIT, but nothing is counted or flagged. The next strobe enters SCAN. At that strobe the wedge number becomes ``WEDGE_START``, the track number is taken from ``TRACK``, and the drift snapshot is taken from the current coefficients. Each later strobe closes the wedge that was open, flushes its histogram row and writes its wedge record, and the wedge number advances by one, wrapping at ``WEDGES_PER_TRACK``.

``STOP`` in WAIT or SCAN stops input at once. Words captured after the command are ignored. The block enters DRAIN, keeps its datapath clock on, lets the words in the pipeline finish, closes the open region, flushes the open wedge's histogram row and writes its wedge record as a strobe would, and returns to IDLE. ``START`` outside IDLE and ``STOP`` in IDLE or DRAIN are ignored.

``HIST_CLEAR`` in IDLE writes zero to every row of H0 to H7 in 512 cycles, with ``CLEAR_BUSY`` high meanwhile. ``BIST_START`` in IDLE runs March C- and checkerboard on H0 to H7 (see Memory BIST in the specification), after which their contents are undefined and must be cleared. Both commands are ignored outside IDLE or while the other runs. ``START`` is ignored while either runs and in the same write as either, so ``STATE`` stays IDLE.

Defect list
-----------

A defect-list entry is 64 bits, read as two words at 0x1000 + 8n (bits 31:0) and 0x1000 + 8n + 4 (bits 63:32).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:44
     - track
     - Track number
   * - 43:35
     - wedge
     - Wedge number
   * - 34:22
     - offset
     - First word of the region, counted from the wedge strobe
   * - 21:10
     - length
     - Words from the first to the last flagged word, 1 to 4,095
   * - 9:6
     - type
     - Flags seen in the region: bit 0 energy, 1 dropout, 2 thermal asperity, 3 drift
   * - 5:0
     - severity
     - Largest word severity in the region

Entries are sorted by the 42-bit key {track, wedge, offset}. A read of an entry's low word also latches its high word, replacing any earlier latch. Only the first read of that entry's high word after its low word returns the latched value, even if the list has changed in between, and it is answered without waiting for a pass or BIST. Every other high-word read returns the bank's current contents. Firmware that needs a consistent view reads ``LIST_GENERATION`` before and after the list.

Histograms
----------

Macro Hm is read at 0x8000 + 0x1000m + 8w (bits 31:0) and + 4 (bits 63:32), with row w the wedge number. H0 to H3 hold the error-energy histogram and H4 to H7 the envelope histogram. Bin 4(m mod 4)+j of the histogram sits in bits 16j+15:16j of row w. Each bin is a 16-bit count that saturates at 65,535.

Interrupt
---------

``irq`` is a registered level, one cycle after the status bit. Status bits are set by these events.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - ``PASS_DONE``
     - A merge pass swapped banks
   * - ``LIST_OVERFLOW``
     - A pass dropped at least one entry at the 512-entry limit
   * - ``ISOLATED``
     - A clamp request took effect. A write of ``CLAMP`` = 1 while the clamps are already on raises no event
   * - ``PASS_ABORT``
     - A pass was abandoned because the ready level fell
   * - ``BIST_DONE``
     - BIST of L0 and L1 finished

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A list read during a merge pass
     - Held with wait states until the pass ends, then served from the new active bank
   * - A list clear during a pass
     - Held until the pass ends, then applied
   * - A list clear during the BIST of L0 and L1
     - Applied at once
   * - A list high-word read after its low word, with a swap in between
     - Returns the latched high word of the entry that was read
   * - A histogram read during a flush or clear pass
     - Served after it
   * - A histogram flush and a histogram read in the same cycle
     - The flush goes first
   * - A ``STOP`` that takes effect a few cycles after a strobe
     - The wedge that the strobe closed and the wedge that the ``STOP`` closed are each flushed into their own row, in that order
   * - A histogram read during the histogram BIST
     - Held until the BIST ends, then served. The contents are undefined
   * - A tap write while scanning
     - Ignored, because configuration takes writes only in IDLE
   * - ``START`` and ``STOP`` in one write
     - ``STOP`` wins and ``START`` is ignored
   * - A clamp request while the sample domain still holds data
     - Waits until the sample domain is drained, the record queue is empty and the merge is idle, then applies
   * - A clamp request while ready is low
     - Applies at once
   * - A wedge strobe during DRAIN
     - Ignored
   * - A list read or clear waiting when a pass is ready to start
     - The bus access goes first, then the pass starts
   * - A status event and a write-1-to-clear of the same ``IRQ_STATUS`` bit in one cycle
     - The event wins and the bit stays set
   * - A write to ``LIST_OVERFLOW`` or ``MERGE_MAX`` in the cycle a pass changes it
     - The write wins
   * - A region when the region buffer is full, or when 64 regions of its wedge are in the buffer
     - Dropped and counted in ``REGION_DROPS``
   * - A wedge end when the wedge-record queue is full
     - The wedge's regions are withdrawn from the buffer and counted in ``REGION_DROPS``

Resets
------

``sample_rst_n`` and ``fabric_rst_n`` are asserted asynchronously. ``fabric_rst_n`` must be released synchronously to ``fabric_clk`` as AHB requires for HRESETn. ``sample_rst_n`` may be released at any time. Each must be held low for at least 4 cycles of its own clock, with that clock running.

A fabric reset alone returns every always-on register to its reset value, empties the list (count 0), abandons any pass, sets ``CLAMP`` and ``HOLD``, and through the hold bit resets the sample domain too. The histogram macros keep their contents. The address phase of the AHB slave is reset straight from ``fabric_rst_n``, so a transfer in the first cycle after its release is captured and held with wait states until the rest of the always-on logic has left reset (two cycles).

A sample reset alone returns every sample-side register to its reset value, returns the scanner to IDLE, and empties the region buffer and the wedge-record queue. Regions of wedges whose passes had not started are lost, and a pass in progress is abandoned without swapping banks (``PASS_ABORT``). The list, its count and the histograms are kept. A histogram flush or clear pass stops at a clock edge, so at most the interrupted wedge's counts are missing, and a clear pass that was cut short must be repeated. A waiting sample-side access ends with ERROR. The sample domain leaves reset only after the always-on side has seen the ready level low, so a short sample reset is never missed by the fabric side.

The sample domain is also held in reset while the clamps are on, so clamping and unclamping with the rail up can never leave the two halves of a crossing out of step. The ready level rises about 6 sample cycles plus 3 fabric cycles after the last of ``sample_rst_n`` release, ``HOLD`` clear, ``CLAMP`` clear and the fabric side's ready seen low. ``PWR_STATUS.READY`` and ``PWR_STATUS.DRAINED`` reach the fabric side through a clamp and a two-flop synchronizer. They read 0 from two fabric cycles after ``ISOLATED`` sets for as long as the clamps stay on.

Power sequences
---------------

Power-down. Write ``SCAN_CTRL.STOP`` and wait for ``STATE`` = IDLE, write ``PWR_CTRL.CLAMP`` = 1 and wait for ``PWR_STATUS.ISOLATED`` (or its interrupt), then write ``HOLD`` = 1 and let the power IC cut VDD_SW. The clamp request waits on its own for the sample domain to drain, the record queue to empty and the merge to go idle, so every region of the last wedge is in the list before the clamps close. The list stays readable with the rail off.

Power-up. Raise VDD_SW with ``CLAMP`` and ``HOLD`` set, write ``HOLD`` = 0, write ``CLAMP`` = 0, then wait for ``PWR_STATUS.READY``. A sample-side access before READY answers ERROR. Sample-side registers are then at their reset values. A ``HIST_CLEAR`` is needed before histograms are meaningful, because macro contents are lost with the rail.

In test mode the clamps and the hold bit are forced off and each domain's reset comes straight from its port.
