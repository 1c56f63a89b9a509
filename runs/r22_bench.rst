r22: r21's layout signed off with the bench's new destination cases
===================================================================

Run r22 is the recorded whole run of the RTL of r21 with the bench of commit 3ef8741, in which ``errors`` sends six packets whose destination is wrong in one byte alone, each byte in turn: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` from a clean clone of commit 619708c with ``build/`` absent, started at 01:22:24 UTC. It ended at 03:40:08 UTC with exit 0, 2 h 17 min 44 s after the start. Its sign-off ended ``SIGNOFF OPEN``: 28 checks passed, the gate-level check among them, and the only item left open is ``routing:top_layer``, which ``signoff/pending`` lists as a fault of the check.

What changed since r21
----------------------

The RTL, the constraints, the flow and the sign-off configuration are those of r21 (commit ea94837). The bench (commit 3ef8741) gives the PHY model's wrong-destination action a byte and bit to flip, and ``errors`` sends a packet of pseudowire 7 with its destination wrong in each of its six bytes alone. ``make sim-long`` (commit 619708c), which ``make ci`` runs, runs ``holdover`` on the RTL. The testbench guide, section "One-line faults outside the draw", gives the two one-line faults of the RTL that these catch and what each run printed.

Layout
------

Synthesis gave 40,252 standard cells (38,970 without buffers, 852,360 um2), as in r21. The layout's database (``6_final.odb``) was written at 01:24:44 UTC, 2 min 20 s after the start, the GDS at 01:35:43 and the slow corner's parasitics at 01:36:02; sign-off began at once. The record wrote its 22 figures of ``pwe_chip`` to ``runs/signoff.csv``, and the file came out unchanged: every recorded figure equals r21's, among them setup slack 0.951787 ns, hold slack 0.056007 ns, 40,324 cells, cell area 1,186,883 um2, wire length 4,349,989 um, 478,075 vias and 72.949 mW. The final databases of r21 and r22 were not compared byte for byte, since r21's build is not kept.

The final timing by the layout's own timer on the extracted parasitics (``make timing-final`` in the same run) equals r21's to the picosecond:

::

    func   slow_1p08V_125C  setup WNS   0.952 ns  TNS     0.000 ns  hold WNS   0.254 ns  TNS     0.000 ns
    func   fast_1p32V_m40C  setup WNS   5.448 ns  TNS     0.000 ns  hold WNS   0.091 ns  TNS     0.000 ns
    shift  fast_1p32V_m40C  setup WNS  24.829 ns  TNS     0.000 ns  hold WNS   0.057 ns  TNS     0.000 ns
    capture slow_1p08V_125C  setup WNS  18.935 ns  TNS     0.000 ns  hold WNS   0.242 ns  TNS     0.000 ns

Sign-off
--------

``signoff/pwe_chip.toml`` on the layout, from ``build/signoff/full``, item times from the start of the run, the checks that passed without a note left out and long lines cut:

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  bench        17 of 17 items passed, 247 s
            note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 380 s
    OPEN  routing      5 of 6 items passed, 904 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, bist_fail on TopMetal2 at 2009.000 105.000 um, ...
    PASS  power        5 of 5 items passed, 2008 s
    PASS  ir           2 of 2 items passed, 2996 s
    PASS  lvs          25 of 25 items passed, 3539 s
    PASS  rtl          7 of 7 items passed, 4496 s
            note: not a full proof: 41 of 35287 compare points rest on 20000 random cycles (u_core.u_clock_recovery.u_mac.product_high[10], ...
    PASS  gatesim      24 of 24 items passed, 5341 s
    PASS  mutants      2 of 2 items passed, 5597 s
            note: survivor 6 (all): rtl/loop_mac.sv:95: u_core.u_clock_recovery.u_mac.out_valid is never reset
            note: survivor 106 (control): rtl/clock_recovery.sv:484: 'silence_ticks[index] != 6'(SILENCE_TICKS - 1)' inverted in ...
            note: survivor 110 (control): rtl/packetizer.sv:238: 'phase == PHASE_LOAD' inverted in 'end else if (phase == PHASE_LOAD) begin', ...
    PASS  drc          3 of 3 items passed, 6270 s
            note: not counted: 1000 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every other check passed: design, size, structure, placement, antenna, grid, parasitics, electrical, crossings, corners, macros, exceptions, clocks, constrained, sdc and goals. The bench's twelve runs took 79 s together beside the other checks, over the 40 s that the sign-off command asks for and that ``design.json`` gives; r21's took 75 s. Coverage reached 98.7% of lines and 97.4% of branches. The mutants check caught 29 of 30 (96.7%, at least 85) and 18 of 20 control mutants (90%, at least 70), with the same survivors as r21; the testbench guide lists each. Survivor 106, a silence count that never leaves 0, is the mutant that the testbench guide lists as caught only by ``holdover``, which runs in ``make ci`` (``make sim-long``) but is outside the bench section that the check simulates.

The gate-level check ran every bench run from three random starts and from all ones on the synthesized netlist and on the final netlist, and all 96 passed. The longest was ``partial`` followed by ``rx_counting`` on the final netlist, 1,211 s from the first random start. ``errors`` took 137 to 144 s on the synthesized netlist and 294 to 326 s on the final netlist. On every netlist and start the BIST starts met the same waiting writes as on the RTL: 5 of 36 in ``rx_counting``, and in ``bist_withdraw`` 2 with the pseudowire disabled and 1 with the port deprovisioned as well.

The routing item's top-layer count was tried again with signoff 1.6d and failed as before: the 72 signal ports' pin shapes stand on their bond pads' TopMetal2.

Own checks
----------

The same ``make signoff`` then ran ``make checks checks-fail timing-final worst-paths`` on the layout, from the sign-off's end at 03:20:34 UTC until 03:40:08. Every own check passed with r21's figures, and every planted fault failed:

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
     - test coverage 97.04%, fault coverage 95.44% (collapsed 97.71% and 95.55%), 3,837 patterns; ATPG PASS. The pattern file's SHA-256 begins ``9106a9410aa62272``, as r21's.
   * - Pattern file on the final netlist
     - PATTERNS PASS: 3,838 patterns (3,837 direct, 4 serial), 121 of 121 injected faults caught
   * - Four-state run of the RTL
     - XCHECK PASS
   * - Planted faults
     - every own check failed on each of its bad inputs: gating and insertion on both, top layer on all three, scan on the broken chain, BIST on the stuck data bit, power on the open port gates, IR on all three, the pattern generator on the blocked netlist (45.57%), the pattern check on the planted wrong value, and the four-state check on the core with an unreset transmit enable

Not done
--------

- No release run of the sign-off command.
- The hand-off views and the power range were not made again; those of r21's record stand for this layout, whose recorded figures r22 repeats.
