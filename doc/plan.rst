Petropolis-PWE specification
============================

Petropolis-PWE carries eight E1 or T1 lines as structured CESoPSN pseudowires over MPLS on one 100 Mb/s MII, with adaptive clock recovery for every port. It is one flat layout in IHP SG13G2 at 115 MHz. The chip top ``pwe_chip`` holds the 88-pad ring and the core ``pwe_core``. The behaviour at the pins and in the registers is given in the Petropolis-PWE interface document. This document gives the structure behind it: units, memories, clocks, resets, budgets and the floorplan.

Data flow
---------

A line byte goes from ``line_rx`` into the assembly buffer. The packetizer reads it back as part of a packet and passes the packet through the transmit FIFO to ``mii_tx``. A received frame goes from ``mii_rx`` through the receive FIFO to the depacketizer, which writes its payload into the port's jitter buffer. ``line_tx`` plays it out. The recovery loop sits between the arrival events of the contexts and the eight NCOs.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Job
   * - ``line_rx``
     - 8
     - E1/T1 deframer on the synchronized line inputs, timeslot byte staging, writes into the assembly buffer, frame-done events.
   * - ``line_tx``
     - 8
     - 32-bit NCO, bit and frame timing, slot take, playout fetch, port register, shifter, idle pattern.
   * - ``port_ctrl``
     - 8
     - Port state (idle, active, draining), the bounded drain, the port's clock request.
   * - ``jitter_buffer``
     - 8
     - One 512x64 macro, arbiter in which the depacketizer write wins over the playout read.
   * - ``asm_buffer``
     - 1
     - One 512x64 macro, round-robin arbiter over eight port writes and the packetizer read.
   * - ``packetizer``
     - 1
     - Picks a ready pseudowire, builds the Ethernet header, label stack and control word, reads the payload, pads to 64 bytes, appends the FCS, one byte per cycle.
   * - ``mii_tx``, ``mii_rx``
     - 1 each
     - MII framing in the PHY clock domains.
   * - ``async_fifo``
     - 2
     - Transmit and receive FIFOs between ``clk`` and the MII clocks, 16 entries, Gray pointers, reset of both sides by request and acknowledge.
   * - ``depacketizer``
     - 1
     - Header parse, label lookup, CRC-32 check, speculative jitter-buffer writes, header and commit requests, one byte per cycle.
   * - ``pw_contexts``
     - 1
     - Pseudowire state in flops: transmit frame gathering and sequence numbers, receive lock, arrival bits, header and commit checks, slot takes, counters.
   * - ``clock_recovery``
     - 1
     - Time-multiplexed loop: delay, window minimum, minima history in the 256x32 macro, PI filter on one shared three-stage multiply-accumulate.
   * - ``spi_regs``
     - 1
     - SPI slave, every configuration register, status read mux, soft-reset and BIST requests.
   * - ``mbist``
     - 1
     - March C- on all ten macros in parallel.
   * - ``clock_control``
     - 1
     - Root clock gates and their enable flops.
   * - wrappers
     -
     - ``sram_512x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``clock_mux``, ``pad_in``, ``pad_out`` and the supply pads.

Unit interfaces
---------------

Each unit runs on its own gated branch of ``clk`` (port ``clk``) and has an active-low asynchronous reset ``rst_n`` that already includes its soft reset. A request into another unit holds ``valid`` and its payload until the cycle in which ``ready`` is high (a transfer). Per-port signals are packed arrays ``[7:0]`` indexed by port ``k-1``. Per-pseudowire signals are packed arrays ``[NUM_PW-1:0]``. ``PW_BITS`` is 4. Configuration reaches the units as plain wires from ``spi_regs``, and status and counters go back the same way, since a gated flop holds its value.

Memory wrappers
~~~~~~~~~~~~~~~

