Jitter-buffer ordering models
=============================

The rules by which the depacketizer fills a port's jitter buffer and ``line_tx`` plays it out are checked in two small Murphi models. The message model (``model/jitter_messages.m``) treats the far end, the network and the chip's units as state machines that exchange packets and requests, and any message that a state does not expect is an error. The pipeline model (``model/depacketizer_pipeline.m``) steps the depacketizer, the contexts, the jitter-buffer arbiter, ``line_tx`` and the SPI writes one ``clk`` cycle at a time. Both check ownership, data, order and deadlock. The rule changes that they forced are listed under "Findings", each with its counterexample and a directed test case in ``tests/cases/``.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the top of the repository run ``make model``, or ``make -C model`` directly. Each run copies its model into ``build/model/``, sets the run's constants, generates the verifier with ``rumur``, compiles it with ``cc -O2 -mcx16`` and runs it with four threads and a limit of 300 s. A run fails when the verifier finds an error it should not, finds no error where a counterexample is expected, prints no summary, or runs out of time. The target ``runs`` checks the rules as changed, and ``counterexamples`` undoes one change at a time and requires the recorded error. A counterexample run uses one thread, so that the verifier finds the shortest trace first and its message does not depend on thread timing. The one liveness counterexample explores every state and keeps four threads. ``THREADS`` and ``LIMIT`` can be set on the make command line. The traces are left in ``build/model/NAME.log``. The whole of ``make -C model`` took 7.5 minutes, of which the liveness counterexample took 103 s (3,009,252 states) and every other counterexample under 3 s.

.. list-table:: Runs of the rules as changed, four threads, on a shared machine
   :header-rows: 1
   :widths: 26 34 14 12

   * - Run
     - What it lets happen
     - States
     - Time
   * - ``messages_network``
     - Loss, reordering, duplication and corruption of packets
     - 1,169,362
     - 22 s
   * - ``messages_pw_changes``
     - Loss, reordering, duplication, enable and disable of each pseudowire
     - 1,273,396
     - 30 s
   * - ``messages_port_changes``
     - Loss, reordering, duplication, enable and disable, port deprovisioning, soft reset and reprovisioning
     - 4,584,708
     - 134 s
   * - ``pipeline_pw_changes``
     - Any byte timing, takes, enable and disable, header contents
     - 441,307
     - 29 s
   * - ``pipeline_port_changes``
     - As above, and port deprovisioning, soft reset and reprovisioning
     - 1,101,511
     - 90 s

Sizes
-----

Every model is cut to the smallest size at which packets, takes and configuration writes still collide. One port carries two pseudowires with their own byte lanes, one at one frame per packet and one at two, so that a packet can straddle a take. The margins keep their real values in frames, because they are set by a packet's length against the frame period and not by the buffer size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - Chip
     - Models
   * - Frame slots per port
     - 128
     - 4
   * - Frame numbers (modulus)
     - 65536
     - 8
   * - Sequence numbers (modulus)
     - 65536
     - 8
   * - Late margin at the header
     - 2 frames
     - 2 frames
   * - Target depth
     - 2 to 120 frames
     - 2 frames
   * - Frames per packet
     - 1 to 8
     - 1 and 2
   * - Pseudowires on the port
     - up to ``NUM_PW``
     - 2
   * - Takes within one packet
     - 1 at most
     - 2 at most

The sequence space must be a multiple of the frame space, as it is on the chip, so that ``frame(seq)`` wraps consistently at every ``fpp``. With 4 slots the header window is ``2 <= d <= 4 - fpp``, so a packet of two frames is accepted only at ``d = 2``. Both models keep every frame number relative to ``play_frame`` and the message model keeps every sequence number relative to the far end's next one, so states that differ only by a shift are one state. A lane whose data can never be played again is made undefined.

Properties
----------

Every byte written into the buffer carries a record of the packet that wrote it: the pseudowire whose far end sent it, its far-end frame number, the frame number it was written for, and whether its packet was intact. A ghost bit per slot and lane marks committed data that has not been played. The table gives each check with the message that the verifier prints.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Check
     - Message
   * - Data
     - A lane played as data was written by a packet.
     - played data that no packet wrote
   * - Ownership
     - A lane played as data for a pseudowire holds that pseudowire's bytes.
     - played another pseudowire's data
   * - Data
     - It comes from a packet with a good FCS.
     - played data of a packet with a bad FCS
   * - Data
     - It was written for exactly the frame number being played.
     - played data written for another frame
   * - Data
     - Committed data is not overwritten before it is played.
     - committed data overwritten before it is played
   * - Order
     - No frame is committed once its playout has started.
     - frame committed after its playout started
   * - Order
     - A pseudowire plays data only while it is locked.
     - played data for an unlocked pseudowire
   * - Order
     - The far-end frame played is the one that the current reference maps to the frame being played, so frames play in sequence order.
     - played frames out of order
   * - Ownership
     - A locked pseudowire took its reference from an intact packet of its own.
     - a pseudowire is locked only by its own good packet
   * - Deadlock
     - A write reaches only a port that can take it (message model: any other write is an unexpected message).
     - write request at a port that is down, write at a port that cannot take it
   * - Deadlock
     - From every state the depacketizer can return to idle, and the line can finish its frame (liveness).
     - depacketizer returns to idle, depacketizer back at a header, line reads every frame

