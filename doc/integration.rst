Petropolis-PWE integration notes
================================

Petropolis-PWE is delivered as one flat layout with its own 88-pad ring and seal ring, so you place it as a die, not as a block. The behaviour at the pins and in the registers is in the Petropolis-PWE interface document. A figure below names the run that made it. Run r18 is the last whole run of the flow and of the sign-off command, recorded from a clean checkout for release 1.3; its layouts, its sign-off figures and its own checks' reports are equal to those of r17, the run of release 1.2, so a figure named r17 below holds for r18 too. The layout handed off with releases 1.2 and 1.3 is the frozen flow's routed layout with a functional ECO of the recovery loop's reference made on it (see "Release 1.2"); the figures below are that layout's, from r17 and r18 and from the power run p05 on r17's build, unless a line names another run. The design is not signed off (see "Open items").

Release 1.2
-----------

Release 1.2 changes what a packet header measures, as an ECO on the routed layout; the RTL of the frozen flow and its layout stay as they were, and the change is kept as a patch beside them.

- The port position that a header samples for the recovery loop is the bit on the line. In the cycle of the NCO's carry it is the next bit, and past a frame's last bit (255 for E1, 192 for T1) bit 0 of the next frame. Before, about one arrival in 56 on E1 and one in 74 on T1 measured one bit early, which with window 0 and history 1 moved the increment by ``kp``.
- A port that is provisioned again takes its last taken frame from the restarted frame count. A header checked before the port's transmit side starts finds the port at frame 0, bit 0, and one checked before its first take is placed on frame 0, never on a take from before the port went down. You no longer need to soft-reset a port before provisioning it again; before, ``NCO_FREQ`` could step by up to 32,767 times ``kp`` / 256 when you did not.
- No register was added, so the scan chains, the clock tree and every placed cell stay as they were. The ECO added 493 cells (353 in the new logic, 140 by its timing repair), removed the 104 that fed only the old logic, and rerouted 1,179 nets by sign-off's count (run r17). The paths into the changed registers lost slack (worst 2.239 ns before, 1.056 ns after, at slow) but stay above the design's worst path, the assembly buffer's read (0.980 ns, run r17).
- The Liberty views are never more optimistic than sign-off at any port (run v01).

Die and pads
------------

The die is 3,058 by 2,790 um. The pad row starts 140 um inside the die edge, behind the seal ring and the 70 um bond pads, and the core starts 370 um inside it. The ring holds 40 input pads, 32 output pads, five VDD and five VSS core supply pads and three IOVDD and IOVSS pairs. Every output pad is the kit's 16 mA cell, because the 4 mA cell misses the 12 ns output budget into 10 pF.

Ports 1 to 3 sit on the west edge, ports 4 to 6 on the east, the MII on the north, and ports 7 and 8 with the clock, reset, SPI and test pins on the south. The pinout lists the pads counterclockwise from the west end of the south edge. A location is the pad's centre along its edge and the pad row's distance from the die's origin. The table is generated from the final DEF by ``scripts/pinout.py``. The pad ring is fixed, so the closure run does not move a pad.

.. include:: pinout.rst

Supplies
--------

The core runs from VDD at 1.2 V nominal (1.08 V at the slow corner) and the pad drivers from IOVDD at 3.3 V nominal. Bond every supply pad.

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 12 12 12 18 46

   * - Supply
     - Pads
     - Edges
     - Pad numbers
     - Feeds
   * - VDD
     - 5
     - all four
     - 7, 32, 56, 66, 82
     - The core ring and the core grid on Metal5, TopMetal1 and TopMetal2, and through Metal5 straps the supply pins of the ten memories.
   * - VSS
     - 5
     - all four
     - 19, 41, 48, 59, 73
     - The same ring, grid and memories as VDD.
   * - IOVDD, IOVSS
     - 3 pairs
     - east, north, west
     - 33 and 40, 58 and 57, 81 and 74
     - The pad ring's IO rails, which run round the whole ring and supply the drivers of all 72 signal pads.

Every core supply pad feeds the core ring directly by a strap of its own: the north and south pads (56, 66, 59, 48, 7 and 19) by straps onto the ring, and the west and east ones (82, 73, 32 and 41) by TopMetal2 bars across it. The static IR drop in run r17 was VDD 0.323% and VSS 0.370% at the parallel-BIST power (sign-off), and VDD 0.605% and VSS 0.776% at 1.25 times that power (own check), against the specification's 2%.