``sram_512x64`` and ``sram_256x32`` have the same ports, with ``ADDR_BITS`` 9 or 8 and ``DATA_BITS`` 64 or 32. The macro instance inside is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Drives both A_CLK and A_BIST_CLK.
   * - ``rst_n``
     - in
     - Qualifies the wrapper's assertion only. Nothing in the wrapper is reset.
   * - ``read``, ``write``
     - in
     - One functional access this cycle. A_MEN is asserted only when one of them is.
   * - ``addr``, ``wdata``, ``wmask``
     - in
     - Address, write data and bit mask (1 writes the bit).
   * - ``bist_en``
     - in
     - Selects the BIST port (A_BIST_EN). It must change only with one idle cycle on each side.
   * - ``bist_read``, ``bist_write``, ``bist_addr``, ``bist_wdata``
     - in
     - BIST access, all mask bits set.
   * - ``rdata``
     - out
     - DOUT registered with no logic before the register, loaded in the cycle after a read of either port. It is valid one cycle after the read's address cycle and holds until the next read.

``A_DLY`` is tied to 1. ``rdata`` loads from DOUT in every cycle, with no enable and no reset, because DOUT itself holds until the next read. Each wrapper asserts that ``bist_en`` changes only with an idle cycle on each side.

The other wrappers have these ports: ``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gclk``), ``clock_mux`` (``clk0``, ``clk1``, ``select``, ``clk_out``), ``sync_2ff`` (``clk``, ``rst_n``, ``d``, ``q``, with parameters ``WIDTH`` and ``RESET_VALUE``) and ``reset_sync`` (``clk``, ``rst_n``, ``test_mode``, ``sync_rst_n``). In test mode ``reset_sync`` passes the pin reset straight through, so scan controls it.

Line port
~~~~~~~~~

Each port ``k`` is the generate block ``port[k-1]`` in ``pwe_core`` with instances ``u_port_ctrl``, ``u_line_rx``, ``u_line_tx`` and ``u_jitter_buffer`` (whose wrapper is ``u_sram``).

