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
     - Floorplan stage and the floorplan check (die, core, utilization). DRC on the final GDS.
   * - R2
     - The 4 mA output pad misses the 12 ns budget into 10 pF by 1.7 ns, and the 16 mA pad's Liberty limit of 2.1 pF fails every output's capacitance and slew.
     - serious
     - Every output pad is 16 mA. Its outside pin is held to its delay tables' range, with the reason in the sign-off configuration.
     - Sign-off timing (sdc, electrical, output slack) in func and bist at slow.
   * - R3
     - With A_BIST_CLK on another branch than A_CLK, bist mode times the read paths from the wrong clock. BIST through a closed wrapper register flags good macros. Changing A_BIST_EN during traffic breaks the datasheet's idle-cycle rule.
     - serious
     - A_CLK and A_BIST_CLK share one net. Every branch with a wrapper opens during BIST. One idle cycle on each side of an A_BIST_EN change. Functional requests are held during BIST, and arrival bits are cleared after it.
     - bist-mode timing at slow. Testbench BIST by pin and by register, at idle and in traffic, with traffic after it. BIST on the final netlist.
   * - R4
     - A packetizer soft reset cleared the transmit FIFO's write pointer while ``mii_tx`` ran, so a Gray pointer could move by four and unwritten bytes went out. A chip reset with ``mii_tx_clk`` stopped left the read side in reset while the FIFO filled.
     - serious
     - An engine's soft reset resets both FIFO sides by request and acknowledge, after the MII side ends its frame. Minimum reset lengths are stated in the interface document.
     - Testbench resets of each domain alone in mid-traffic, in each cycle of a transfer between clocks, with an access in the first cycle after each.
   * - R5
     - A port deprovisioned while its frame-ready flag was up stopped its branch, so the packetizer's acknowledge was lost and the stale frame was sent again. A soft reset written while unprovisioned got no clock.
     - serious
     - A port branch stays clocked while provisioned, draining or in soft reset. Deprovisioning stops at a frame boundary. Consumers qualify a port's requests with its state.
     - Testbench deprovision and reprovision in mid-traffic, checking the first packet after it.
   * - R6
     - With two pseudowires on one port, one losing a packet made its frame slot play the other's 16 ms old bytes. An FCS-failed packet played the same way.
     - serious
     - One arrival bit per pseudowire and frame slot. Playout decides per timeslot and plays the idle pattern only in the missing pseudowire's timeslots.
     - Ordering model. Testbench run with two pseudowires on one port, one losing packets and one with FCS errors.
   * - R7
     - At 8 frames per packet the commit came 20 us after the header check, so a packet accepted for a frame could commit after playout had passed it, and its arrival bit survived for 16 ms.
     - serious
     - Lateness is checked again at the commit, and a frame whose playout has started is never committed. The header check asks for a margin of two frames.
     - Ordering model. Testbench run with packets late only at their commit.
   * - R8
     - A full E1 bundle at one frame per packet gives a 57-byte frame, and two bundles on one port give 41 and 42 bytes, all under the Ethernet minimum.
     - serious
     - The packetizer pads to 64 bytes, and the control word carries the length. The depacketizer ignores the pad.
     - The testbench's MII model rejects short frames and bad FCS in every run.
   * - R9
     - A one-cycle arrival event reached the loop while its gate was closed and was lost, so the NCOs never moved. Commits into the contexts and SPI writes could be lost the same way.
     - serious
     - Every request into a gated unit holds its valid until accepted, and a gated unit wakes within two cycles.
     - Testbench case with an event in the first cycle of a closed gate. Recovery run converging from a ppm offset.
   * - R10
     - Jitter buffers against the core edge left no room for port logic, which landed 800 um away with its pad nets crossing the macros on Metal5.
     - minor
     - Macro stacks stand about 120 um in from the core edge with the port logic in that band, and channels of at least 60 um.
     - Placement stage with the layout picture, and the floorplan check (keep-outs, pin sides).
   * - R11
     - Parallel BIST draws about 77 mW of macro power, so a grid checked only at full load could pass at 1.6% while BIST at 1.25 times exceeds 2%.
     - minor
     - Sign-off's power workload is whichever run draws more. The project's own check computes both drops at 1.25 times their power.
     - First power and IR run on the final netlist, both workloads.
   * - R12
     - Clock insertion across the die with a root gate and a bank gate in series is estimated at 3.35 to 3.5 ns at slow.
     - minor
     - Root gates at the core centre, at most two gates in series, insertion measured at the first clock tree.
     - First clock-tree stage, and the project's insertion-delay script.
   * - S1
     - The depacketizer writing a long payload to a port that has just been deprovisioned waited forever for acceptance, so the receive FIFO overflowed and all eight ports ran dry.
     - serious
     - The depacketizer discards writes for a port that is not active, without waiting, and the packet is not committed. The port's state is checked before every write.
     - Testbench run that deprovisions a port in mid-packet while the other ports run.
   * - S2
     - A packet with a bad FCS and a flipped sequence bit mapped onto a slot that had already arrived and overwrote it before the FCS failed.
     - serious
     - The header check reads the pseudowire's arrival bits of every target slot and drops the packet as a duplicate before any write.
     - Ordering model. Testbench FCS errors with corrupted sequence numbers and labels.
   * - S3
     - Deprovisioning a port whose line clock had stopped waited forever for a receive frame boundary, so the port never reached idle power.
     - serious
     - Reception stops at the next frame boundary or after 32,768 cycles (about two frame times), discarding the partial frame.
     - Testbench run that stops a line clock and deprovisions its port.
   * - S4
     - Two pseudowires with different path delays on one port shared one minimum. Losing the faster one stepped the minimum and pulled the NCO off frequency.
     - serious
     - Each port selects one clock-source pseudowire. Only its arrivals drive the loop, which holds its frequency when the source is lost and takes a new reference when the selection changes.
     - Testbench recovery run with two pseudowires of different delays on one port.
