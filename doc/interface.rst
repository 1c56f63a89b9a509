Petropolis-PWE interface
========================

Petropolis-PWE carries eight E1 or T1 lines as structured CESoPSN pseudowires over MPLS on one 100 Mb/s MII. This document gives everything that is seen at the pins and in the registers. You can verify the chip from it alone. The plan (the Petropolis-PWE specification, sections "Units" and "Clocks and power") explains how the chip is built.

Conventions
-----------

A port number ``k`` runs from 1 to 8 and is bit ``k-1`` of every ``line_`` bus. A pseudowire number ``i`` runs from 0 to ``NUM_PW-1`` (``NUM_PW`` is 8). Registers are 32 bits wide and are addressed by word. Reserved bits read 0 and ignore writes. Every time is given at the pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 115 MHz (8.695 ns).
   * - ``rst_n``
     - in
     - 1
     - Chip reset, active low, asynchronous.
   * - ``line_rx_clk``
     - in
     - 8
     - Receive line clock of each port, 2.048 MHz (E1) or 1.544 MHz (T1). Data and sync are sampled on its rising edge.
   * - ``line_rx_sync``
     - in
     - 8
     - Receive frame sync. High for the bit period of the first bit of a frame (E1 timeslot 0 bit 1, T1 F bit).
   * - ``line_rx_data``
     - in
     - 8
     - Receive line data. In shift mode bit ``k-1`` is the scan input of chain ``k``.
   * - ``line_tx_clk``
     - out
     - 8
     - Transmit line clock from the port's NCO. Data and sync change on its falling edge, so the far end samples on the rising edge.
   * - ``line_tx_sync``
     - out
     - 8
     - Transmit frame sync, high for the first bit period of each frame.
   * - ``line_tx_data``
     - out
     - 8
     - Transmit line data. In test mode bit ``k-1`` is the scan output of chain ``k``.
   * - ``mii_tx_clk``
     - in
     - 1
     - MII transmit clock from the PHY, 25 MHz.
   * - ``mii_txd``, ``mii_tx_en``
     - out
     - 4, 1
     - MII transmit nibble and enable, changing after the rising edge of ``mii_tx_clk``.
   * - ``mii_rx_clk``
     - in
     - 1
     - MII receive clock from the PHY, 25 MHz.
   * - ``mii_rxd``, ``mii_rx_dv``, ``mii_rx_er``
     - in
     - 4, 1, 1
     - MII receive nibble, data valid and error, sampled on the rising edge of ``mii_rx_clk``.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - SPI slave, mode 0, at most 10 MHz.
   * - ``spi_miso``
     - out
     - 1
     - SPI read data. It is driven low while ``spi_cs_n`` is high.
   * - ``test_mode``
     - in
     - 1
     - Static. 1 selects scan: both MII domains run on ``clk``, every clock gate is open, and ``line_tx_data`` carries the chains' outputs.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, used only while ``test_mode`` is 1.
   * - ``bist_start``
     - in
     - 1
     - A rising edge starts memory BIST. Asynchronous, synchronized into ``clk``.
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - BIST status, copies of ``GLOBAL_STATUS`` bits 1 and 2.

``line_*``, ``spi_*``, ``rst_n`` and ``bist_start`` are asynchronous to ``clk`` and pass through two-flop synchronizers. An input must hold each level for at least three ``clk`` periods (26 ns) to be seen. ``line_tx_*``, ``spi_miso`` and ``bist_*`` are registered in ``clk`` and are valid within 12 ns of the ``clk`` edge at its pin, into 10 pF. ``mii_txd`` and ``mii_tx_en`` are valid within 24 ns of the ``mii_tx_clk`` edge (output delay 16 ns). ``mii_rx*`` must be valid 20 ns after the ``mii_rx_clk`` edge.

Reset
-----

Asserting ``rst_n`` resets the whole chip at once. The reset is released through one synchronizer in each of the three clock domains, so every domain leaves reset within three cycles of its own clock after ``rst_n`` rises. Hold ``rst_n`` low for at least 200 ns with ``clk`` and both MII clocks running. That covers five MII clock periods, which is what the MII domains need to clear their synchronizers and their FIFO pointers.