``port_ctrl``: inputs ``provision``, ``soft_reset`` (the port's reset is running), ``rx_frame_boundary`` and ``tx_frame_boundary`` (one-cycle pulses), ``bist_active``. Outputs ``state[1:0]`` (0 idle, 1 active, 2 draining), ``rx_run``, ``tx_run``, ``accepting`` (active and not in reset), ``clock_request``.

``line_rx``: inputs ``line_clk``, ``line_sync``, ``line_data`` (already synchronized into ``clk``), ``t1_mode``, ``run``, the chip reset ``core_rst_n`` beside the port reset, which resets only the ring position, the waiting write and the frame event, and ``pkt_reset``, the packetizer's soft reset, during which no frame event is raised. Assembly-buffer write request ``asm_valid``, ``asm_ready``, ``asm_addr[5:0]`` (ring frame ``[5:2]``, word ``[1:0]``), ``asm_lane[2:0]``, ``asm_data[7:0]``. Frame-done event ``frame_valid``, ``frame_ready``, ``frame_index[3:0]``, and ``frame_held``, high while a frame has ended and its event waits for the frame's last write. Status ``rx_los``, ``rx_lock``, pulse ``frame_boundary``.

``line_tx``: inputs ``t1_mode``, ``run``, ``freq_word[31:0]``, ``idle_pattern[7:0]``, ``owned_mask[31:0]``. Outputs ``tx_clk``, ``tx_sync``, ``tx_data`` (registered). Slot take ``take_valid``, ``take_ready``, ``take_frame[15:0]``, and its answer ``take_done``, ``take_mask[31:0]`` (timeslots that arrived) one or more cycles after the transfer. Jitter-buffer read ``jb_valid``, ``jb_ready``, ``jb_addr[8:0]``, answer ``jb_rdata[63:0]`` valid in the cycle ``jb_rdata_valid``. Playout position ``play_frame[15:0]``, ``bit_index[7:0]``, ``nco_top[7:0]``. Status ``idle_frames[15:0]``, pulse ``frame_boundary``.

``jitter_buffer``: write port ``wr_valid``, ``wr_ready``, ``wr_addr[8:0]``, ``wr_lane[2:0]``, ``wr_data[7:0]``. Read port ``rd_valid``, ``rd_ready``, ``rd_addr[8:0]``, ``rd_rdata[63:0]``, ``rd_rdata_valid``. BIST ``bist_en``, ``bist_read``, ``bist_write``, ``bist_addr[8:0]``, ``bist_wdata[63:0]``, ``bist_rdata[63:0]``. Functional ready is low while ``bist_active``.

Assembly buffer and packetizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``asm_buffer`` (instance ``u_asm_buffer``, wrapper ``u_sram``): eight write ports with the ``line_rx`` signals as ``[7:0]`` arrays, one read port ``rd_valid``, ``rd_ready``, ``rd_addr[8:0]``, ``rd_rdata[63:0]``, ``rd_rdata_valid`` for the packetizer, and the BIST port as for ``jitter_buffer``. Word address is port ``[8:6]``, ring frame ``[5:2]``, word ``[1:0]``.

``packetizer``: from the contexts ``tx_ready[NUM_PW]``, ``tx_first_frame[NUM_PW][3:0]``, ``tx_seq[NUM_PW][15:0]``, and the request ``sent_valid``, ``sent_ready``, ``sent_pw[3:0]`` when a packet has gone into the FIFO. Configuration ``pw_port``, ``pw_fpp_m1``, ``pw_ts_mask``, ``pw_tx_label``, ``local_mac[47:0]``, ``peer_mac[47:0]``, ``tunnel_label[19:0]``, ``tunnel_enable``, and for the control word ``port_l_bit[7:0]`` and ``pw_r_bit[NUM_PW]``. FIFO write ``txf_valid``, ``txf_ready``, ``txf_data[7:0]``, ``txf_last``. Counter ``tx_packets[15:0]``. The addresses, the tunnel label and the pseudowire's fields are loaded as a packet starts. Its ``bist_active`` input, high from a BIST request to BIST's end and while its soft reset waits, holds it between packets.

Receive path
~~~~~~~~~~~~

``mii_rx`` writes the receive FIFO with entries of data ``[7:0]``, ``last``, ``error`` and ``overflow``. A full FIFO ends the frame with an entry that has ``last``, ``error`` and ``overflow`` set, and the rest of the frame is dropped.

``depacketizer``: FIFO read ``rxf_valid``, ``rxf_ready``, ``rxf_data[7:0]``, ``rxf_last``, ``rxf_error``, ``rxf_overflow``. Configuration ``local_mac``, ``pw_enable``, ``pw_rx_label``, ``pw_port``, ``pw_fpp_m1``, ``pw_ts_mask``, and ``port_accepting[7:0]``. Header request ``hdr_valid``, ``hdr_ready``, ``hdr_pw[3:0]``, ``hdr_seq[15:0]``, answer ``hdr_done``, ``hdr_status[1:0]`` (0 accept, 1 late, 2 too early, 3 duplicate), ``hdr_frame[15:0]``. Commit request ``cmt_valid``, ``cmt_ready``, ``cmt_pw[3:0]``, ``cmt_frame[15:0]``, ``cmt_abort`` (count the packet without committing), answer ``cmt_done``, ``cmt_ok``. Jitter-buffer writes as ``[7:0]`` arrays of the ``jitter_buffer`` write port. Counters ``rx_packets``, ``rx_fcs_errors``, ``rx_discards``, ``rx_overflows``, all ``[15:0]``. ``bist_active`` holds it between frames. A jitter-buffer write waits only while BIST refuses it, and stays requested until taken, whatever happens meanwhile to its pseudowire or port.

``pw_contexts``: configuration ``pw_enable``, ``pw_port``, ``pw_fpp_m1``, ``pw_depth[NUM_PW][6:0]``, ``pw_ts_mask``, ``port_t1_mode``. Frame-done events from the eight ``line_rx`` as arrays. The packetizer signals above. Slot takes from the eight ``line_tx`` as arrays. The depacketizer's header and commit requests. Playout positions ``bit_index``, ``nco_top`` of every port. Arrival event to the loop ``arr_valid``, ``arr_ready``, ``arr_port[2:0]``, ``arr_pw[3:0]``, ``arr_frame_diff[15:0]`` (playout frame less the packet's first frame), ``arr_bit[7:0]``, ``arr_nco[7:0]``, taken at the header check. Outputs ``owned_mask[7:0][31:0]``, ``pw_locked``, ``pw_r_bit``, and the counters ``pw_tx_packets``, ``pw_rx_packets``, ``pw_rx_late``, ``pw_rx_duplicates``, each ``[NUM_PW][15:0]``. Input ``bist_clear`` (one cycle, held as a request) clears every arrival bit and unlocks every pseudowire, and ``port_reset[7:0]`` clears the arrival bits of that port's pseudowires. Header checks, commits and takes are done one at a time, so each sees the others' results. A pseudowire enabled while its port's frame event waits (``frame_held``, or ``frame_valid`` not yet taken) skips that event, which belongs to a frame that ended before the enable, and gathers from the next.