Clocks and reset
----------------

Drive ``clk`` at 115 MHz. The two MII clocks come from the PHY at 25 MHz and need no relation to ``clk`` or to each other. The line clocks may have any phase and may wander within the E1 or T1 tolerance, since every line input is synchronized into ``clk``. Every asynchronous input (line inputs, SPI, ``rst_n`` and ``bist_start``) must hold each level for at least three ``clk`` periods (26 ns) to be seen.

Hold ``rst_n`` low for at least 200 ns with ``clk`` and both MII clocks running. That covers five MII clock periods, which the MII domains need to clear their synchronizers and their FIFO pointers. Each clock domain leaves reset within three cycles of its own clock after ``rst_n`` rises. You can start an SPI transaction as ``rst_n`` rises, provided the first ``spi_sclk`` rising edge comes at least 50 ns after ``spi_cs_n`` falls. After reset the chip is idle, and only its clock root, synchronizers and SPI front end are clocked.

The soft resets time themselves once you write their bit, and the bit reads 1 until the reset is over.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Length
   * - ``rst_n`` (pin)
     - At least 200 ns low, with all three clocks running.
   * - ``PORT_CTRL.soft_reset``
     - 32 ``clk`` cycles.
   * - ``GLOBAL_CTRL.pkt_reset``
     - 32 ``clk`` cycles after the MII transmit side acknowledges, which takes at most one frame time plus 8 MII clock periods. A packet that the packetizer has begun is first completed and sent, and no packet is started while the reset runs.
   * - ``GLOBAL_CTRL.depkt_reset``
     - 32 ``clk`` cycles after the MII receive side acknowledges, at most 8 MII clock periods.
   * - ``GLOBAL_CTRL.loop_reset``
     - 32 ``clk`` cycles.

A soft reset of a packet engine waits for its MII clock, so with that clock stopped its bit stays 1 until the clock runs again or ``rst_n`` is asserted.

Timing at the pins
------------------

The budgets below are those of the constraints that sign-off reads, one set for each mode. Every clock counts from its own pin, and the clock tree's insertion is inside the chip's budget. Sign-off times every input as driven by the kit's ``sg13g2_buf_4``, with 5% on-chip variation on cells and wires.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Modes
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``clk``
     - func, bist
     - 8.695
     - 0.261
     - 0.05
   * - ``clk``
     - shift, capture
     - 40.0
     - 1.2
     - 0.05
   * - ``mii_tx_clk``, ``mii_rx_clk``
     - every mode
     - 40.0
     - 1.2
     - 0.05

.. list-table:: Port budgets in the func and bist modes
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Clock
     - Budget
     - Load
   * - ``mii_rxd``, ``mii_rx_dv``, ``mii_rx_er``
     - ``mii_rx_clk``
     - Input delay at most 20 ns, at least 0 ns.
     -
   * - ``mii_txd``, ``mii_tx_en``
     - ``mii_tx_clk``
     - Output delay 16 ns for setup, 0 ns for hold.
     - 10 pF
   * - ``line_tx_*``, ``spi_miso``, ``bist_done``, ``bist_fail``
     - ``clk``
     - Output delay -3.305 ns for setup, so the output is valid within 12 ns of the ``clk`` edge, and 0 ns for hold. No receiver times these outputs against ``clk``: the far end samples line data and sync on ``line_tx_clk``, the SPI host on its own clock, and the BIST flags are levels.
     - 10 pF
   * - ``line_rx_*``, ``spi_*`` inputs, ``rst_n``, ``bist_start``
     - none
     - Asynchronous. Each reaches its first synchronizer stage within 8.695 ns, and hold does not apply.
     -
   * - ``test_mode``, ``scan_en``
     - none
     - Held at 0.
     -

.. list-table:: Port budgets in the shift and capture modes
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Clock
     - Budget
     - Load
   * - Every input but the clocks and test pins (scan inputs on ``line_rx_data``)
     - ``clk``
     - Input delay at most 10 ns, at least 0 ns.
     -
   * - Every output (scan outputs on ``line_tx_data``)
     - ``clk``
     - Output delay 10 ns for setup, 0 ns for hold.
     - 10 pF
   * - ``test_mode``
     - none
     - Held at 1.
     -
   * - ``scan_en``
     - ``clk``
     - Held at 1 in shift. In capture, input delay at most 10 ns, at least 0 ns.
     -

