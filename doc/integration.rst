Petropolis-PWE integration notes
================================

Petropolis-PWE is delivered as one flat layout with its own 88-pad ring and seal ring, so you place it as a die, not as a block. The behaviour at the pins and in the registers is in the Petropolis-PWE interface document. The layout is the one that the flow makes from the RTL on main (see "Layout"). A figure below names the run that made it. Run r23 is the recorded whole run of the flow and of the sign-off command that made this layout, from a clean checkout of commit 7fddfeb. Run r24, the latest recorded whole run, from a clean checkout of commit 8ef6d51, rebuilt the same layout (its final database and netlist equal r23's byte for byte) and its pattern file, so a figure of r23 holds for r24 unless the text gives r24's. The hand-off views and the power run p07 come from a working build whose final database equals r23's byte for byte. A few figures come from earlier layouts, and each says so: those of run v01 from the flow's layout after release 1.1. The design is not signed off (see "Known limits" and "Open items").

Layout
------

The flow lays out the RTL on main directly, and that layout is the one handed off. The RTL carries the change of the recovery loop's reference that releases 1.2 and 1.3 made as a functional ECO on the routed layout, together with the repairs below. One sign-off configuration, ``signoff/pwe_chip.toml``, checks the layout with the kit's whole DRC deck, extra rules included. The ECO's patches and configuration (``eco/``) and its scripts (``flow/patch_cones.py``, ``flow/patch_layout.tcl``, ``scripts/check_removed.py`` and ``scripts/changed_paths.tcl``) stay in the repository outside the build and CI. They run from the build of commit b9498ce, which makes the release 1.3 layout.

The repairs change what you see at the pins and registers as follows. Each behaviour is stated in the section of the Petropolis-PWE interface document that is named with it.

- A port soft reset keeps the assembly buffer's ring position, so packets gathered across it carry only their own frames and only the receive frame in progress is lost (section "Reset").
- Clearing a pseudowire's arrival marks clears all 128 slots, slot 127 included (section "Reception").
- The first take after a port soft reset does not count as a line restart, so it starts no second clear sweep, and a header of the port waits for one sweep at most (section "Reception").
- A BIST start waits until the packet under way has entered the transmit FIFO, at most 2,800 ``clk`` cycles, so that no frame is cut on the MII, and BIST clears every arrival mark and lock as it starts as well as at its end (section "Memory BIST").
- A jitter-buffer write that is waiting when BIST starts is held through BIST, even if its pseudowire is disabled or its port deprovisioned or soft-reset meanwhile (section "Memory BIST").
- A frame dropped at its header is counted there only, whatever its FCS or ``mii_rx_er`` (section "Reception").
- The packetizer loads ``PEER_MAC`` and ``LOCAL_MAC`` as a packet starts, and the depacketizer takes ``LOCAL_MAC`` with the first destination byte, so a register write never splits an address (section "Packet format").
- A frame event that BIST holds past a packetizer soft reset is dropped, and a pseudowire enabled while BIST holds its port's frame event skips that event, so gathering starts at the right frame (section "Packet format").

The repairs add 145 flops to the scan chains, 136 for the addresses and 9 in the pseudowire contexts.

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

Every core supply pad feeds the core ring directly by a strap of its own: the north and south pads (56, 66, 59, 48, 7 and 19) by straps onto the ring, and the west and east ones (82, 73, 32 and 41) by TopMetal2 bars across it. The specification allows a static IR drop of 2% on each rail. In run r23 sign-off found VDD 0.340% and VSS 0.365% at the parallel-BIST power. At 1.25 times that power the own check found VDD 0.561% and VSS 0.738%, and at 1.25 times the full load's power VDD 0.287% and VSS 0.535%.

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

In run r23 sign-off found every port path met in every mode and corner. The ``clk`` insertion delay in run r23 was at most 2.516 ns at the slow corner, pad included (limit 3.5 ns).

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

Scan uses the functional pins. With ``test_mode`` at 1 every flop is on one of eight chains clocked by ``clk``, both MII domains run on ``clk``, and the root and MII clock gates are open. ``scan_en`` at 1 also opens the register-bank gates, so every flop shifts. In capture, with ``scan_en`` low, each bank gate follows its own functional enable, so a flop whose enable is low keeps its value in the capture cycle. Chain ``k`` enters on ``line_rx_data[k-1]`` and leaves on ``line_tx_data[k-1]``, and ``scan_en`` at 1 shifts. Shift at up to 25 MHz, changing the inputs 10 ns after the rising edge of ``clk`` and sampling the outputs 10 ns before it. In run r23 the chains held 10,845 flops, 1,355 or 1,356 on each chain, and a shift simulation on the final netlist passed through all eight.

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

BIST leaves the memories' contents undefined, so every pseudowire loses its lock and its arrival marks. In run r23, BIST of all ten macros passed in simulation on the final netlist (``make check-bist``), and the gate-level check ran every bench run on it, the BIST runs among them.

Scan patterns
~~~~~~~~~~~~~

The stuck-at patterns for the standard cells are in ``build/atpg/pwe_chip.stil``, which ``make atpg`` writes from the final netlist of the layout. The file is STIL (IEEE 1450) and follows the test protocol of the interface document's section "Scan": the procedures ``load_unload``, ``capture`` and ``capture_reset``, the macro ``test_setup``, one 40 ns waveform table and the eight chains with their cells from scan input to scan output. Every load and unload string holds 1,356 bits. On the chains of 1,355 cells the first bit of a load falls out at the scan output and the last strobe of an unload is X. The first pattern is a chain test, which loads a pseudo-random flush and checks it on the next unload. Run r23 gave the figures below, and run r24 wrote the same pattern file byte for byte:

.. list-table:: Scan patterns, run r23
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Patterns
     - 3,817 (13 of them reset captures), after the chain test
   * - Test time per chip at 40 ns
     - 207.4 ms (5,184,857 cycles)
   * - Stuck-at faults
     - 424,140 (297,931 after collapsing by equivalence)
   * - Test coverage
     - 96.98% (specification: at least 95%)
   * - Fault coverage
     - 95.40%

Every pin of every logic, clock-tree and pad cell carries a stuck-at-0 and a stuck-at-1 fault. Test coverage counts the detected faults over all but the untestable ones (tied and redundant), and fault coverage over all faults.

.. list-table:: Faults by class, run r23
   :header-rows: 1
   :widths: 28 14 14 44

   * - Class
     - Faults
     - Collapsed
     - Meaning
   * - Detected by the patterns
     - 270,795
     - 181,251
     - Detected by the patterns, at a strobed output or an unmasked scan cell
   * - Detected by the chain test
     - 133,833
     - 103,455
     - Detected by the chain test, decided fault by fault by simulating the flush
   * - Tied
     - 2,555
     - 2,278
     - Needs ``test_mode`` at 0 or a tie cell at its other value (untestable)
   * - Redundant
     - 4,373
     - 4,260
     - Proved untestable even with every memory output free and every memory input observed, or on a net that reaches nothing (untestable)
   * - Blocked by a macro
     - 12,515
     - 6,618
     - Testable only through a memory, so not detected
   * - Aborted
     - 69
     - 69
     - Undecided, so not detected

The memories are black boxes for the patterns, and they hold the coverage back. A fault blocked by a macro can only be seen through a memory's read data or at a memory's input pins. Its five lowest units are:

.. list-table:: Test coverage of the five lowest units, run r23
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - Faults
     - Blocked by a macro
     - Test coverage
     - Fault coverage
   * - ``u_asm_buffer``
     - 1,922
     - 535
     - 69.31%
     - 62.85%
   * - ``u_mbist``
     - 8,090
     - 1,900
     - 76.51%
     - 76.51%
   * - ``port[0]``
     - 14,902
     - 1,707
     - 88.37%
     - 87.22%
   * - ``port[1]``
     - 14,436
     - 1,238
     - 91.31%
     - 90.23%
   * - ``port[6]``
     - 13,664
     - 1,105
     - 91.80%
     - 90.68%

A memory bypass in test mode, which would pass each memory's data input to its read data with ``test_mode`` at 1, would make most of these faults testable. The 12,515 faults blocked by a macro are 3.0% of all faults, so such a bypass could raise the test coverage by up to 3.0 points. It would change the layout, so the patterns leave the memories out.

``make check-patterns`` simulates every pattern of the file on the final netlist with the kit's cell models and compares every unmasked strobe. Most runs load and read the scan cells directly: each cell is set through its scan multiplexer at the loading edge, after which every scan multiplexer takes the value of its own inputs again, so that the capture sees what a load shifted at the pins gives it. A few runs shift whole through the chains at the pins. Each of the generator's 121 sampled faults is injected alone, from the pattern that the generator credits with its first detection, and must make that pattern fail. In run r24 all 3,818 patterns (the chain test and 3,817 captures) passed, 3,817 of them directly and 4 through the chains, and all 121 injected faults were caught (280 s). ``make check-patterns-fails`` requires the check to fail a planted wrong expected value and to catch the sampled faults that hold scan enables at 1 when they run one after another on one pattern; in run r24 both held, the second with faults 93, 94, 95, 107 and 115 on pattern 1 (5 of 5 caught).

Power
-----

Power depends on the activity at the pins, so each figure holds for the activity given with it. In every run below the line clocks toggle at their line rate on all eight ports, the MII clocks run at 25 MHz and SPI is quiet after configuration, but for one status read in the parallel-BIST window. The figures come from the project's own power check (``make check-power``) at the slow corner, on the final netlist with the slow corner's extracted parasitics.

.. list-table:: Power by workload, run r23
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
     - 13.042
     - 0.063
     - 2.816
     - 15.920
   * - Partial load
     - Ports 1 and 2 at full load, the other six unprovisioned.
     - 4.644
     - 0.033
     - 0.700
     - 5.377
   * - Idle
     - Nothing provisioned and no frame on the MII.
     - 1.288
     - 0.024
     - 0.014
     - 1.326
   * - Parallel BIST
     - BIST of all ten memories, started by pin, nothing provisioned.
     - 19.197
     - 50.426
     - 0.018
     - 69.641

Idle is 9.9% and partial load 35.6% of the full load's standard-cell power, against limits of 15% and 40%. Sign-off's own power figure for the parallel-BIST workload was 73.4 mW in run r23. Parallel BIST draws the most, so plan the supply for it.

The idle and partial-load figures move with the activity at the line and MII pins. The table below bounds them by the least and the most activity that an access multiplexer can present, one pin group at a time, as the specification's power section describes. It comes from ``make power-activity`` in run p07 on this layout, in a working build whose final database equals r23's byte for byte.

.. include:: power_activity.rst

Output switching
----------------

All 32 outputs are 16 mA pads on three IOVDD and IOVSS pairs. Up to 27 of them can switch on one ``clk`` edge: the eight ports' ``line_tx_clk``, ``line_tx_sync`` and ``line_tx_data`` (when the ports' NCOs happen to be in phase), ``spi_miso``, ``bist_done`` and ``bist_fail``. That is nine outputs for each IO supply pair. The five MII outputs switch on ``mii_tx_clk``, which is asynchronous to ``clk``, so in the worst case all 32 switch together, about eleven for each pair. In scan shift all outputs run on ``clk``. No simultaneous-switching analysis was run, and the kit's limit on 16 mA outputs for each supply pair was not checked.