Recovery loop and BIST
~~~~~~~~~~~~~~~~~~~~~~

``clock_recovery`` (instance ``u_clock_recovery``, history wrapper ``u_history``): the arrival event above, configuration ``loop_enable``, ``loop_source_pw``, ``loop_source_valid``, ``loop_window``, ``loop_history_len``, ``loop_kp``, ``loop_ki``, ``nco_nominal``, ``port_t1_mode``, ``pw_enable``, ``port_reset[7:0]``. Outputs ``freq_word[7:0][31:0]``, ``loop_locked[7:0]``, ``loop_holdover[7:0]``, ``clock_request``. BIST port of the history as for ``jitter_buffer``.

``mbist``: ``start`` (the BIST request, passed on only while the packetizer is not busy, a level held until ``active`` rises), BIST ports of all ten wrappers, outputs ``active`` (opens every branch with a macro and holds functional requests), ``done``, ``fail``, ``result[9:0]``, and the one-cycle ``clear`` to the contexts, given as BIST starts and again as it ends.

The loop serves the ports one at a time. An arrival is accepted only while the engine is idle, so the contexts hold it until then. The delay is a signed 32-bit number, and window minima are taken as signed. For T1 the multiplication by 193 is a constant shift and add. At the end of a window the engine writes the minimum to history address ``{port, index}``, reads back the last ``history length`` minima (fewer if fewer have been written since the last start), and runs the integral and increment steps on the shared multiply-accumulate, in about 50 cycles. The increment uses the integral after this window's update. The first window after a start or relock takes ``m_ref``, sets ``locked`` and sets the increment to ``NCO_NOMINAL`` - integral (the formula with e = 0), with the integral at 0 after a start and kept over a relock.

Holdover starts when the source is invalid or disabled, or at the 64th tick of silence. A 16-bit prescaler in ``clock_control``, running only while some ``loop_enable`` is set, raises a tick every 65,536 cycles and holds it until the loop takes it, so the loop needs no clock between ticks. It clears ``locked`` and restarts the window and history count, and holds the increment. The next source arrival ends it, and the loop relocks at the end of that window. A change of source or of its valid bit relocks in the same way and keeps the integral. ``port_reset`` or clearing ``loop_enable`` clears the port's state, so the increment is ``NCO_NOMINAL`` at once. BIST relocks every port, because it overwrites the history.

Receive path details
~~~~~~~~~~~~~~~~~~~~

The jitter buffer's grant is registered, so the macro sees an access in the cycle after its transfer. ``wr_ready`` is low only during BIST, and ``rd_ready`` is also low in a cycle with a write request. Read data comes exactly three cycles after the read transfer, so the NCO tick to port register latency is five cycles without a competing write. An access already granted when BIST starts is dropped at the macro, and a dropped read is answered with undefined data.

The port's current playout frame for the header check, the lock and the commit recheck is the port's last taken frame. The lock is taken at the header and released again if the locking packet does not commit. Header checks, commits and takes run one at a time, in that order of priority, with takes from the lowest port first. A take answers in about 16 cycles when nothing waits and within about 200 cycles at worst, against 449 cycles before the first fetch of an E1 frame. Clearing a pseudowire's arrival bits (on disable, at BIST's start and end, on a port reset or a line restart) takes effect at once through a mask, and the rows are then swept in free cycles. A header for a pseudowire whose clear is still pending waits for the sweep, at most about 130 cycles. A take whose frame is not the last taken frame plus one, other than the first take after a port soft reset, means that the line restarted, so the port's pseudowires are unlocked and cleared and the packet in flight is spoiled. A commit judged in the first cycle of a disable or port reset is refused. ``owned_mask`` is rebuilt at each take, so it follows a configuration change one frame later and always matches that frame's take mask.

