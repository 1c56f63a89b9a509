r21: the mended RTL laid out and signed off
===========================================

Run r21 is the recorded whole run of the RTL with the repairs and two more mends: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` from a clean clone of commit ea94837 with ``build/`` absent, started at 07:14:47 UTC. Its sign-off ended ``SIGNOFF OPEN``: 28 checks passed, the gate-level check among them, and the only item left open is ``routing:top_layer``, which ``signoff/pending`` lists as a fault of the check.

Run r20, the same command from a clean clone of commit 1b7cc29 (r19's RTL with the bench and configuration of commit dcf7ba6), was started at 06:06:44 UTC and stopped during its sign-off at about 06:47, once the two mends below were found and r20's RTL was no longer the one to hand off. Its layout, made before the stop, equalled r19's (``6_final.odb`` and the final netlist byte for byte).

What changed since r19
----------------------

Two causes that r19's repairs mended were found, by reading the RTL against the interface document, to occur in one more place each. The testbench guide had listed both as cases without a test:

- The event of a frame that ended before a pseudowire's enable, held by BIST with the frame's last assembly-buffer write, counted as the first frame boundary after the enable, so the pseudowire's first packet started one frame early. The packetizer soft reset had the same cause, mended in r19. ``line_rx`` now shows a waiting event (``frame_held``), and each pseudowire notes, while disabled, whether its port has an event waiting, and skips that event once enabled (8 flops, commit fcfd7b2).
- The depacketizer withdrew a jitter-buffer write that BIST held when its pseudowire was disabled, or its port left the active state, before BIST ended. That breaks the rule that a request holds until it is taken, which the jitter buffer's own assertion checks. A write now waits only while BIST refuses it and stays requested until BIST ends; its packet still does not commit (commit fcfd7b2).

Each has a test that fails on the RTL before the mend (commit 1b7cc29 with the bench of commit e081d63) and passes after it:

::

    test=port_reset_ring (alone, RTL before the mend)         FAIL
        [6415.520 us] ERROR: pw 0 seq 0: payload frame 0 is no line frame, timeslot 2 is 00 where line frame 48 sent 60
        [7165.546 us] ERROR: pw 0 seq 0: payload frame 0 is no line frame, timeslot 2 is 00 where line frame 54 sent 3e
    test=bist_withdraw (alone, RTL before the mend)           FAIL
        [2289.479 us] %Error: jitter_buffer.sv:101: Assertion failed in pwe_tb.dut.u_core.port[0].u_jitter_buffer: 'assert' failed.

On the mended RTL the two new rounds of ``port_reset_ring`` report ``pw 0 seq 0 carries line frames 48 49 50`` and ``54 55 56``, and ``bist_withdraw`` reports ``3 of 36 BIST starts held a payload write: 2 with pw 0 disabled, 1 with port 1 deprovisioned as well``. The bench also gained a case in ``bist_traffic``: a BIST start with ``mii_tx_clk`` stopped 6 us into a frame waits for the clock, starts 15.3 us after it runs again, and the frame ends whole with 274 bytes and a good FCS. ``make sim`` at commit e081d63: 12 passed, 0 failed, 67.1 s on a loaded machine, before a wait in ``bist_withdraw`` was lengthened, after which that run passed again alone.

``bist_withdraw`` follows ``t1`` in one run, so the bench keeps the 12 runs that sign-off takes. The longest runs simulate 11 ms of chip time. The configuration gives every tool three times its time-out (``patience = 3``, commit ea94837), since an 11 ms run took 32 minutes on the final netlist beside the other checks in the gate-level trial recorded with r19.

Layout
------

Synthesis gave 40,252 standard cells (38,970 without buffers, 852,360 um2), 156 more than r19. The layout's database (``6_final.odb``) was written at 07:17:05 UTC, 2 min 18 s after the start, the GDS at 07:29:09 and the slow corner's parasitics at 07:29:42; sign-off began at once. The layout's design area is 2,587,293 um2, 55% of the core, macros included, and the scan test hold ECO inserted 110 hold buffers. A working build of the same RTL and flow, made before r21 to judge the layout, gave a ``6_final.odb`` equal to r21's byte for byte. Its final timing by the layout's own timer on the extracted parasitics, which sign-off's slack check repeats to the picosecond at the same corners:

::

    func   slow_1p08V_125C  setup WNS   0.952 ns  TNS     0.000 ns  hold WNS   0.254 ns  TNS     0.000 ns
    func   fast_1p32V_m40C  setup WNS   5.448 ns  TNS     0.000 ns  hold WNS   0.091 ns  TNS     0.000 ns
    shift  fast_1p32V_m40C  setup WNS  24.829 ns  TNS     0.000 ns  hold WNS   0.057 ns  TNS     0.000 ns
    capture slow_1p08V_125C  setup WNS  18.935 ns  TNS     0.000 ns  hold WNS   0.242 ns  TNS     0.000 ns

Peak memory in use was 22,638 MiB of the machine's 48,327 (``free -m``, sampled once a minute, at 08:26 UTC), while the hand-off views and the power range ran beside the sign-off in the working build.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r21
   * - Setup slack, func and bist, slow (sign-off)
     - 0.761 ns
     - 0.952 ns
   * - Hold slack, func, fast (sign-off)
     - 0.084 ns
     - 0.091 ns
   * - Hold slack, shift and capture, fast (sign-off)
     - 0.031 ns
     - 0.056 ns
   * - Standard cells, sign-off's count of the synthesized netlist
     - 40,168
     - 40,324
   * - Cell area (sign-off)
     - 1,217,520 um2
     - 1,186,883 um2
   * - Flops
     - 10,837
     - 10,845

Sign-off
--------

``signoff/pwe_chip.toml`` on the layout, from ``build/signoff/full``, item times from the start of the run, the checks that passed without a note left out and long lines cut:

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  bench        17 of 17 items passed, 456 s
            note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 931 s
    PASS  rtl          7 of 7 items passed, 2948 s
            note: not a full proof: 41 of 35287 compare points rest on 20000 random cycles (u_core.u_clock_recovery.u_mac.product_high[10], ...
    OPEN  routing      5 of 6 items passed, 3340 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, bist_fail on TopMetal2 at 2009.000 105.000 um, ...
    PASS  lvs          25 of 25 items passed, 3821 s
    PASS  power        5 of 5 items passed, 5555 s
    PASS  ir           2 of 2 items passed, 5955 s
    PASS  mutants      2 of 2 items passed, 6727 s
            note: survivor 6 (all): rtl/loop_mac.sv:95: u_core.u_clock_recovery.u_mac.out_valid is never reset
            note: survivor 106 (control): rtl/clock_recovery.sv:484: 'silence_ticks[index] != 6'(SILENCE_TICKS - 1)' inverted in ...
            note: survivor 110 (control): rtl/packetizer.sv:238: 'phase == PHASE_LOAD' inverted in 'end else if (phase == PHASE_LOAD) begin', ...
    PASS  drc          3 of 3 items passed, 6864 s
            note: not counted: 1000 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  gatesim      24 of 24 items passed, 7268 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every other check passed: design, size, structure, placement, antenna, grid, parasitics, electrical, corners, crossings, exceptions, constrained, sdc, clocks, macros and goals. The slack check's worst setup is 0.95179 ns (``line_rx_data[7]`` into its synchronizer, func and bist at slow), the worst clocked output 1.8138 ns (``line_tx_data[4]``), and the worst hold 0.056 ns in shift and capture at fast. The drc check ran the kit's whole deck, extra rules included (863 rules and density), and found no marker outside the black boxes. IR drop at sign-off's 1.0 times was 0.325% on VDD and 0.352% on VSS, and power 72.95 mW at parallel BIST (``test=bist``, func, slow). The mutants check caught 29 of 30 (96.7%, at least 85) and 18 of 20 control mutants (90%, at least 70); the survivors are the same three as in r19, and the testbench guide lists each.

The gate-level check ran every bench run from three random starts and from all ones on the synthesized netlist and on the final netlist, and all 96 passed. The longest were ``partial`` followed by ``rx_counting`` on the final netlist, 1,660 to 1,665 s at 6.7 us of chip time a second, within the 60-minute time-out. On every netlist and start the BIST starts met the same waiting writes as on the RTL: 5 of 36 in ``rx_counting``, and in ``bist_withdraw`` 2 with the pseudowire disabled and 1 with the port deprovisioned as well.

The record wrote the 22 figures of ``pwe_chip`` to ``runs/signoff.csv``, among them setup slack 0.951787 ns, hold slack 0.056007 ns, 40,324 cells, cell area 1,186,883 um2, wire length 4,349,989 um and 72.949 mW. The rows of ``pwe_chip_eco`` stay in the file as release 1.3's.

The routing item's top-layer count was tried again with signoff 1.6d and failed as before: the 72 signal ports' pin shapes stand on their bond pads' TopMetal2.

Own checks
----------

The same ``make signoff`` then ran ``make checks checks-fail timing-final worst-paths`` on the layout, from the sign-off's end at about 09:31 UTC. They took about 20 minutes, and the run ended at 09:50:31 UTC with exit 0, since ``SIGNOFF OPEN`` leaves only a listed item open, 2 h 36 min after the start. Every own check passed and every planted fault failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,723 of 10,845), pass
   * - CLK insertion at slow, pad included
     - 2.758 ns, pass
   * - Top layer
     - 1,030,325 signal shapes on Metal5 or below, 72 port shapes on their bond pads, pass
   * - Scan flush
     - 8 chains, 10,845 flops shifted, pass
   * - BIST on the final netlist
     - 10 macros tested and read back, pass
   * - Power, slow corner, extracted
     - idle 10.0% (1.262 mW), partial load 34.5% (4.359 mW) of the full load's 12.636 mW, pass
   * - IR drop at 1.25 times
     - full load VDD 0.312%, VSS 0.391%; parallel BIST VDD 0.538%, VSS 0.654%, pass
   * - Stuck-at patterns
     - test coverage 97.04%, fault coverage 95.44% (collapsed 97.71% and 95.55%), 3,837 patterns (6,109 before compaction), 208.48 ms at 40 ns; ATPG PASS, 322 s at eight threads
   * - Pattern file on the final netlist
     - PATTERNS PASS: 3,838 patterns (3,837 direct, 4 serial), 121 of 121 injected faults caught, 275 s
   * - Four-state run of the RTL
     - XCHECK PASS
   * - Planted faults
     - every own check failed on each of its bad inputs: gating and insertion on both, top layer on all three, scan on the broken chain, BIST on the stuck data bit, power on the open port gates, IR on all three, the pattern generator on the blocked netlist (45.57%), the pattern check on the planted wrong value, and the four-state check on the core with an unreset transmit enable

Idle power fell from r19's 1.577 mW to 1.262 mW, nearly all of it in the clock tree (1.24 to 0.92 mW at idle), which the flow built anew for this RTL.

::

    faults: 425000 (298492 collapsed)
      detected by the patterns      271490 (181764 collapsed)
      detected by the chain test    134148 (103442 collapsed)
      tied                            2558 (2280 collapsed)
      redundant                       4422 (4308 collapsed)
      blocked by a macro             12311 (6627 collapsed)
      aborted                           71 (71 collapsed)
    test coverage 97.04%, fault coverage 95.44% (collapsed 97.71% and 95.55%)

The 71 aborted faults are all clock gates' scan enables stuck at 0. The scan chains hold 1,355 or 1,356 cells, one more than in r19 on each chain, so the interface document's test protocol now gives 1,356 shifts a load. The pattern file's SHA-256 is ``9106a9410aa62272...``.

Hand-off views and power range
------------------------------

In the working build, whose ``6_final.odb`` equals r21's byte for byte, ``make views views-compare views-compare-fails`` ran with ``VIEWS_REFERENCE`` at the func timing of r21's sign-off run, beside that run (13 minutes). Each Liberty view was written in a session of its own. 57, 65 and 63 port figures of the slow, typical and fast views took sign-off's figure. No figure of any corner is optimistic against sign-off or against the layout's own timing; the most pessimistic against sign-off were 0.03%, 0.04% and 0.07%, and against the layout's own timing 0.18%, 0.17% and 0.08%. ``views-compare-fails`` caught the clock-to-output arc made 5% longer, the view without ``rst_n``'s internal pin, and the arc of ``line_tx_data[3]`` made 0.005 ns shorter.

The power range ran in the same build as run p06 (``runs/p02_power_activity.rst``): idle 10.0% and partial load 34.5% of full load, 10.0% and 37.5% at the top of their ranges, POWER RANGE PASS.

Not done
--------

- No release run of the sign-off command.
- The two RTL mends were found by reading. Other places of the same causes were looked for only in the units that raise frame events (``line_rx``) and jitter-buffer writes (the depacketizer).