After reset every register holds its reset value, no port is provisioned and no pseudowire is enabled, so the chip is idle. An SPI transaction may start in the same cycle as ``rst_n`` rises, provided its first ``spi_sclk`` rising edge comes at least 50 ns after ``spi_cs_n`` falls. No unit accepts a transfer while the logic behind it is in reset.

The chip also has four soft resets, each started by writing 1 to its bit. The bit reads 1 until the reset has finished and then clears itself. Writing 0 does nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Soft reset
     - What it resets
     - Length
   * - ``PORT_CTRL.soft_reset`` of port ``k``
     - The port's receive and transmit logic, its ``IDLE_FRAMES``, its jitter-buffer arbiter, the arrival marks and lock of each of its pseudowires, and its recovery-loop state. Configuration registers keep their values. The receive frame in progress is lost, like a frame lost to a misplaced sync. Each pseudowire's gathering and any packet waiting for the MII keep the frames gathered before the reset, and gathering goes on with the frames that the port receives after it.
     - 32 ``clk`` cycles.
   * - ``GLOBAL_CTRL.pkt_reset``
     - The packetizer, ``TX_PACKETS``, every pseudowire's pending packet and frame gathering, and both sides of the transmit FIFO. A packet that the packetizer has begun is first completed and sent. A complete packet that the reset drops gives its sequence number to the next packet, so the far end sees no lost packet.
     - 32 ``clk`` cycles after the MII transmit side has acknowledged, which takes at most one frame time plus 8 MII clock periods.
   * - ``GLOBAL_CTRL.depkt_reset``
     - The depacketizer, ``RX_PACKETS``, ``RX_FCS_ERRORS``, ``RX_DISCARDS``, ``RX_OVERFLOWS`` and both sides of the receive FIFO. The packet in progress is dropped and never committed.
     - 32 ``clk`` cycles after the MII receive side has acknowledged (at most 8 MII clock periods).
   * - ``GLOBAL_CTRL.loop_reset``
     - The recovery loop of every port. Each NCO runs at its nominal word until the loop relocks.
     - 32 ``clk`` cycles.

While the packetizer is in soft reset no packet is started, and while the depacketizer is in soft reset received frames are dropped. The pseudowire counters keep their values through both. If an MII clock is stopped, its side never acknowledges and the bit stays 1 until that clock runs again or ``rst_n`` is asserted.

SPI and register access
-----------------------

A transaction is 48 ``spi_sclk`` cycles with ``spi_cs_n`` low. The chip samples ``spi_mosi`` on the rising edge and changes ``spi_miso`` after the falling edge, most significant bit first. The first 16 bits are the header: bit 15 is 1 for a read and 0 for a write, and bits 14 to 0 are the word address. The next 32 bits are the write data on ``spi_mosi``, or the read data on ``spi_miso``. A write takes effect after the 48th rising edge. A transaction cut short by ``spi_cs_n`` rising has no effect. Keep ``spi_cs_n`` high for at least 100 ns between transactions. In a read, ``spi_miso`` is valid at most 46.8 ns after each falling edge of ``spi_sclk`` at the pins. Keep ``spi_sclk`` low for at least that long plus the board's delay and your setup time. A 10 MHz clock with equal phases leaves 3.2 ns for those two, so if they need more, read at a lower rate.

A read returns the register's value at the 16th rising edge. A write and an update by the hardware in the same cycle are resolved as each register states. Where nothing is stated, the write wins.