Timeslot masks are limited to timeslots 1 to 31 for E1 and 1 to 24 for T1 on both sides. The lowest-numbered enabled pseudowire wins a duplicate label. A frame is counted once. A frame dropped at its header, as a discard or as a late, too early or duplicate packet, is counted there only, whatever its FCS or receive error turns out to be. Any other frame is counted at its end by the first of overflow, FCS or receive error, and too short. A frame whose header is checked for a port that is not accepting, or while BIST runs, is discarded there without asking the contexts and counted in ``RX_DISCARDS``. A frame that arrives while BIST holds the depacketizer fills the receive FIFO and is counted in ``RX_OVERFLOWS``. After one discarded write, the rest of that packet writes nothing. Every accepted header gets its commit or abort before the next frame is read. ``mii_rx`` skips a frame that was already under way at reset or that has a broken preamble, and marks a dribble nibble as an error on the last entry.

On the transmit side, gathering starts with the next whole frame after the first whole frame that ends after the pseudowire is enabled or after a packetizer soft reset, so the first packet holds whole frames. If a packet is still pending when the next one completes, the sequence number still advances and the pending packet's frames are replaced, so the far end sees one packet lost. A packetizer soft reset drops pending packets and restarts gathering, and the next packet takes the sequence number of a dropped complete one, so the far end sees no lost packet. A port soft reset keeps the port's write position in the assembly-buffer ring, so every pseudowire's gathering and ready packet survive it.

Soft resets
~~~~~~~~~~~

A packet engine's soft reset is a level request on the ``clk`` side, held until it is done. On the transmit side the MII half resets only in a cycle in which ``mii_tx`` is between frames and sees no entry, then acknowledges through a synchronizer. The ``clk`` half resets for 32 cycles after the acknowledge. The MII half is released first, and the ``clk`` half after the acknowledge drops. The packetizer is held between packets meanwhile. On the receive side the depacketizer half resets at once and the MII half acknowledges at once, since the packet in progress is dropped anyway. While either half of a FIFO is in reset, the write side accepts nothing, which also covers a chip reset with ``mii_tx_clk`` stopped. Port and loop soft resets share one 32-cycle counter, so a second start restarts it. ``test_mode`` masks every soft reset. A write of 1 to a W1S bit while its action runs is ignored.

Clocks and power
----------------

``clk`` enters on the south edge. The root of its tree is at the core centre, and the root clock gates stand there: one per line port (receive and transmit together), one each for the packetizer with the assembly buffer, the depacketizer, the contexts, the recovery loop, the SPI registers, and BIST. Each root gate's enable comes straight from a flop clocked by the root, near the gate, with no logic after it. That flop samples the OR of the branch's requests, so a branch wakes within two cycles of a request.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Branch
     - Clocked while
   * - port ``k``
     - provisioned, draining, in soft reset, or BIST runs
   * - packetizer
     - an assembly-buffer write or a ready packet is waiting, the packetizer or assembly buffer reports ``busy``, its soft reset runs, or BIST runs
   * - depacketizer
     - the receive FIFO is not empty, a frame is in progress, or its soft reset runs
   * - contexts
     - a request is waiting (frame event, take, header, commit, packet sent, clear), the unit reports ``busy``, or BIST runs
   * - recovery loop
     - an arrival event or a prescaler tick is waiting, the unit reports busy, a loop or port reset runs, or BIST runs
   * - SPI registers
     - an SPI transaction is in progress or a write is waiting
   * - BIST
     - BIST runs or a start is waiting

