Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and errors, mode changes, and the budgets. A second round worked further cases through the plan and the requirements. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A run named here is a run of the testbench (``+test=NAME``) or a stage of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pad row 140 um inside the die left the south edge with 27 pads 2,800 um long on a 2.55 mm die, and 9 um for the core ring.
     - serious
     - One core supply pair moved to the north edge (south 25 pads, 2,640 um). Die about 2.80 by 2.56 mm, core inset about 370 um.
     - Floorplan stage (run r02 sized the die), the floorplan check (``make check-floorplan``), and DRC of the final GDS in the whole sign-off run (r12), where the pad ring is clean and only the density rules remain open.
   * - R2
     - The 4 mA output pad misses the 12 ns budget into 10 pF by 1.7 ns, and the 16 mA pad's Liberty limit of 2.1 pF fails every output's capacitance and slew.
     - serious
     - Every output pad is 16 mA. Its outside pin is held to its delay tables' range, with the reason in the sign-off configuration.
     - Sign-off's sdc, electrical and slack checks in every mode and corner (run r12), which pass.
   * - R3
     - With A_BIST_CLK on another branch than A_CLK, bist mode times the read paths from the wrong clock. BIST through a closed wrapper register flags good macros. Changing A_BIST_EN during traffic breaks the datasheet's idle-cycle rule.
     - serious
     - A_CLK and A_BIST_CLK share one net. Every branch with a wrapper opens during BIST. One idle cycle on each side of an A_BIST_EN change. Functional requests are held during BIST, and arrival bits are cleared as it starts and again as it ends.
     - bist-mode slack at every corner (r12). Testbench run ``bist``, and ``bist_traffic`` (after ``idle``) for the clear at the start. The own check ``make check-bist`` on the netlist.
   * - R4
     - A packetizer soft reset cleared the transmit FIFO's write pointer while ``mii_tx`` ran, so a Gray pointer could move by four and unwritten bytes went out. A chip reset with ``mii_tx_clk`` stopped left the read side in reset while the FIFO filled.
     - serious
     - An engine's soft reset resets both FIFO sides by request and acknowledge, after the MII side ends its frame. Minimum reset lengths are stated in the interface document.
     - Testbench runs ``resets``, ``reset_start`` and ``reset_together`` (offsets across transfers are sampled, not every cycle).
   * - R5
     - A port deprovisioned while its frame-ready flag was up stopped its branch, so the packetizer's acknowledge was lost and the stale frame was sent again. A soft reset written while unprovisioned got no clock.
     - serious
     - A port branch stays clocked while provisioned, draining or in soft reset. Deprovisioning stops at a frame boundary. Consumers qualify a port's requests with its state.
     - Testbench run ``provision``.
   * - R6
     - With two pseudowires on one port, one losing a packet made its frame slot play the other's 16 ms old bytes. An FCS-failed packet played the same way.
     - serious
     - One arrival bit per pseudowire and frame slot. Playout decides per timeslot and plays the idle pattern only in the missing pseudowire's timeslots.
     - Ordering models (``make model``). Testbench run ``errors``.
   * - R7
     - At 8 frames per packet the commit came 20 us after the header check, so a packet accepted for a frame could commit after playout had passed it, and its arrival bit survived for 16 ms.
     - serious
     - Lateness is checked again at the commit, and a frame whose playout has started is never committed. The header check asks for a margin of two frames.
     - Ordering models. Testbench run ``errors`` (late only at the commit, with a long padded frame).
   * - R8
     - A full E1 bundle at one frame per packet gives a 57-byte frame, and two bundles on one port give 41 and 42 bytes, all under the Ethernet minimum.
     - serious
     - The packetizer pads to 64 bytes, and the control word carries the length. The depacketizer ignores the pad.
     - The testbench's PHY model rejects short frames and bad FCS in every run.
   * - R9
     - A one-cycle arrival event reached the loop while its gate was closed and was lost, so the NCOs never moved. Commits into the contexts and SPI writes could be lost the same way.
     - serious
     - Every request into a gated unit holds its valid until accepted, and a gated unit wakes within two cycles.
     - Testbench runs ``provision`` (frames into a closed depacketizer gate) and ``recovery`` (convergence from 1000 ppm). The contexts unit test wakes the unit behind its own gate with a header in the first closed cycle.
   * - R10
     - Jitter buffers against the core edge left no room for port logic, which landed 800 um away with its pad nets crossing the macros on Metal5.
     - minor
     - Macro stacks stand about 120 um in from the core edge with the port logic in that band, and channels of at least 60 um.
     - Placement runs r05 to r07 with the layout picture, and the floorplan check (keep-outs, pin sides).
   * - R11
     - Parallel BIST draws about 77 mW of macro power, so a grid checked only at full load could pass at 1.6% while BIST at 1.25 times exceeds 2%.
     - minor
     - Sign-off's power workload is whichever run draws more. The project's own check computes both drops at 1.25 times their power.
     - Own checks ``make check-power`` and ``make check-ir`` on both workloads, and sign-off's power and ir checks on the BIST workload (r12).
   * - R12
     - Clock insertion across the die with a root gate and a bank gate in series is estimated at 3.35 to 3.5 ns at slow.
     - minor
     - Root gates at the core centre, at most two gates in series, insertion measured at the first clock tree.
     - Clock-tree run r08 and the own check ``make check-insertion``.
   * - S1
     - The depacketizer writing a long payload to a port that has just been deprovisioned waited forever for acceptance, so the receive FIFO overflowed and all eight ports ran dry.
     - serious
     - The depacketizer discards writes for a port that is not active, without waiting, and the packet is not committed. The port's state is checked before every write.
     - Testbench runs ``provision`` and ``ordering`` (``ordering_write_port_down``).
   * - S2
     - A packet with a bad FCS and a flipped sequence bit mapped onto a slot that had already arrived and overwrote it before the FCS failed.
     - serious
     - The header check reads the pseudowire's arrival bits of every target slot and drops the packet as a duplicate before any write.
     - Ordering models. Testbench run ``errors``.
   * - S3
     - Deprovisioning a port whose line clock had stopped waited forever for a receive frame boundary, so the port never reached idle power.
     - serious
     - Reception stops at the next frame boundary or receive loss of clock, or after 32,768 cycles (about two frame times) if neither comes, discarding the partial frame.
     - Testbench run ``provision``.
   * - S4
     - Two pseudowires with different path delays on one port shared one minimum. Losing the faster one stepped the minimum and pulled the NCO off frequency.
     - serious
     - Each port selects one clock-source pseudowire. Only its arrivals drive the loop, which holds its frequency when the source is lost and takes a new reference when the selection changes.
     - Testbench run ``recovery``.