Register map
------------

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50574531.
   * - 0x0001
     - ``GLOBAL_CTRL``
     - W1S
     - [0] ``bist_start``, [1] ``pkt_reset``, [2] ``depkt_reset``, [3] ``loop_reset``. Each reads 1 while its action runs.
   * - 0x0002
     - ``GLOBAL_STATUS``
     - RO
     - [0] BIST running, [1] BIST done, [2] BIST failed, [15:8] port ``k`` active (``PORT_STATUS`` state 1), [23:16] port ``k`` draining.
   * - 0x0003
     - ``BIST_RESULT``
     - RO
     - [7:0] jitter buffer of port ``k`` failed, [8] assembly buffer failed, [9] minima history failed.
   * - 0x0004
     - ``LOCAL_MAC_HI``
     - RW
     - [15:0] bytes 0 and 1 of the chip's own MAC address. Reset 0.
   * - 0x0005
     - ``LOCAL_MAC_LO``
     - RW
     - [31:0] bytes 2 to 5, byte 2 in [31:24]. Reset 0.
   * - 0x0006
     - ``PEER_MAC_HI``
     - RW
     - [15:0] bytes 0 and 1 of the destination MAC address.
   * - 0x0007
     - ``PEER_MAC_LO``
     - RW
     - [31:0] bytes 2 to 5.
   * - 0x0008
     - ``TUNNEL``
     - RW
     - [19:0] tunnel label, [31] tunnel label enable.
   * - 0x0010
     - ``TX_PACKETS``
     - RO
     - [15:0] packets sent, each counted when its last byte has entered the transmit FIFO, wrapping.
   * - 0x0011
     - ``RX_PACKETS``
     - RO
     - [15:0] packets committed, wrapping.
   * - 0x0012
     - ``RX_FCS_ERRORS``
     - RO
     - [15:0] frames with a bad FCS or ``mii_rx_er``, wrapping.
   * - 0x0013
     - ``RX_DISCARDS``
     - RO
     - [15:0] frames dropped for their address, EtherType, label stack, control word or length, or because they reached their header check while their port was not active or was in soft reset, or while BIST ran, wrapping.
   * - 0x0014
     - ``RX_OVERFLOWS``
     - RO
     - [15:0] frames cut short because the receive FIFO was full, such as a frame that arrives while BIST runs, wrapping.

Port registers
~~~~~~~~~~~~~~

Port ``k`` has its block at 0x0100 + 16 x (``k``-1).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0
     - ``PORT_CTRL``
     - RW
     - [0] ``provision``, [1] ``t1_mode``, [2] ``soft_reset`` (W1S), [3] ``loop_enable``, [15:8] ``idle_pattern`` (reset 0xFF). ``t1_mode`` can be changed only while the port is idle.
   * - 0x1
     - ``PORT_STATUS``
     - RO
     - [1:0] state (0 idle, 1 active, 2 draining), [2] receive loss of clock, [3] receive frame lock.
   * - 0x2
     - ``NCO_NOMINAL``
     - RW
     - [31:0] nominal NCO increment. Reset 0x048F1C55 (2.048 MHz). T1 uses 0x036FE45C.
   * - 0x3
     - ``NCO_FREQ``
     - RO
     - [31:0] the increment in use.
   * - 0x4
     - ``LOOP_CFG``
     - RW
     - [3:0] clock-source pseudowire, [4] clock source valid, [10:8] window, 2 to the power of this many arrivals, [20:16] history length minus 1.
   * - 0x5
     - ``LOOP_GAIN``
     - RW
     - [15:0] ``kp``, [31:16] ``ki``, both unsigned.
   * - 0x6
     - ``LOOP_STATUS``
     - RO
     - [0] locked (reference taken), [1] holdover.
   * - 0x7
     - ``IDLE_FRAMES``
     - RO
     - [15:0] frames in which at least one timeslot owned by an enabled pseudowire of the port played the idle pattern, wrapping.

Pseudowire registers
~~~~~~~~~~~~~~~~~~~~

Pseudowire ``i`` has its block at 0x0200 + 16 x ``i``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0
     - ``PW_CTRL``
     - RW
     - [0] ``enable``, [6:4] port minus 1, [10:8] frames per packet minus 1, [22:16] target depth in frames (2 to 120).
   * - 0x1
     - ``PW_TS_MASK``
     - RW
     - [31:1] bit ``t`` selects timeslot ``t``, and all 31 bits are stored. [0] reads 0 and ignores writes. E1 uses timeslots 1 to 31 and T1 timeslots 1 to 24, and the other bits are ignored.
   * - 0x2
     - ``PW_TX_LABEL``
     - RW
     - [19:0] label sent.
   * - 0x3
     - ``PW_RX_LABEL``
     - RW
     - [19:0] label received.
   * - 0x4
     - ``PW_TX_PACKETS``
     - RO
     - [15:0] packets sent, counted as in ``TX_PACKETS``, wrapping.
   * - 0x5
     - ``PW_RX_PACKETS``
     - RO
     - [15:0] packets committed, wrapping.
   * - 0x6
     - ``PW_RX_LATE``
     - RO
     - [15:0] packets dropped as late at the header or at the commit, or as too early, wrapping.
   * - 0x7
     - ``PW_RX_DUPLICATES``
     - RO
     - [15:0] packets dropped because a frame slot had already arrived, wrapping.
   * - 0x8
     - ``PW_STATUS``
     - RO
     - [0] locked (sequence reference taken), [1] the last frame taken played idle for this pseudowire.