Register-bank gates inside the units, inferred by synthesis from register enables, bring the share of flops behind clock gates above 90%. The two MII domains are gated by enables synchronized into them, set while any pseudowire is enabled. In test mode ``clock_mux`` puts both MII domains on ``clk``, so scan has one clock. In test mode the root gates and both MII gates are opened by ``test_mode``. The inferred bank gates are opened by ``scan_en``, so every flop shifts. In capture, with ``scan_en`` low, each bank gate follows its own functional enable, which the capture cycle needs to load its registers as in functional mode. At idle the only clocked logic is the root, the synchronizers, the reset synchronizers, the gate enable flops and the SPI front end. Every root gate and both MII gates are open while the chip reset is held, so that every flop sees clock edges during a level reset. The shared engines run only while they have work, which is what keeps partial load within its budget. Each exports a ``busy`` output computed from its own flops (an operation in progress, a held event, a one-cycle answer still to be given, a configuration change not yet seen), and every ready out of a gated branch is qualified by that branch's enable flop, so no request is taken by a stopped unit. A configuration or reset level must be held for at least three cycles to be seen, which SPI writes and soft resets always are. The depacketizer branch stays on for 63 cycles after the last FIFO entry or contexts request, and while the contexts are busy, so that it is clocked for every answer. The receive FIFO's read side runs on the root clock.

Power figures and pin activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets for idle and partial load are judged on standard-cell power at the slow corner, on the final netlist and database with extracted parasitics, over the power window of the testbench runs ``workload`` (full load), ``partial``, ``idle`` and ``bist``. The headline figures rest on these runs, with the pin activity that the first table below gives. ``make check-power`` gives their figures and ratios. ``make power-activity`` measures the activity at every pin group and bounds the idle and partial-load figures by the least and the most that an access multiplexer can present at the line and MII pins. It writes the tables below, and fails where a budget is missed at the top of its range.

At idle both MII domains are gated, so frames at the receive pins reach no flop, and most of the figure is the ``clk`` tree, which no pin group moves. At partial load the receive domain runs, and every frame wakes the depacketizer branch, even one that it discards for its label, so the receive MII moves that figure most. When you quote a power figure, quote the activity that it rests on with it.

.. include:: power_activity.rst

Size
----

``NUM_PW`` is 8, the low end of the accepted range of 8 to 16, because trial synthesis put the chip well above the planned 31,000 cells. Synthesis at the slow corner with register-bank clock gates gave these counts (standard cells only, pads and macros apart):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - ``NUM_PW``
     - Cells
     - Without buffers
     - Flops
     - Area (mm2)
   * - 8
     - 39,871
     - 38,643
     - 10,817
     - 0.85
   * - 12
     - 44,869
     -
     - 12,189
     - 0.95

Throughput does not depend on ``NUM_PW``: eight bundles of 31 timeslots at one frame per packet carry 1,984 payload bytes per millisecond each way, as twelve do. Most of the flops are per-pseudowire and per-port state that the function needs: the arrival bits (128 per pseudowire), the per-pseudowire counters and configuration, and the recovery loop's per-port state. No logic was added to reach a size, and no function was cut, so the chip stays about 30% above the planned count (40,252 cells in run r21). The core grows to match, as the floorplan section derives.

The table gives the synthesized size by unit.

.. include:: size_by_unit.rst

Memories
--------

All ten memories are the kit's single-port macros with BIST ports. DOUT arrives about 6.4 ns after the clock at the slow corner, so every wrapper registers it with no logic in front of the register, and BIST reads through the same register.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Macro
     - Count
     - Use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - Jitter buffer of each port: 128 frame slots of 4 words, timeslot ``t`` in byte ``t mod 8`` of word ``t/8``. 128 frames are 16 ms.
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - Assembly buffer: 64 words per port, a ring of 16 frames, so a packet of up to 8 frames is double-buffered.
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - Minima history: 32 windows per port.

Resets
------

``rst_n`` is released through one ``reset_sync`` in each clock domain (``clk``, ``mii_tx_clk``, ``mii_rx_clk``). The interface document gives the minimum length of each reset. The chip reset needs five MII clock periods, because the MII domains need two cycles to release their synchronizer and then clear the FIFO pointers that the ``clk`` side reads through its own synchronizers. A soft reset of a packet engine first asks the MII side to finish its frame and reset its half of the FIFO, waits for the acknowledge through a synchronizer, and then resets its own side. No Gray pointer therefore moves on one side alone.