The order check compares ``frame - far`` with the pseudowire's ``base`` (``frame_ref - seq_ref x fpp``). Both move together under every shift, so it holds exactly when the played frame is where the current reference puts it. A frame that was taken before its pseudowire was disabled is still played, as on the chip, but is left out of the order check.

Message model
-------------

The far end of each pseudowire numbers its packets in sequence. The network holds every packet of the last two sequence numbers of each pseudowire and delivers any of them, any number of times and in any order, which covers loss, reordering and duplication. An older packet is taken as lost. On its way into the depacketizer a packet can be corrupted in its payload only, in its label (which then names the other pseudowire) or in its sequence number (to any other value), and its FCS then fails.

The depacketizer takes one packet at a time. Its header step does the label lookup, the lock and the header check against the current ``play_frame`` in one step. Each payload byte is a write request to the jitter buffer, which answers when it takes the write. The jitter buffer takes writes while its port is active or draining, and a write request in any other port state is an unexpected message. With ``DOWN_PORT_REFUSES_WRITES`` cleared, such a request waits for the port instead, and the liveness check must then find the hang. The commit step checks the FCS and the commit rule and sets the arrival bits. The line's take and its reads of the taken frame are separate steps, so writes can fall between them. Enable and disable of each pseudowire, deprovisioning (draining until a frame boundary), soft reset and provisioning of the port can happen between any two steps. Deprovisioning chooses whether the port stays down for good, so that the liveness check also covers a port that never returns.

Pipeline model
--------------

Each step of the pipeline model is one ``clk`` cycle. Its inputs are a byte from the receive FIFO or none, a frame tick of ``line_tx``, and one SPI write or none. A header byte carries the label and the sequence number. The depacketizer's stages are header, check, payload (one write per byte), FCS and commit. Every decision in a cycle uses the registers as they stand at the start of the cycle, and every register takes its new value at the end. The model has only the stalls and orderings that the plan states:

* The jitter-buffer write wins over the playout read, and the read waits a cycle.
* The contexts serve header checks, commits and takes one at a time, and each sees the others' results. In a cycle with a take, a check or commit waits a cycle. The case where the commit goes first is the trace in which the tick comes a cycle later.
* A write is presented only after the port and enable check of the same cycle, so it never waits.

The MII delivers a byte no more than every other cycle (on the chip one byte takes about 9 cycles). Within one cycle the take's clear, a disable and a port reset are applied before the commit's set, so a set and a clear of the same arrival bit leave it set. FCS failures are left to the message model, and every packet here is intact. Only the first pseudowire is enabled and disabled, and the second stays enabled.

Decisions
---------

The rules left these points open, and the models settle them as follows. The specification should state each one.

* ``play_frame`` is the number of the frame last taken. The take increments it and then reads and clears slot ``play_frame mod 128``, and ``d`` is measured from it. A frame is played from its take until the next take, and its reads finish before the next take, since a frame period is about 14,000 cycles.
* The lock of an unlocked pseudowire sets ``frame_ref = play_frame + D`` at the header check, but the reference is kept only if that packet commits (see L1).
* No more than two takes fall within one packet. A packet of 8 frames lasts 20.2 us at the MII rate against a frame period of 125 us. With the two-frame margin, a packet can be late at its commit only if more than one frame period passes between its header check and its commit, which takes a frame of more than about 1,560 bytes (bytes between the payload and the FCS are ignored). The receiver's longest frame therefore decides whether the commit's lateness check can ever fire on the chip, and the models keep it as a backstop.
* The network delays a packet by no more than two sequence numbers of its own pseudowire. A packet delayed until its sequence number maps onto the frames of a newer one would alias onto them, as it would on the chip.
* When a port comes up again, its frame count restarts from any value.
* The FCS check finds every corruption.
* The target depth lies between the margin and ``128 - fpp``, or the locking packet itself is dropped. The specification's range of 2 to 120 meets this for every ``fpp``.

Findings
--------