In run r17 sign-off found every port path met in every mode and corner. The clocked outputs kept 2.397 ns of setup slack at the slow corner against their 12 ns budget. The ``clk`` insertion delay was at most 2.653 ns at the slow corner, pad included (limit 3.5 ns).

Bring-up
--------

A typical start of one E1 port with one pseudowire is:

1. Write ``LOCAL_MAC`` and ``PEER_MAC``, and ``TUNNEL`` if the network needs a tunnel label.
2. Write the port's ``NCO_NOMINAL`` (0x048F1C55 for E1) and ``LOOP_GAIN``, then set ``PORT_CTRL.provision``.
3. Write the pseudowire's ``PW_TS_MASK``, both labels, and ``PW_CTRL`` with its port, frames per packet and target depth, and then set ``PW_CTRL.enable`` in a second write.
4. Select the pseudowire as the port's clock source in ``LOOP_CFG`` and set ``PORT_CTRL.loop_enable``.

To take the port down, clear ``PW_CTRL.enable`` of its pseudowires first and then ``PORT_CTRL.provision``. Poll ``PORT_STATUS`` until the port reads idle.

Test
----

Scan uses the functional pins. With ``test_mode`` at 1 every flop is on one of eight chains clocked by ``clk``, both MII domains run on ``clk``, and the root and MII clock gates are open. ``scan_en`` at 1 also opens the register-bank gates, so every flop shifts. In capture, with ``scan_en`` low, each bank gate follows its own functional enable, so a flop whose enable is low keeps its value in the capture cycle. Chain ``k`` enters on ``line_rx_data[k-1]`` and leaves on ``line_tx_data[k-1]``, and ``scan_en`` at 1 shifts. Shift at up to 25 MHz, changing the inputs 10 ns after the rising edge of ``clk`` and sampling the outputs 10 ns before it. In run r17 the chains held 10,692 flops, 1,336 or 1,337 on each chain, and a shift simulation on the final netlist passed through all eight.

Memory BIST runs a March C- test on all ten memories in parallel at full speed, with ``test_mode`` and ``scan_en`` at 0. You start it either by a rising edge on ``bist_start``, which is synchronized into ``clk``, or by writing 1 to ``GLOBAL_CTRL.bist_start`` (address 0x0001, bit 0). It finishes within 6,000 ``clk`` cycles of the moment it begins to run, and a start while it runs is ignored. A start while the packetizer builds a packet waits until that packet has entered the transmit FIFO, at most 2,800 ``clk`` cycles with ``mii_tx_clk`` running at 25 MHz, so that the frame on the MII is completed. While it runs, ``GLOBAL_STATUS[0]`` reads 1 and no packet is sent or committed.

.. list-table:: BIST results
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Meaning
   * - ``bist_done``
     - Rises when BIST ends and stays high until the next start or reset. It is a copy of ``GLOBAL_STATUS[1]``.
   * - ``bist_fail``
     - High with ``bist_done`` when at least one memory failed. It is a copy of ``GLOBAL_STATUS[2]``, and ``BIST_RESULT`` names the failing memories (bits 0 to 7 the jitter buffers of ports 1 to 8, bit 8 the assembly buffer, bit 9 the minima history).

BIST leaves the memories' contents undefined, so every pseudowire loses its lock and its arrival marks. In run r17, BIST of all ten macros passed in simulation on the final netlist.

Scan patterns
~~~~~~~~~~~~~

The stuck-at patterns for the standard cells are in ``build/atpg/pwe_chip.stil``, which ``make atpg`` writes from the final netlist of the ECO's layout. The file is STIL (IEEE 1450) and follows the test protocol of the interface document's section "Scan": the procedures ``load_unload``, ``capture`` and ``capture_reset``, the macro ``test_setup``, one 40 ns waveform table and the eight chains with their cells from scan input to scan output. Every load and unload string holds 1,337 bits. On the chains of 1,336 cells the first bit of a load falls out at the scan output and the last strobe of an unload is X. The first pattern is a chain test, which loads a pseudo-random flush and checks it on the next unload. Run r18 gave the figures below, with the same pattern file as run t01:

.. list-table:: Scan patterns, run r18
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Patterns
     - 3,701 (13 of them reset captures), after the chain test
   * - Test time per chip at 40 ns
     - 198.3 ms (4,956,991 cycles)
   * - Stuck-at faults
     - 422,202 (296,841 after collapsing by equivalence)
   * - Test coverage
     - 96.86% (specification: at least 95%)
   * - Fault coverage
     - 95.29%