A reset of one clock domain alone leaves the others running. While the ``clk`` side of a FIFO is in reset its ``ready`` and ``valid`` are low, and while the MII side is in reset the MII outputs are idle and received frames are dropped.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Budget
   * - ``clk``
     - 8.695 ns, setup uncertainty 0.261 ns (3%), hold uncertainty 0.05 ns, 5% OCV.
   * - Macro read
     - About 6.4 ns DOUT at slow, register only.
   * - NCO
     - 32-bit add in one cycle.
   * - Recovery multiply-accumulate
     - Three pipeline stages, shared by the eight ports.
   * - Clock-gate enables
     - Flop to gate with no logic, gate near the root.
   * - Line outputs, ``spi_miso``, ``bist_*``
     - Valid 12 ns after ``clk`` at its pin, into 10 pF, so the maximum output delay is 8.695 - 12 = -3.305 ns against the pin. The output path is insertion (at most 3.5 ns with the input pad), clock to output (about 0.4 ns) and the 16 mA pad (about 4.3 ns), which leaves about 3.8 ns. No receiver times these outputs against ``clk``. The far end takes ``line_tx_data`` and ``line_tx_sync`` on the rising edge of ``line_tx_clk``, half a line bit (at least 244 ns at E1 and 324 ns at T1) after they change with its falling edge, and all three leave the chip from registers on ``clk``. The SPI host takes ``spi_miso`` on its own rising ``spi_sclk`` edge, and the chip changes it only after the next falling edge has passed the synchronizer. ``bist_done`` and ``bist_fail`` are levels. The minimum output delay is therefore 0.0 ns, which only asks that an output not change before ``clk`` at its pin, and which every path meets through its insertion and clock-to-output delay with no delay cells. Because the minimum lies above the maximum, the timer warns that both count as given.
   * - SPI read data
     - ``spi_miso`` is valid at most 4 x 8.695 + 12 = 46.8 ns after a falling ``spi_sclk`` edge at the pins. The edge reaches the first synchronizer stage within the input bound of one period, that stage captures it within one more period, the second stage and the ``spi_miso`` register add one each, and the output is valid 12 ns after the last of those ``clk`` edges. A host at 10 MHz with equal phases (50 ns low) keeps 3.2 ns of its low phase for the board's delay and its own setup time, and needs a longer low phase or a lower rate for reads if those take more.
   * - MII
     - Input delay 20 ns against ``mii_rx_clk``, output delay 16 ns against ``mii_tx_clk``, 10 pF.
   * - Asynchronous inputs
     - Two-flop synchronizers, each bounded by a maximum delay of one ``clk`` period.
   * - Scan shift and capture
     - 40 ns. Inputs 10 ns after the edge, outputs 10 ns before it, 10 pF. Shift holds ``test_mode`` and ``scan_en`` at 1. Capture holds ``test_mode`` at 1 and times ``scan_en`` as a tester input like the others, at every scan enable and at every bank gate that it opens, in the MII domains too.
   * - ``clk`` insertion
     - At most 3.5 ns at slow, pad included.
   * - Playout latency
     - NCO tick to byte in the port register, at most 6 cycles without a competing write.

Floorplan
---------

Each pad cell is 80 by 180 um, with its 70 um bond pad outside it and the seal ring outside that, so the pad row starts 140 um inside the die edge. The core sits 370 um inside the die edge (140 um of seal ring and bond pad, 180 um of pad cell and 50 um for the core ring). The pad count alone needs an edge of 25 x 80 + 2 x 180 + 2 x 140 = 2,640 um on the south, so the core area, not the pads, sets the die.

The die was sized from the first synthesis so that cells and macros fill 52% of the core: 1.07 mm2 of cells and 1.40 mm2 of macros need a core of 4.75 mm2. The die is therefore 3,058 by 2,790 um and the core 2,316.96 by 2,048.76 um. Register-bank clock gates and ``NUM_PW`` 8 then brought the cells down to 0.85 mm2, and scan flops and placement repair brought them back up, so the placed utilization is 52.4%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (mm2)
     - Share of core
   * - Nine 512x64 macros at 784.48 by 191.34 um
     - 1.351
     - 28.5%
   * - One 256x32 macro at 416.64 by 118.78 um
     - 0.049
     - 1.0%
   * - Standard cells after synthesis
     - 0.85
     - 17.9%
   * - Standard cells placed, with scan flops and repair
     - 1.09
     - 22.9%
   * - Placed total
     - 2.49
     - 52.4%