While ``PW_CTRL.enable`` is 1, writes to ``PW_TS_MASK``, the labels and the other ``PW_CTRL`` fields are ignored. Clear ``enable`` to change them. Addresses that are not listed read 0 and ignore writes.

Line ports
----------

Receive
~~~~~~~

A provisioned port samples ``line_rx_data`` and ``line_rx_sync`` on each rising edge of ``line_rx_clk``. A sync bit starts a frame. E1 frames have 256 bits in timeslots 0 to 31, and T1 frames have 193 bits, the F bit followed by timeslots 1 to 24. The first bit of a timeslot is the most significant bit of its byte. Timeslot 0 of E1 and the T1 F bit are not carried.

Frame lock is gained at the first sync bit and lost when a sync bit comes anywhere other than at the start of a frame. The partial frame is then discarded and counting restarts at that sync bit, and lock returns only with a sync bit at the start of a frame of the new count. Receive loss of clock is set when no rising edge of ``line_rx_clk`` arrives for 1024 ``clk`` cycles. It also drops the lock and the partial frame, and the port counts frames again, and regains the lock, only from the next sync bit. Every complete frame is stored whole, and each enabled pseudowire of the port takes its timeslots from it.

Transmit
~~~~~~~~

Each provisioned port has a 32-bit NCO that adds its increment in every ``clk`` cycle. ``line_tx_clk`` is the accumulator's most significant bit, so its frequency is increment x 115 MHz / 2\ :sup:`32`. A carry out of the accumulator (the falling edge of ``line_tx_clk``) starts the next bit, on which ``line_tx_data`` and ``line_tx_sync`` change. The port starts parked on the last bit of frame 65,535 with ``line_tx_clk`` held low until the first carry, so that the first rising edge of ``line_tx_clk`` carries bit 0 of frame 0, with ``line_tx_sync`` high. Frames have the receive side's format. E1 timeslot 0 carries 0x1B in even frames and 0x40 in odd frames, and the T1 F bit is 0. Each other timeslot carries the stored byte if the pseudowire that owns it has arrived for that frame, or else ``idle_pattern``. A timeslot that no enabled pseudowire of the port owns carries ``idle_pattern``.

From the NCO tick that asks for a byte to that byte standing in the port register takes at most 6 ``clk`` cycles when no depacketizer write to the same jitter buffer competes. A write wins over the playout read in a cycle where both ask, and the read then waits one cycle.

Provisioning and deprovisioning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``provision`` starts the port's clock within two cycles, and the port is active. Clearing it makes the port draining: reception stops at its next frame boundary or receive loss of clock, or after 32768 ``clk`` cycles (about two frame times) if neither comes, and a partial frame is discarded. Transmission stops at its next frame boundary. The port is then idle, and its clock stops. While a port is draining, idle or in soft reset, the depacketizer discards every write for it without waiting, and any packet it was writing is not committed. Disable a port's pseudowires before you deprovision it.

Pseudowires
-----------

Configuration
~~~~~~~~~~~~~

A pseudowire carries the selected timeslots of one port, ``fpp`` frames per packet (1 to 8). Pseudowires that share a port should have disjoint masks. Where masks overlap, the lowest-numbered enabled pseudowire owns the timeslot for playout, and every pseudowire that selects it sends it and writes it.

Packet format
~~~~~~~~~~~~~