Hand-off views
--------------

``make views`` writes the views in ``build/views`` from the final database of the layout, and aligns the Liberty views to sign-off's timing of that layout (``build/signoff/full/timing/func``). ``make views-compare`` compares the Liberty views with sign-off.

.. list-table:: Hand-off views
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

The views are therefore aligned to the board drivers of the func constraints, and at those drivers every port figure is at least as pessimistic as both the layout's own and sign-off's. With another driver on ``clk`` the figures move with the model's own slew tables, which do not follow the slew at ``clk`` as the layout does. In run v01, on the flow's layout after release 1.1, with ``sg13g2_buf_1`` on ``clk`` instead of ``sg13g2_buf_4``, 56 of the 136 slow figures came out optimistic against the layout's own timing, by up to 0.011 ns (the asynchronous inputs' setup), and with ``sg13g2_buf_16`` 26 did, by up to 0.0013 ns. Time the view with the board drivers, or add that much margin to your own.

Building the Liberty views needs sign-off's func timing at each corner from a whole run of ``signoff/pwe_chip.toml`` on the same layout (``build/signoff/full/timing/func``, or the folder that ``VIEWS_REFERENCE`` names). ``make views`` fails without it, and rebuilds a view when that timing changes.

The asynchronous inputs' maximum delay (8.695 ns, ignoring the clock latency) also ends at pins without a clock: for ``rst_n`` the data pins of the reset synchronizers' bypass multiplexers, and for every such input its bond pad and antenna diode. Each view carries those ends as an internal pin ``<port>_unclocked_end`` (bus bits written as ``_N``) with an arc from the input, so that your timer ends a path there under the same maximum delay as sign-off does. If your timer does not end paths at internal pins, give the maximum delay a ``-to`` on those pins.