Jitter buffers 1 to 3 stand in a stack about 120 um in from the west core edge, and 4 to 6 in one from the east. Their pin edges face logic channels of at least 60 um. Each port's ``line_rx`` and ``line_tx`` sit in the band between its pads and its jitter buffer. Jitter buffers 7 and 8 sit near the south edge with their pins up, above the band for ports 7 and 8. The assembly buffer sits near the north edge with its pins down, below the band for the MII logic, and the minima macro sits beside it. The packet engines, the contexts and the loop fill the centre. Macros are not rotated. Signals use Metal1 to Metal5. The grid uses Metal5, TopMetal1 and TopMetal2, fed from the five VDD and five VSS pads, with Metal5 straps crossing the macros' Metal4 supply pins. Every core supply pad feeds the core ring directly by a strap of its own (``flow/pad_straps.tcl``). The ring's own pad connections reach only the west and east rows, and there they land on the pad ring's rails every 96 um and miss the VDD pads, so each north and south pad gets a strap onto the ring, and each west and east pad a TopMetal2 bar across the ring, as wide as the other net's straps allow, with via arrays at both ends.

Manufacturing test
------------------

The standard cells are screened with stuck-at scan patterns for the netlist that is handed off, generated by the project's own generator (``atpg/``) and written in STIL. The test protocol is the interface document's (section "Scan"). The memories are black boxes for the patterns, because memory BIST tests them: their outputs are unknown at a capture, every scan cell that captures an unknown is masked, and their input pins are not observed.

Every pin of every logic, clock-tree and pad cell carries a stuck-at-0 and a stuck-at-1 fault. Fillers, decaps, antenna diodes and taps have no logic and carry none. Faults are collapsed by equivalence, and both the full and the collapsed counts are given. Each fault falls in one class:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Class
     - Counts as
     - Condition
   * - Detected by the patterns
     - detected
     - The fault simulator sees a difference at a strobed output or an unmasked scan cell.
   * - Detected by the chain test
     - detected
     - The flush, simulated with the fault, changes what the chains unload. This is decided fault by fault, so a scan enable or a gate's test enable stuck at 1, which leaves shift intact, goes to the pattern generator.
   * - Tied
     - untestable
     - The fault needs ``test_mode`` at 0 or a tie cell at its other value.
   * - Redundant
     - untestable
     - No pattern detects it even with every memory output a free input and every memory input pin observed, as the solver proves, or its net reaches nothing.
   * - Blocked by a macro
     - not detected
     - Testable in that model but not under the protocol. This is decided before the redundancy proof.
   * - Aborted
     - not detected
     - The solver gave up, or shift excites the fault and neither flush shows it. Never counted as untestable.

Test coverage is the detected faults over all but the untestable ones, and fault coverage the detected faults over all. The release's figure is at least 95% stuck-at test coverage. Where it is missed, the classes that hold it back are listed with the change of design that would recover each, such as a memory bypass in test mode or test points, and the miss goes into ``signoff/pending``.

RTL freeze
----------

The RTL is frozen at commit edb0f2b, "Put the reset bypass on a kit mux cell and open the inferred bank gates on scan_en", the last RTL change that the first full layout pass called for (run r13 in ``runs/``). The die and core outline are fixed with it: the die is 3,058 by 2,790 um (8,531,820 um2) and the core 2,316.96 by 2,048.76 um (4,746,895 um2), as sign-off measured them in r13. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and that reason goes into its run record. The RTL on main carries two sets of such changes since the freeze, the recovery loop's reference and the repairs of the ring position, the clear sweep, BIST under traffic, the receive counting and the address loads. Each has a bench test that fails without it, and both are laid out by the flow itself (run r19).