Closure review
--------------

The layout, records and constraints of the first full pass (run r13) were read against the specification before closure. Each row gives what the reading found, the fix, and the run or test that shows it. Run r14 is the closure layout, built and signed off from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The west and east VDD pads reached the core ring only through the pad ring's rails, 79 to 96 um from their centres, and the power sources of sign-off stood at the grid wire's end nearest each pad, so that part of the path was assumed ideal.
     - serious
     - Every core supply pad has a strap of its own onto the core ring. Each power source stands on its own pad's strap, and ``make power-sources`` fails on a pad without one.
     - Sign-off's grid, ir and drc checks in r14, and the own IR check (``make check-ir``) at 1.25 times both workloads, which fails naming any pad without its own strap.
   * - C2
     - The flow's routed extraction put 1.6 pF on the pin shapes of every pad net and took a tenth of the technology LEF's via resistance, so its routed slack (-1.463 ns in r13) disagreed with sign-off's (+0.295 ns), and the ECO repaired against placement estimates.
     - serious
     - The routed layouts are extracted again from their DEF without the pad pin shapes, with the LEF's via resistances and maximum and minimum RC at the slow and fast corners. The ECO and the routed timing reports read that extraction.
     - Flow against sign-off slack by mode and corner in r14 (within 10 ps). ``make timing-final``.
   * - C3
     - Sign-off's top-layer item counts the 72 bond pads on TopMetal2 as signal nets above Metal5, so it cannot pass on a padded chip.
     - minor
     - The item stays as a ``tool:`` row. The own check ``make check-top-layer`` stands in for it on the final database.
     - ``make check-top-layer`` and its two planted faults (``make check-top-layer-fails``) in r14.
   * - C4
     - The records gave slack per mode and corner but not the paths behind it.
     - minor
     - ``make worst-paths`` lists the five worst setup paths of func at slow and hold paths at fast, summed by cells, macros, wires, port budget and clock skew, with the worst slack of each class of path.
     - The closure record of r14.
   * - C5
     - Six mutants survived sign-off's mutant check (two of 30 and four of 20).
     - minor
     - Each survivor is named in the testbench's notes with the test that catches it, or the reason it is equivalent. The design was not changed.
     - Sign-off's mutants check in r14.
   * - C6
     - The specification gave the total cell count, 29% over the plan, without a breakdown.
     - minor
     - The specification's size section includes a table by unit, generated from the synthesis report (``make size-table``).
     - The synthesis of r14.
   * - C7
     - The own checks' planted faults had not been run on the final netlist.
     - minor
     - ``make signoff`` runs ``make checks-fail`` after the checks.
     - Run c01 on the r13 database, and the whole ``make signoff`` of r14.
   * - C8
     - In the README picture the TopMetal straps hid the macros and cells.
     - minor
     - The README picture leaves out the grid and wires, and the full picture stays in ``doc/images/pwe_chip_grid.png``.
     - ``make picture-final`` on r14.