``make views-compare`` times each Liberty view in that way and takes each port's worst slack for setup (``max``) and for hold (``min``). It compares that with the worst slack that sign-off's last whole run gives for paths from or to the port in the func mode at the same corner. Both face the same budget, so the slack that the view lacks against sign-off is how much more pessimistic the view's port figure is. The figure is the setup or hold constraint for an input, the arrival time from the clock edge for an output, and the latest arrival for an input's unclocked ends. A view passes when none of its 105 port figures is more optimistic than sign-off's by any amount, none is more pessimistic by over 1% of the figure, and it has exactly the arcs that sign-off times. The same comparison against the layout's own timing, with the same parasitics and board drivers, runs clock by clock with the unclocked ends as figures of their own (136 per corner), and tells whether a failure lies in the view or in the parasitics. ``make views-compare-fails`` checks that the comparison catches a clock-to-output arc made 5% longer and a view without ``rst_n``'s internal pin, both against the layout's own timing, and a clock-to-output arc of ``line_tx_data[3]`` made 0.005 ns shorter, against sign-off's.

.. list-table:: Liberty views of this layout against port timing, run r23
   :header-rows: 1
   :widths: 22 14 32 32

   * - Corner
     - Optimistic figures
     - Most pessimistic against sign-off (105 figures)
     - Most pessimistic against the layout's own timing (136 figures)
   * - slow_1p08V_125C
     - 0
     - 0.61%, pass
     - 0.46%, pass
   * - typ_1p20V_25C
     - 0
     - 0.62%, pass
     - 0.34%, pass
   * - fast_1p32V_m40C
     - 0
     - 0.02%, pass
     - 0.20%, pass