Each rule change below is a constant of the model. The target ``counterexamples`` sets each one back to the rule as first stated, and the verifier must then print the counterexample's message. Each run is named after its case file. Each case file in ``tests/cases/`` gives the same sequence at the chip's sizes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Rule as first stated, and its counterexample
     - Rule change (model constant)
     - Test case
   * - L1
     - The first accepted packet locks. A packet whose sequence number (or label) was corrupted passes the header check and locks the pseudowire to a false reference, then fails its FCS. Every later packet maps by that reference, typically outside the window, so the pseudowire drops everything until it is disabled.
     - The header check of an unlocked pseudowire uses ``play_frame + D``, and the reference is taken only when that packet commits. A packet that does not commit leaves the pseudowire unlocked (``LOCK_AT_COMMIT``).
     - ``ordering_lock_bad_fcs.txt``
   * - L2
     - The commit checks that the pseudowire is enabled with the same configuration and the packet is not marked. A disable and an enable between the packet's last write and its commit pass all three, and the packet commits into the unlocked pseudowire. Its frame plays as data among the frames of the next reference.
     - Clearing ``enable`` marks a packet in flight for that pseudowire (``DISABLE_MARKS_PACKET``).
     - ``ordering_disable_mid_packet.txt``
   * - P1
     - A port soft reset or deprovisioning changes nothing in the contexts. The line's frame count restarts, and an arrival bit from before plays as data under another frame number.
     - A port soft reset or the end of draining clears the arrival bits of every pseudowire of the port (``PORT_DOWN_CLEARS_ARRIVALS``) and unlocks each of them (``PORT_DOWN_UNLOCKS``). The interface already clears the arrival bits. The model finds no safety failure without the unlock, but a kept reference gives the pseudowire an arbitrary depth on the restarted count, often outside the window.
     - ``ordering_port_reset_stale.txt``
   * - P2
     - A packet that wrote all its payload before a port soft reset is not marked, and commits after the reset into a pseudowire that the reset left unlocked, by a frame count that the reset restarted.
     - A port soft reset or the end of draining marks a packet in flight for any pseudowire of the port (``PORT_DOWN_MARKS_PACKET``).
     - ``ordering_port_reset_mid_packet.txt``
   * - P3
     - The header check does not look at the port. A header accepted while the port is in soft reset is measured against the old frame count, its writes land after the reset, and it commits a frame whose playout has started on the new count.
     - The header check drops a packet whose port is not active (``HEADER_NEEDS_PORT``).
     - ``ordering_header_port_down.txt``
   * - P4
     - (Rule 3 confirmed.) Without the check before each write, the depacketizer presents a write to a port that is down (run ``ordering_write_port_down``), and with a port that never returns it waits forever (run ``ordering_write_port_down_waits``, liveness).
     - None. The check stays as stated (``CHECK_BEFORE_WRITE``).
     - ``ordering_write_port_down.txt``
   * - C1
     - (Plan confirmed.) The commit is atomic, but if it compares against the ``play_frame`` register in the cycle of the take that advances it, it commits with ``d = 1`` a frame that the take has just started, and the commit's set survives the take's clear. The slot plays 16 ms old data 128 frames later.
     - None beyond the plan. Header checks, commits and takes are served one at a time, and each sees the others' results (``CONTEXTS_ONE_AT_A_TIME``).
     - ``ordering_commit_take_same_cycle.txt``
   * - C2
     - A disable written in the cycle of a commit is not seen by the commit, which sets an arrival bit of the disabled, unlocked pseudowire. Its frame plays as data after the disable.
     - A header check or commit sees a ``PW_CTRL.enable`` write and a port's soft reset or end of draining that takes effect in the same cycle, so the SPI write is ordered first (``SPI_BEFORE_CHECKS``).
     - ``ordering_commit_disable_same_cycle.txt``

Stated for the specification, the rule changes read:

1. The first packet that commits after a pseudowire is enabled locks it. An unlocked pseudowire's header check takes the packet's first frame as ``play_frame + D``. If the packet then does not commit, the pseudowire stays unlocked.
2. Clearing a pseudowire's ``enable`` marks any packet in flight for it, and a marked packet does not commit, whatever the state of ``enable`` at its commit.
3. A port soft reset, and the end of a port's draining, clear the arrival bits of every pseudowire of the port, unlock each of them, and mark any packet in flight for any of them.
4. The header check drops a packet whose port is not active, and counts it in ``RX_DISCARDS``.
5. A header check or commit takes into account a change of ``enable`` and a port reset or end of draining that takes effect in the same cycle.

What the models leave out
-------------------------

* Only one port is modelled. Writes to other ports' buffers never meet this port's reads, and the depacketizer handles one packet at a time whatever its port.
* The slots hold one byte lane per pseudowire. A pseudowire with several timeslots writes them all or none, because a packet that loses a write is marked, so one lane stands for all of them.
* Corruption is not combined with configuration changes in one run, since that product ran past the time limit. Each is checked with loss, reordering and duplication.
* The pipeline model has no FCS failures, changes only the first pseudowire's enable, and takes the header as one byte. The message model has no cycle timing.
* Configuration other than ``enable`` does not change, since the interface ignores such writes while the pseudowire is enabled.
* BIST, the depacketizer's soft reset, the receive FIFO, the recovery loop and the counters are left out. The interface has BIST clear every arrival bit and unlock every pseudowire, and drops the packet in progress at a depacketizer reset, which matches rule changes 1 to 3.
* A packet delayed by more than two sequence numbers is not modelled, so a very late packet aliasing onto a newer one's frames is not checked.
* The target depth is fixed at the margin of 2 frames, and no more than two takes fall within a packet.
* The unlock of rule change 3 rests on the argument under P1, since the safety properties hold without it.