Release 1.1 review
------------------

The constraints, hand-off views and records of release 1.0 (run r14) were read as an integrator reads them. Each row gives what the reading found, the fix, and the run or test that shows it. Run r16 is the layout of release 1.1, built and signed off from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The clocked outputs had a minimum output delay of -3.305 ns, so each had to hold its old value 3.305 ns after ``clk`` at its pin at the fast corner. The output cones carried 87 delay cells for it, and the same paths held the worst setup slack at slow and the worst hold slack at fast.
     - serious
     - No receiver times these outputs against ``clk``, so the minimum output delay is 0.0 ns, derived in the specification's timing budgets. A positive minimum would break the specification's port budget, which allows at most 0.0 ns.
     - ``make output-cones`` on r14 and r16 (87 delay cells, then none), and sign-off's slack check on the outputs in every mode and corner (r16).
   * - D2
     - ``scan_en`` was timed in no sign-off mode, so the switch between shift and capture went unchecked at every scan enable and at every bank gate that it opens, in the MII domains too.
     - serious
     - New mode ``capture``: ``test_mode`` held at 1, ``scan_en`` a tester input. The ECO repairs hold on capture's constraints alone, which time every shift path as well, and capture's files are in the ECO's key.
     - Sign-off's slack, clocks, sdc and crossings checks in all four modes at every corner (r16), and the ECO log of r16.
   * - D3
     - The specification said that every clock gate opens in test mode. In capture, with ``scan_en`` low, the bank gates follow their own enables.
     - minor
     - The specification's clocks section, the interface document's scan section and the integration notes' test section say which gates each test mode opens.
     - Capture timing at the bank gates' enables in r16.
   * - D4
     - The per-mode timing reports named three modes in one shell statement, so a fourth would have been timed with another mode's constraints under its own name.
     - minor
     - Every per-mode rule takes each mode's own files from ``MODE_SDC_<mode>``, and the mode list is kept once.
     - ``make timing-final`` and ``make views`` on r16, with capture reported under its own constraints.
   * - D5
     - The Liberty views gave ``rst_n``'s setup figure 0.12 to 0.21 ns more optimistic than sign-off, because sign-off also bounds ``rst_n`` at the unclocked data pins of the reset synchronizers' bypass multiplexers.
     - serious
     - Each view carries every asynchronous input's unclocked maximum-delay ends as an internal pin with an arc from the input, and the layout's own port figures count those ends too. The comparison with the layout runs clock by clock.
     - ``make views-compare`` at every corner against sign-off and the layout, and ``make views-compare-fails`` with a view that lacks the pin (r16).
   * - D6
     - The kit's extra DRC rules had never run on a final GDS.
     - minor
     - One drc run with the extra rules on the release GDS, under its own configuration and output folder. It found five TopMetal2 slit markers (Slt.c.TM2) on the supply pad straps, which release 1.1 keeps. ``flow/pad_straps.tcl`` now splits the straps into strips of at most 28 um, after the release.
     - Run d01, and the mended layout in a working build (its record).
   * - D7
     - Mutants 101 and 107 survived the sign-off bench set.
     - minor
     - The ``resets`` run now soft-resets port 3 while idle and provisions it again 19 to 24 cycles after a packet header, and checks the port's NCO step at the next arrival, which catches mutant 101. Mutant 107 needs 64 ticks of silence of the 65,536-cycle prescaler (35.9 ms, the interface document's section "Clock recovery"), beyond the bench's time budget, so it stays a listed survivor, caught by ``holdover`` outside the sign-off set.
     - Sign-off's mutants check in r16.
   * - D8
     - The layout's estimates read long signal nets about a fifth lighter than their extraction at the slow corner, and the cut resistances at a tenth of the LEF's, so repair before routing left the SPI read-back path at 0.226 ns once extracted while it read 1.39 ns at global route.
     - minor
     - The estimates take the platform's values scaled per corner to the extraction, with the LEF's cut resistances.
     - Runs r15 and r16 (func setup at slow 0.226 ns, then 0.971 ns on the same constraints).