The views above were written in a working build whose final database equals r23's byte for byte, aligned to and compared with r23's sign-off timing (``make views views-compare views-compare-fails`` with ``VIEWS_REFERENCE`` at the func timing of r23's sign-off run), and ``make views-compare-fails`` caught each of its three planted faults. Run v01 first wrote them from the final layout of the flow after release 1.1 and compared them with the sign-off timing of r16. No figure of any corner is optimistic against either reference.

Known limits
------------

- The design is not signed off. Run r24 ended ``SIGNOFF OPEN`` with 28 checks passed, DRC with the kit's whole deck and the own deck of the wide TopMetal2 space (TM2.bR), LVS and the gate-level runs on the final netlist among them. The one open item is the top-layer count below, a fault of the check.
- The Liberty views are aligned at the board drivers of the func constraints. With a weaker driver on ``clk`` some figures turn optimistic by up to 0.011 ns, as given above.
- The Liberty views model the func mode only. The bist mode has the same port budgets, and the shift mode is not modeled.
- No simultaneous-switching analysis was run on the outputs.
- The scan patterns test stuck-at faults only, with the memories as black boxes. No transition-delay patterns exist, and in run r24 69 faults were left undecided (aborted).
- The memories have no -40 C view, so the fast corner takes their -55 C view.
- The chip holds 40,324 standard cells by sign-off's count in run r24, about 30% above the planned 31,000, with throughput unchanged (see the specification, section "Size").
- While two ports' packets become ready within one frame time of each other, the later port's packets leave at the earlier port's rate, so a far-end loop that steers from them follows the other port (see the interface document, section "Clock recovery").

Open items
----------

What stays open is listed in ``signoff/pending``, one row each. One item stands, in one row for ``pwe_chip``, and it is the only item that run r24 left open, so the run ended ``SIGNOFF OPEN``.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - ``pwe_chip:routing:top_layer``
     - A fault of the sign-off check: it counts the 72 signal ports as nets above Metal5, because their pin shapes stand on the bond pads' TopMetal2, so it cannot pass on a padded chip. The own check ``make check-top-layer`` stands in for it and passed in run r24: no signal or clock wire lies above Metal5, and each of the 72 port shapes above Metal5 lies on its own bond pad.