Every packet is an Ethernet frame, sent and expected in this byte order.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bytes
     - Value
   * - Preamble and SFD
     - 8
     - 0x55 seven times, then 0xD5.
   * - Destination address
     - 6
     - ``PEER_MAC`` when sent. Must equal ``LOCAL_MAC`` when received.
   * - Source address
     - 6
     - ``LOCAL_MAC`` when sent. Ignored when received.
   * - EtherType
     - 2
     - 0x8847.
   * - Tunnel label
     - 4
     - Sent only when ``TUNNEL[31]`` is 1: the tunnel label, TC 0, S 0, TTL 255.
   * - Pseudowire label
     - 4
     - ``PW_TX_LABEL``, TC 0, S 1, TTL 255.
   * - Control word
     - 4
     - Bits 31 to 28 zero, 27 L (receive loss of clock or no frame lock on the port), 26 R (the pseudowire's last frame taken played idle), 25 and 24 zero, 23 and 22 zero, 21 to 16 length, 15 to 0 sequence number.
   * - Payload
     - ``fpp`` x timeslots
     - Frame by frame, timeslots in ascending order.
   * - Pad
     - 0 or more
     - 0x00, up to 60 bytes from the destination address on.
   * - FCS
     - 4
     - IEEE 802.3 CRC-32 over the destination address to the pad, complemented, least significant byte first.

The length field is the control word plus the payload in bytes when that is less than 64, and 0 otherwise. Each byte goes out on the MII low nibble first, with ``mii_tx_en`` high from the first preamble nibble to the last FCS nibble. At least 12 byte times of idle separate frames. The sequence number starts at 0 when the pseudowire is enabled and adds 1 for every packet. The packetizer takes ``PEER_MAC``, ``LOCAL_MAC`` and ``TUNNEL`` with the pseudowire's fields as a packet starts, so a frame carries each register's old value or its new one whole. Gathering starts with the next whole frame after the first whole frame that ends after the pseudowire is enabled or after a packetizer soft reset, also where BIST holds the report of a frame that ended before, and a packet is ready when the pseudowire has gathered ``fpp`` whole frames from its port. A receive frame lost to a misplaced sync, a stopped line clock, a port soft reset or a packetizer soft reset is not sent, and the sequence numbers that follow are not shifted, so the far end's frames then arrive one frame later against its playout for each frame lost. Give such a far end a target depth of at least 5 frames.

Reception
~~~~~~~~~

A frame is dropped and counted in ``RX_DISCARDS`` when its destination is not ``LOCAL_MAC``, its EtherType is not 0x8847, its label stack is not one label with S 1 or two labels with S 0 and 1, no enabled pseudowire has its bottom label as ``PW_RX_LABEL``, its control word's top four bits are not zero, its length field is neither 0 nor 4 plus the payload size, or it is too short for its payload. The payload size is ``fpp`` times the number of selected timeslots. Bytes between the payload and the FCS are ignored, and no maximum frame length is enforced. While no pseudowire is enabled, the MII receive logic is not clocked and frames are ignored without being counted. A frame dropped at its header, as a discard or as late, too early or a duplicate, is counted there only, whatever its FCS or ``mii_rx_er``. Any other frame with ``mii_rx_er`` or a bad FCS is counted in ``RX_FCS_ERRORS`` and never committed. A frame with ``mii_rx_er`` inside its header is still checked at its header, and fails at its end. A frame whose last whole byte lies in its control word, or before it, is not checked at its header.

The first packet that commits after a pseudowire is enabled locks it: frame number ``f_ref`` is the port's current playout frame at its header check plus the target depth, and ``seq_ref`` is its sequence number. While a pseudowire is unlocked, every header check places the packet that way, and a packet that does not commit leaves the pseudowire unlocked, so a corrupted first packet cannot set a false reference. A later packet with sequence number ``s`` carries frames ``f_ref + ((s - seq_ref) mod 65536) x fpp`` onwards, modulo 65536. Frame ``f`` is stored in slot ``f mod 128`` of the port's jitter buffer, which holds 16 ms of E1.

At the header, with ``d`` the packet's first frame less the port's current playout frame as a signed 16-bit number, the packet is dropped as late when ``d < 2``, as too early when ``d + fpp > 128``, and as a duplicate when any of its slots has already arrived for this pseudowire. A dropped packet writes nothing. Otherwise its payload is written into the jitter buffer as it arrives, before its FCS is known. After a good FCS the packet commits, which marks its frames as arrived for this pseudowire, unless its first frame's playout has started by then (it is counted late), or the pseudowire was disabled at any time since its header, or its port went down, or a write was discarded. A frame that reaches its header check while its port is not active or is in soft reset, or while BIST runs, is dropped there and counted in ``RX_DISCARDS``. A header check or commit sees a change of ``enable`` or of the port's state that takes effect in the same cycle. Sequence numbers wrap, and loss, misorder and duplicates are repaired by the sequence number. A frame that has not arrived when its playout starts plays ``idle_pattern`` in that pseudowire's timeslots only.

Playout of a frame starts when the port takes its slot, at the start of the last timeslot of the frame before it. The take reads and clears every arrival mark of the slot at once. The port's current playout frame is its last taken frame. When a port comes up again after a soft reset or draining, its frame count restarts, and its last taken frame restarts with it: until the port's first take, of frame 0, its current playout frame is frame 0, never a take from before it went down. After draining, every pseudowire of the port loses its arrival marks and its lock at that first take, and a packet in flight for it does not commit. A soft reset clears them as it starts instead, and the first take after it clears nothing. A port's branch clock is gated, so its first edge comes one or two ``clk`` cycles after the write of ``provision``. That edge makes the port active, and from the next cycle its frames are taken to the header check. Its transmit side starts one edge later, parked on the last bit of frame 65,535 with ``line_tx_clk`` held low, so that the first rising edge of ``line_tx_clk`` carries bit 0 of frame 0. A header checked before that start finds the port at frame 0, bit 0, with its accumulator at 0, which is where a soft reset leaves it. The target depth must lie between 2 and 128 - ``fpp``.

With the two-frame margin, a packet can be late only at its commit if more than one frame period passes between its header and its commit, which needs a frame longer than about 1,560 bytes at 100 Mb/s. The check stays, because a far end may send such frames, but ordinary traffic never reaches it.

Clock recovery
--------------

Each port with ``loop_enable`` set and a valid clock-source pseudowire steers its NCO from that pseudowire's arrivals alone. Arrivals of other pseudowires of the port are ignored by the loop. The clock-source pseudowire must belong to the port, because the loop never hears the arrivals of another port's pseudowire. For every accepted packet of the source, the loop takes the delay

    ``delay = ((p - f) x B + b) x 256 + n``

where ``p`` is the frame on the port's transmit line, ``b`` the bit of it being sent and ``n`` the NCO accumulator's top eight bits at the header check, ``f`` the packet's first frame, and ``B`` 256 for E1 or 193 for T1, modulo 2\ :sup:`32`. The position is the one on the line in the cycle of the check: in the cycle after an accumulator carry, ``b`` is the bit that the carry started, and a carry at the frame's last bit (255 for E1, 192 for T1) makes ``p`` the next frame and ``b`` 0. Each window of 2\ :sup:`window` arrivals keeps its minimum delay and writes it to the port's next entry of the minima history, which holds 32 windows. At the end of a window the loop reads the last ``history length`` minima and takes their minimum ``m``. The first ``m`` after the loop locks becomes the reference ``m_ref``, and that window sets the increment to ``NCO_NOMINAL`` - ``integral``, which is the formula below with ``e = 0``. The integral is 0 after ``loop_enable`` is set and after a port or loop soft reset. After that, with ``e = m - m_ref`` limited to -32768 to 32767,

    ``integral = integral + (ki x e) / 256``, limited to -2\ :sup:`24` to 2\ :sup:`24`

    ``increment = NCO_NOMINAL - integral - (kp x e) / 256``

where each division rounds towards minus infinity. A late arrival gives a larger delay, and the loop then slows the NCO.

The delay includes every wait on the way, and packets leave the MII one at a time. A packet that becomes ready while another port's packet is being sent waits up to one frame time (6.72 us for a 64-byte frame with preamble and gap). While two ports' packets become ready within one frame time of each other, the later port's packets therefore leave at the earlier port's rate, and a far-end loop that steers from them follows the other port. No window or history length removes this while the wait shrinks steadily, because the newest arrival then always has the smallest delay. The loop goes into holdover, holding its increment, when the source pseudowire is disabled or no packet of it is accepted for 64 ticks of a 65,536-cycle prescaler, which is between 2\ :sup:`22` - 2\ :sup:`16` and 2\ :sup:`22` + 2 ``clk`` cycles (35.9 to 36.5 ms) after the last accepted one. It relocks when packets return or the clock source is changed. The relocking window takes a new ``m_ref``, keeps the integral and sets the increment to ``NCO_NOMINAL`` - ``integral``. With ``loop_enable`` clear the increment is ``NCO_NOMINAL``.

Phase error behind a shared MII
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet waits behind every frame that is on the MII or queued ahead of it when it becomes ready. At full load the MII is busy for less than half of each frame period, so no pseudowire has a second packet waiting, and with ``NUM_PW`` at 8 at most seven other packets can be ahead. The wait therefore lies between 0 and the sum of the other seven frame times, where a frame of ``L`` bytes from the destination address to the FCS takes (8 + ``L`` + 12) x 80 ns with preamble, SFD and gap.

The far end's loop holds its measured delay at ``m_ref``, and the wait enters that delay one for one. Its recovered clock therefore moves against its source by the change of the wait since ``m_ref`` was taken, which is at most the longest wait, plus the loop's own tracking error. The change builds up at the relative rate of the two lines. While the wait shrinks, the recovered clock runs at the other port's rate, for up to one frame time divided by that rate for each packet ahead (3.36 ms at 2000 ppm, 67 ms at 100 ppm). If instead a port's packets drop back behind another port's, the wait jumps up by one frame time, and the loop takes that as a step of the delay once the window and history have let the older minima go.

.. list-table:: Bound on the far end's phase error
   :header-rows: 1
   :widths: 40 14 12 10 12 12

   * - Case
     - Frame, destination to FCS
     - Frame time
     - Packets ahead
     - Bound
     - E1 unit intervals
   * - Two ports, one frame per packet
     - 64 bytes
     - 6.72 us
     - 1
     - 6.72 us
     - 13.8
   * - Eight ports, one frame per packet
     - 64 bytes
     - 6.72 us
     - 7
     - 47.0 us
     - 96.3
   * - Eight ports, eight frames of 31 timeslots per packet
     - 274 bytes
     - 23.52 us
     - 7
     - 164.6 us
     - 337.2

A tunnel label adds 4 bytes, which stay inside the 64-byte minimum at one frame per packet and add 0.32 us to each longer frame.

The testbench run ``+test=recovery`` (seed 1, ``clk`` at 8.695 ns and ``mii_tx_clk`` at 40.1 ns) shows the two-port case on ports 3 and 4 with the MII looped back into the chip. Port 3's line runs 2000 ppm fast and port 4's at its nominal rate, and port 4's frames end 250 ns after port 3's. Port 4's loop steers from its own pseudowire with window 0, history 1, ``kp`` 65535 and ``ki`` 1024. The figures below are taken from its first loop reading, 474 us into the run, when port 4's packets already waited 5.7 us, to the end of the run at 5.6 ms.

.. list-table:: Measured in ``+test=recovery``
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Start to start of back-to-back frames on ``mii_txd``
     - 6,737 ns
   * - Departure of port 4's packets after the end of their line frame
     - 5.77 us, shrinking to 0 at 3.3 ms
   * - Phase excursion of port 4's ``line_tx`` frames against its source
     - 6,274 ns (12.8 unit intervals)
   * - Port 4's ``NCO_FREQ`` at 1.8 ms, while its packets wait
     - 76,648,087 (port 3's rate 76,634,993, its own source's 76,482,029)
   * - Port 4's ``NCO_FREQ`` at 5.6 ms
     - 76,488,530

The phase moved 0.5 us further than the departures within that span, which is the lag that the loop still carried at its start, while its integral was taking up port 3's rate, and gave up after the wait had gone. The excursion stays within the two-port bound of one frame time.

Memory BIST
-----------

A rising edge on ``bist_start``, or a write of 1 to ``GLOBAL_CTRL.bist_start``, runs a March C- test on all ten memories in parallel at full speed. It finishes within 6,000 cycles of the moment it begins to run. A start that comes while the packetizer is building a packet begins to run once the whole packet has entered the transmit FIFO, at most 2,800 ``clk`` cycles later with ``mii_tx_clk`` at 25 MHz, so that the frame on the MII is completed as built. Meanwhile ``GLOBAL_CTRL.bist_start`` reads 1, ``GLOBAL_STATUS[0]`` reads 0, ``bist_done`` keeps its level and no further packet starts. If ``mii_tx_clk`` stops while a packet is being built, BIST waits until the clock runs again or ``rst_n`` is asserted. While BIST runs, every functional request to a memory is refused and held, packets are neither sent nor committed, and ``GLOBAL_STATUS[0]`` reads 1. A payload write that BIST holds stays requested until BIST ends, even if its pseudowire is disabled or its port is deprovisioned or soft-reset meanwhile, and its packet is not committed. A frame that arrives while BIST runs fills the receive FIFO, is cut short and is counted in ``RX_OVERFLOWS``, and the frames after it until BIST ends are lost without a count. At the end ``bist_done`` rises and stays high until the next start or reset, and ``bist_fail`` and ``BIST_RESULT`` show the result. BIST leaves the memories' contents undefined, so it clears every arrival mark and unlocks every pseudowire as it starts and again as it ends. A frame taken while BIST runs therefore plays ``idle_pattern`` in every timeslot of the port's enabled pseudowires, sets R in their next packets and is counted in ``IDLE_FRAMES``. The first packets built after BIST may carry undefined payload, until the assembly buffer has been refilled from the lines. A start while BIST runs is ignored.

Scan
----

With ``test_mode`` at 1, eight scan chains run on ``clk``: chain ``k`` enters on ``line_rx_data[k-1]`` and leaves on ``line_tx_data[k-1]``. ``scan_en`` at 1 shifts, and at 0 captures. In capture a register bank whose clock gate has its functional enable low keeps its value. Shift runs at up to 25 MHz, with inputs changing 10 ns after the rising edge of ``clk`` and outputs sampled 10 ns before it. The chains differ in length by one flop at most.

Test protocol
~~~~~~~~~~~~~

Hold ``test_mode`` at 1 for the whole test, and ``mii_tx_clk`` and ``mii_rx_clk`` at 0. Both MII domains then run on ``clk``, the root clock gate and the MII clock gates are open, ``rst_n`` reaches every register directly without its synchronizers, and the four soft resets are masked. Every register of the chip is a scan cell, on one of the eight chains. The chains hold 1,355 or 1,356 cells, so each load and unload takes 1,356 shifts.

Every cycle of the test is 40 ns long. Inputs change 10 ns after a rising edge of ``clk``, outputs are strobed 10 ns before the next one, and a clock pulse is high for the last 10 ns of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Step
     - ``scan_en``
     - ``rst_n``
     - ``clk``
     - What happens
   * - Load and unload
     - 1
     - 1
     - 1,356 pulses
     - Chain ``k`` is shifted in on ``line_rx_data[k-1]`` and out on ``line_tx_data[k-1]``. The unload of one pattern overlaps the load of the next, and each output is strobed before the edge that shifts it.
   * - Capture
     - 0
     - 1
     - one pulse
     - The pattern's values are applied to the other inputs, the outputs are strobed, and one pulse captures into every register.
   * - Reset capture
     - 0
     - 0, then 1
     - none
     - ``rst_n`` is asserted after the last shift edge and released before the first unload edge. Every register with a reset takes its reset value, every other register keeps its loaded value, and the outputs are strobed after the release.

In a capture, a register behind a bank clock gate loads its D input only where the gate's functional enable, computed from the loaded state, is 1 at the capture edge. Otherwise the register keeps its loaded value. A reset capture has no clock pulse, because a pulse while ``rst_n`` is low would clear a gate's enable register before the edge.

The memories are not tested by the scan patterns (memory BIST covers them). Their outputs are unknown at a capture, so each of the 608 registers that load a memory's read data is masked on unload, unless its clock gate kept it from capturing. The pattern file marks every masked strobe with X.