Release 1.2 review
------------------

The plan's section on release 1.2, a functional ECO of the recovery loop's reference on the routed layout, was read against concrete cases before the change was made. Rows E1 to E3 are the findings of that reading, E4 to E8 what the work itself found. Run e01 is the bench patch on the frozen and the patched RTL, e02 the ECO on the working build, v01 the hand-off views, and r17 the recorded whole run of release 1.2 from a clean checkout (its third try; the first two were cut off).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Port 3 is provisioned again under traffic. Its branch is gated, so its first edge, where the frame count and the last take restart, comes one or two cycles after the provisioned bit. A header whose position sample falls in that window is placed against the take from before the port went down (about one reprovisioning in 7,000 at one frame per packet).
     - serious
     - The contexts take a port as up, for its position, only from its running state, which its own restart edge sets: before it, the position is frame 0, bit 0, accumulator 0, and until the port's first take the last taken frame is frame 0. The interface document's section on reception says so.
     - The ``resets`` run's new case, a header in each of the first three cycles after provisioning (e01: fails on the frozen RTL with ``NCO_FREQ`` 32,767 below nominal against 5,229; passes on the patched RTL), and sign-off's bench and gatesim checks of the ECO's configuration in r17.
   * - E2
     - A ``[frozen]`` except entry for fillers or decaps matches no change, because the placement item compares only cells with logic pins, and an entry that matches nothing fails.
     - minor
     - No except entry for fill. The only entries are the 104 logic cells that the ECO removes because they fed only the old cones, named one by one with that reason; ``make check-patch-removed`` compares them with the ECO's own list and fails on a wrong one.
     - Sign-off's frozen check on the ECO's layout (e02 and r17), and ``make check-patch-removed`` and ``make check-patch-removed-fails`` in r17.
   * - E3
     - A ``make signoff`` that always records writes the record over itself, so a rebuilt frozen layout that moved by 10% after a tool update would pass unseen.
     - minor
     - ``make signoff`` compares both configurations with ``runs/signoff.csv``; only the release's recording run takes ``SIGNOFF_FLAGS=--record``.
     - The Makefile's sign-off rule. In r17, the recording run, both configurations wrote their 22 figures; the frozen one's equal r16's. The release run (rel12) compared the ECO's configuration with its rows: record 24 of 24.
   * - E4
     - In the cycle of the NCO's carry the accumulator has wrapped while the bit index and the frame still name the bit before, so about one arrival in 56 (E1) or 74 (T1) measured one bit early, and with window 0 and history 1 that arrival alone moved the increment by ``kp``.
     - serious
     - The position that a header samples is the bit on the line: with the carry, the next bit, and past the frame's last bit, bit 0 of the next frame. An increment and a select after the port multiplexer, no new register.
     - The ``t1`` run's position sweeps, E1 and T1, in mid-frame and at the frame end (e01: one bit, 256 units, early on the frozen RTL at each carry arrival; every arrival equal to the line on the patched RTL), and the ``recovery`` run, which now compares every reading.
   * - E5
     - The Liberty views were up to 0.026 ns more optimistic than sign-off at 70 of 105 port figures at the slow corner, and the comparison accepted it within 1% either way.
     - minor
     - The views are aligned under the board drivers and take sign-off's port figure where it is worse; ``make views-compare`` fails on any optimistic figure.
     - Run v01, its planted optimistic arc, and ``make views-compare`` and ``make views-compare-fails`` on the builds of r17's second and third tries.
   * - E6
     - The ECO's repair read the frozen layout's routed parasitics back, which leave out the new branches of nets that got new loads; the changed paths looked 0.6 ns better than they routed (0.134 ns routed at slow in e02's third try).
     - minor
     - The repair times the change on placement estimates for every net, with only the 48 changed endpoints timed, and the cells that fed only the old cones are removed.
     - e02's tries 3 to 8, and ``make changed-paths`` (worst changed path 2.239 ns before, 1.056 ns after, at slow).
   * - E7
     - The router's repair moved a placed cell that it had been told not to touch, by 0.48 um, while legalizing its buffers beside it.
     - minor
     - Every placed cell stays locked until the repair's cells are legalized, and the ECO fails if any placed cell has moved after a step.
     - Sign-off's frozen check (e02's seventh try failed it, the eighth passed), and the ECO's own check in its log.
   * - E8
     - The bench runner put ``tb/`` first on the include path, so a patched copy of the bench named by its file list silently included the frozen test file.
     - minor
     - The runner includes from the bench's own folders, as design.json lists them.
     - A run of ``t1`` with the patched bench on the frozen RTL, which fails as e01 records.