Every pin of every logic, clock-tree and pad cell carries a stuck-at-0 and a stuck-at-1 fault. Test coverage counts the detected faults over all but the untestable ones (tied and redundant), and fault coverage over all faults.

.. list-table:: Faults by class, run r18
   :header-rows: 1
   :widths: 28 14 14 44

   * - Class
     - Faults
     - Collapsed
     - Meaning
   * - Detected by the patterns
     - 269,632
     - 180,083
     - Detected by the patterns, at a strobed output or an unmasked scan cell
   * - Detected by the chain test
     - 132,676
     - 103,584
     - Detected by the chain test, decided fault by fault by simulating the flush
   * - Tied
     - 2,481
     - 2,220
     - Needs ``test_mode`` at 0 or a tie cell at its other value (untestable)
   * - Redundant
     - 4,364
     - 4,229
     - Proved untestable even with every memory output free and every memory input observed, or on a net that reaches nothing (untestable)
   * - Blocked by a macro
     - 12,973
     - 6,649
     - Testable only through a memory, so not detected
   * - Aborted
     - 76
     - 76
     - Undecided, so not detected: a scan enable stuck at 0 that shift excites but neither flush shows

The memories are black boxes for the patterns, and they hold the coverage back. A fault blocked by a macro can only be seen through a memory's read data or at a memory's input pins. Its five lowest units are:

.. list-table:: Test coverage of the five lowest units, run r18
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - Faults
     - Blocked by a macro
     - Test coverage
     - Fault coverage
   * - ``u_asm_buffer``
     - 2,232
     - 717
     - 65.06%
     - 59.81%
   * - ``u_mbist``
     - 7,986
     - 1,852
     - 76.79%
     - 76.77%
   * - ``port[0]``
     - 14,702
     - 1,559
     - 89.26%
     - 88.21%
   * - ``port[4]``
     - 14,036
     - 1,287
     - 90.68%
     - 89.60%
   * - ``port[1]``
     - 14,072
     - 1,267
     - 90.88%
     - 89.75%

A memory bypass in test mode, which would pass each memory's data input to its read data with ``test_mode`` at 1, would make most of these faults testable. The 12,973 faults blocked by a macro are 3.1% of all faults, so such a bypass could raise the test coverage by up to 3.1 points. It would change the layout, so the patterns of this release leave the memories out.

``make check-patterns`` simulates every pattern of the file on the final netlist with the kit's cell models and compares every unmasked strobe. In run r18 all 3,702 patterns (the chain test and 3,701 captures) passed: 3,701 runs with the scan cells loaded and read directly, and 4 runs shifted whole through the chains at the pins. Each of the 121 injected faults made a pattern fail (432 s).

Power
-----

Power depends on the activity at the pins, so each figure holds for the activity given with it. In every run below the line clocks toggle at their line rate on all eight ports, the MII clocks run at 25 MHz and SPI is quiet after configuration. The figures come from the project's own power check at the slow corner, on the final netlist with the slow corner's extracted parasitics.

.. list-table:: Power by workload, run r17
   :header-rows: 1
   :widths: 16 36 12 12 12 12

   * - Workload
     - Activity
     - Standard cells (mW)
     - Macros (mW)
     - Pads (mW)
     - Total (mW)
   * - Full load
     - Eight E1 ports, every pseudowire at one frame per packet, every loop updating on each arrival.
     - 12.912
     - 0.063
     - 2.814
     - 15.789
   * - Partial load
     - Ports 1 and 2 at full load, the other six unprovisioned.
     - 4.565
     - 0.033
     - 0.699
     - 5.297
   * - Idle
     - Nothing provisioned and no frame on the MII.
     - 1.423
     - 0.024
     - 0.013
     - 1.461
   * - Parallel BIST
     - BIST of all ten memories, started by pin, nothing provisioned.
     - 19.553
     - 50.426
     - 0.017
     - 69.996

Idle is 11.0% and partial load 35.4% of the full load's standard-cell power, against limits of 15% and 40%. Sign-off's own power figure for the parallel-BIST workload was 73.8 mW. Parallel BIST draws the most, so plan the supply for it.

The idle and partial-load figures move with the activity at the line and MII pins. The table below bounds them by the least and the most activity that an access multiplexer can present, one pin group at a time, as the specification's power section describes.

.. include:: power_activity.rst