Release 1.3 review
------------------

The plan's section on release 1.3, stuck-at scan patterns for the netlist that is handed off, was read against concrete cases before the pattern generator was written. Rows T1 to T5 are the findings of that reading, T6 to T9 what the work itself found. Run t01 is the pattern generator on the final netlist of r17's ECO layout, with the simulation of its pattern file on that netlist (``make check-patterns``). Run r18, the recorded whole run of release 1.3, ran both again inside ``make signoff`` on its own build of the same layout, with the same pattern file and the same result, and their planted faults in ``make checks-fail``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The D pin of a jitter-buffer read register stuck at 0. D comes only from the macro's read data, which is unknown under the protocol, so a solver would prove that no pattern detects it and count it as redundant, leaving it out of the coverage's denominator. The same holds for the address, mask and enable logic that feeds only macro pins.
     - serious
     - Redundancy is proved on a model in which every macro output is a free input and every macro input pin is observed. A fault that is testable there but not under the protocol is blocked by a macro, and that is decided before the redundancy proof.
     - Run t01 (12,973 faults blocked by a macro, among them 1,216 of the read registers' D-pin faults, and none of those redundant). ``make atpg-fails``, whose small netlist feeds its registers and its logic only through a memory and must miss the target.
   * - T2
     - A pattern asserts ``rst_n`` in the capture cycle. With ``test_mode`` at 1 the reset reaches every register at once, so a gate's enable register clears before the capture edge and the registers behind that gate keep their values, where the loaded-state model expects them to load D.
     - serious
     - A reset capture has its own procedure with no clock pulse: ``rst_n`` is asserted after the last shift edge and released before the first unload edge. Registers with a reset are expected at their reset value, the others at their loaded value, and the outputs are strobed after the release.
     - Run t01 (13 reset captures). ``make check-patterns`` simulates every reset capture directly and the first one whole through the chains at the pins.
   * - T3
     - A scan enable pin or a ``scan_en`` buffer stuck at 1 leaves shift intact and shows only at capture, so crediting the whole ``scan_en`` tree to the chain test once one such fault breaks the flush would claim faults that no pattern tests.
     - serious
     - Chain-test credit is decided fault by fault by simulating the flush. A fault that shift cannot excite, such as a scan enable stuck at 1, goes to the pattern generator.
     - Run t01 (no scan enable stuck at 1 is credited to the chain test, and 11,947 of them are detected by the patterns). The injected sample of ``make check-patterns`` holds a register's scan enable and a clock gate's test enable stuck at 1, and both are caught.
   * - T4
     - The pins section put chain ``k`` on ``line_rx_data[k]`` and ``line_tx_data[k]``, the test section on bit ``k-1``.
     - minor
     - Chains 1 to 8 on bit ``k-1`` in both places. The pattern file's chains come from the final netlist, traced from each scan output back to its scan input.
     - Run t01's chain trace, and the serial runs of ``make check-patterns``, which shift every chain at the pins.
   * - T5
     - Loading and unloading every pattern serially costs 1,337 cycles each way, so the simulation of a few thousand patterns, and of each injected fault, would take hours.
     - minor
     - Every pattern runs with its scan cells loaded and read directly, and four runs go whole through the chains at the pins. Each injected fault runs from the pattern that the generator recorded as its first detection.
     - ``make check-patterns`` in run t01 (3,702 patterns and 121 injected faults in 387 s).
   * - T6
     - The clock gate's enable, written out as one product term for each row of its Liberty table, read unknown when its functional enable was unknown and its test enable was 1, so a simulation that left the functional logic out lost the shift.
     - minor
     - The enable is written as the sum of every prime implicant of the table (``GATE + SCE`` for the kit's gate), which is known wherever one input decides it.
     - The fault-free flush of run t01, which reads every chain back.
   * - T7
     - A read register's scan enable stuck at 0 makes it load the macro's unknown read data in shift, which the three-valued flush cannot see, and the capture-frame solver found no test, so 780 such faults were first classed redundant.
     - minor
     - Faults that shift excites but that the flush does not see are simulated again with every macro output known. Those it then sees are blocked by a macro.
     - Run t01 (780 such faults blocked by a macro) and ``make atpg-fails`` (its four such faults blocked).
   * - T8
     - About 1,900 tie cells that synthesis left beside the clock gates drive nothing, and the structural analysis classed their faults as tied, as if they needed ``test_mode`` low.
     - minor
     - A fault on a net with no path to any output, register or macro is redundant, in every model, and only a fault that needs ``test_mode`` or a tie cell at its other value is tied.
     - Run t01, whose first try classed them as tied (recorded there).
   * - T9
     - With a regular 0011 flush on every chain, the functional D input of some registers equalled their scan input in every shift, so their scan enable stuck at 0 changed nothing in the flush. The capture frame cannot excite such a fault, and the solver then proved it untestable, so 1,362 such faults were classed redundant although any shift with other data shows them.
     - serious
     - The flush is a 16-bit LFSR sequence for each chain. A fault that shift excites but that neither flush shows is aborted, never redundant, unless a capture detects it.
     - Run t01, whose second try classed them as redundant (recorded there), and its third.