Output switching
----------------

All 32 outputs are 16 mA pads on three IOVDD and IOVSS pairs. Up to 27 of them can switch on one ``clk`` edge: the eight ports' ``line_tx_clk``, ``line_tx_sync`` and ``line_tx_data`` (when the ports' NCOs happen to be in phase), ``spi_miso``, ``bist_done`` and ``bist_fail``. That is nine outputs for each IO supply pair. The five MII outputs switch on ``mii_tx_clk``, which is asynchronous to ``clk``, so in the worst case all 32 switch together, about eleven for each pair. In scan shift all outputs run on ``clk``. No simultaneous-switching analysis was run, and the kit's limit on 16 mA outputs for each supply pair was not checked.

Hand-off views
--------------

``make views`` builds the views in ``build/views`` from the final database, and ``make views-compare`` compares the Liberty views with sign-off.

.. list-table:: Hand-off views, release 1.2
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - Content
   * - GDS
     - ``pwe_chip.gds``
     - The whole die with pad ring, bond pads, seal ring and metal fill.
   * - LEF
     - ``pwe_chip.lef``
     - The die as one block of 3,058 by 2,790 um. Its 72 signal pins and the bond pads of the four supply nets stand on TopMetal2, the core grid's stripes are added to VDD and VSS, and every layer is blocked over the whole die.
   * - Liberty
     - ``pwe_chip_slow.lib``, ``pwe_chip_typ.lib``, ``pwe_chip_fast.lib``
     - Cell ``pwe_chip`` in the func mode at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (the memories' fast view is characterized at -55 C): input setup and hold constraints, clock-to-output arcs, pin loads, clock periods, pulse widths and insertion delays, and an internal pin for each asynchronous input's unclocked maximum-delay ends. Each is written in a session of its own from its own corner's parasitics.
   * - Netlist
     - ``pwe_chip.v``
     - The final Verilog netlist with the scan chains stitched, the hold buffers of the scan test ECO and the pad cells.
   * - SPEF
     - ``pwe_chip_slow.spef``, ``pwe_chip_typ.spef``, ``pwe_chip_fast.spef``
     - The parasitics extracted from the final DEF, as sign-off extracts them: nominal at typical, capacitance 12% above at slow and 12% below at fast.
   * - SDC
     - ``pwe_chip_func.sdc``, ``pwe_chip_bist.sdc``, ``pwe_chip_shift.sdc``, ``pwe_chip_capture.sdc``
     - The constraints of each mode, as sign-off reads them.

The Liberty views carry sign-off's 5% on-chip variation already, so leave their instance out of your own derates (``set_timing_derate -cell_delay 1.0`` on it, early and late). The timing model that the layout tool writes leaves out the derates, and it counts the clock latency into the arcs of the asynchronous inputs, whose bound ignores it. Each arc of that model is therefore moved onto a target slack for its port, side and clock. The model is timed for this exactly as you would time the view: as the one instance of a wrapper, under the func constraints in full with their board drivers (``sg13g2_buf_4`` on every input), at the view's corner. The target is the layout's own slack under the same constraints and parasitics. Where sign-off's last whole run gives a port a smaller worst slack at that corner, the port's worst figure takes sign-off's instead. Each target lies 0.00001 ns (one step of the tables' five decimals) below, and every moved table value is rounded away from optimism. The clock-tree insertion arcs are not moved and carry no derate.

The views are therefore aligned to the board drivers of the func constraints, and at those drivers every port figure is at least as pessimistic as both the layout's own and sign-off's. With another driver on ``clk`` the figures move with the model's own slew tables, which do not follow the slew at ``clk`` as the layout does. In run v01, with ``sg13g2_buf_1`` on ``clk`` instead of ``sg13g2_buf_4``, 56 of the 136 slow figures came out optimistic against the layout's own timing, by up to 0.011 ns (the asynchronous inputs' setup), and with ``sg13g2_buf_16`` 26 did, by up to 0.0013 ns. Time the view with the board drivers, or add that much margin to your own.

Building the Liberty views needs sign-off's func timing at each corner from a whole run (the ECO's layout's, ``build/signoff/eco/timing/func``, or the folder that ``VIEWS_REFERENCE`` names). ``make views`` fails without it, and rebuilds a view when that timing changes.

The asynchronous inputs' maximum delay (8.695 ns, ignoring the clock latency) also ends at pins without a clock: for ``rst_n`` the data pins of the reset synchronizers' bypass multiplexers, and for every such input its bond pad and antenna diode. Each view carries those ends as an internal pin ``<port>_unclocked_end`` (bus bits written as ``_N``) with an arc from the input, so that your timer ends a path there under the same maximum delay as sign-off does. If your timer does not end paths at internal pins, give the maximum delay a ``-to`` on those pins.

``make views-compare`` times each Liberty view in that way and takes each port's worst slack for setup (``max``) and for hold (``min``). It compares that with the worst slack that sign-off's last whole run gives for paths from or to the port in the func mode at the same corner. Both face the same budget, so the slack that the view lacks against sign-off is how much more pessimistic the view's port figure is. The figure is the setup or hold constraint for an input, the arrival time from the clock edge for an output, and the latest arrival for an input's unclocked ends. A view passes when none of its 105 port figures is more optimistic than sign-off's by any amount, none is more pessimistic by over 1% of the figure, and it has exactly the arcs that sign-off times. The same comparison against the layout's own timing, with the same parasitics and board drivers, runs clock by clock with the unclocked ends as figures of their own (136 per corner), and tells whether a failure lies in the view or in the parasitics. ``make views-compare-fails`` checks that the comparison catches a clock-to-output arc made 5% longer and a view without ``rst_n``'s internal pin, both against the layout's own timing, and a clock-to-output arc of ``line_tx_data[3]`` made 0.005 ns shorter, against sign-off's.

.. list-table:: Liberty views of the ECO's layout against port timing, run r17
   :header-rows: 1
   :widths: 22 14 32 32

   * - Corner
     - Optimistic figures
     - Most pessimistic against sign-off (105 figures)
     - Most pessimistic against the layout's own timing (136 figures)
   * - slow_1p08V_125C
     - 0
     - 0.03%, pass
     - 0.23%, pass
   * - typ_1p20V_25C
     - 0
     - 0.02%, pass
     - 0.18%, pass
   * - fast_1p32V_m40C
     - 0
     - 0.02%, pass
     - 0.14%, pass

In r17's build the views were written from the ECO's layout and compared with the ECO configuration's sign-off timing of r17; the figures above are that comparison's. Run v01 first wrote them from the final layout of the flow after release 1.1 (its signal nets equal r16's) and compared them with the sign-off timing of r16. No figure of any corner is optimistic against either reference. Against sign-off the views lie at most 0.0013 ns on the pessimistic side. Against the layout's own timing the largest difference, 0.022 ns at slow (0.24%), is on ``line_tx_data[3]``'s latest arrival, where the layout's timer reads a lightly loaded net faster than sign-off's and the view takes sign-off's figure.

Known limits
------------

- The design is not signed off. In the recorded whole sign-off run r18, as in r17, both the frozen layout's configuration and the ECO's passed every check but the top-layer item below (r18's lock item in a run of its own).
- The Liberty views are aligned at the board drivers of the func constraints. With a weaker driver on ``clk`` some figures turn optimistic by up to 0.011 ns, as given above.
- The Liberty views model the func mode only. The bist mode has the same port budgets, and the shift mode is not modeled.
- No simultaneous-switching analysis was run on the outputs.
- The scan patterns test stuck-at faults only, with the memories as black boxes (runs t01 and r18). No transition-delay patterns exist, and 76 scan enables stuck at 0 are left undecided.
- The memories have no -40 C view, so the fast corner takes their -55 C view.
- The kit's extra DRC rules run only in the sign-off configuration of the layout that is handed off (the ECO's), because they take over two hours on one core on a die of this size; the frozen layout's configuration runs the main rules.
- The chip holds about 40,000 standard cells, about 29% above the planned 31,000, with throughput unchanged (see the specification, section "Size").
- While two ports' packets become ready within one frame time of each other, the later port's packets leave at the earlier port's rate, so a far-end loop that steers from them follows the other port (see the interface document, section "Clock recovery").

Open items
----------

What stays open is listed in ``signoff/pending``, one row each. After run r18 one item stands, with a row for each configuration:

.. list-table:: Open items, run r18
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - ``routing:top_layer``
     - A fault of the sign-off check: it counts the 72 signal ports as nets above Metal5, because their pin shapes stand on the bond pads' TopMetal2, so it cannot pass on a padded chip. The own check ``make check-top-layer`` stands in for it and passes: no signal or clock wire lies above Metal5, and every port shape above Metal5 lies on its own bond pad.
