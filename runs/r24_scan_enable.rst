r24: the pattern check's scan multiplexers take their inputs' value after a direct load
=======================================================================================

Run r24 is the recorded whole run after the pattern check's mend: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` from a clean clone of commit 8ef6d51 with ``build/`` absent, started at 16:49:09 UTC. Its sign-off ended ``SIGNOFF OPEN`` with 28 checks passed; the only item left open is ``routing:top_layer``, the tool row of ``signoff/pending``. Every own check that followed passed, and each failed on its planted faults. ``make`` ended with exit 0 at 19:31:17 UTC, 2 h 42 min 8 s after the start.

What changed since r23
----------------------

The RTL, the bench, the constraints and the flow are those of r23, and so is the layout: r24's final database (``6_final.odb``) and final netlist equal r23's byte for byte. Three commits changed the pattern check and its test of bad inputs:

- Commit 3760b06: ``make check-patterns-fails`` also takes, from the generator's fault sample, the faults whose stuck value holds the scan enable (SCE) of scan flops at 1, on the pin itself or through buffers and inverters, and keeps those credited to the pattern that holds most of them (``tests/cases/scan_enable_faults.py``). It cuts the pattern file after that pattern and runs the check on these faults alone: the good run of the pattern, then each fault directly, one after another, so that every faulty run follows a run of the same pattern. The check must catch every one.
- Commit 870fd86: after a direct load the bench gives every scan multiplexer the value of its own inputs again (below).
- Commit 8ef6d51: the case names one scan enable in the singular.

The miss of r23
---------------

In r23 the pattern check caught 120 of its 121 injected faults. The one it missed, fault 95, ``rebuffer13037/A`` stuck-at-1 (``sg13g2_buf_4``), which the generator credits to pattern 1, sits in the scan-enable tree: its output drives the SCE pins of six scan flops. With it stuck at 1 these flops take SCD in the capture cycle instead of D.

A direct run loads each scan cell by ``$deposit`` on the output of the cell's scan multiplexer (``int_fwire_d``, the kit's primitive ``ihp_mux2``) in the time step of the loading edge. A primitive keeps a deposited value until one of its inputs changes. In a good run the scan enable falls after the load, so every multiplexer evaluates again and passes D. With the scan enable held at 1 by the fault, a multiplexer whose D and SCD stay steady after the load keeps the deposit, and the flop captures its own loaded value instead of SCD. Whether D and SCD move after the load depends on the values that the run before left in the cells, so the check's verdict on such a fault depended on the order of its runs. In r23's check fault 95 ran right after the faulty run of fault 94, on the same pattern 1.

On r23's final netlist and pattern file (in r23's clone, outside the record), each of the nine sampled faults that hold scan enables at 1 ran with the bench of commit 6724169 directly right after a good run of its own pattern (``stil_sim.py check`` with a one-fault sample and ``--stop-after`` its pattern):

.. list-table::
   :header-rows: 1

   * - Fault
     - Pattern
     - Scan enables held at 1
     - Bench of 6724169
     - Bench of 870fd86
   * - 93, ``rebuffer11937/A`` stuck-at-1
     - 1
     - 4
     - missed
     - caught
   * - 94, ``rebuffer12821/A`` stuck-at-0 (inverter)
     - 1
     - 30
     - caught
     - caught
   * - 95, ``rebuffer13037/A`` stuck-at-1
     - 1
     - 6
     - missed
     - caught
   * - 98, ``rebuffer20815/A`` stuck-at-1 (an inverter behind it)
     - 2
     - 1
     - caught
     - caught
   * - 107, ``rebuffer9460/A`` stuck-at-0 (inverter)
     - 1
     - 5,269
     - caught
     - caught
   * - 110, SCE of ``u_core.port[0].u_jitter_buffer.access_addr[0]``
     - 10
     - 1
     - caught
     - caught
   * - 112, SCE of ``u_core.port[3].u_line_tx.running``
     - 3
     - 1
     - missed
     - caught
   * - 113, SCE of ``u_core.port[5].u_line_tx.idle_frames[14]``
     - 5
     - 1
     - missed
     - caught
   * - 115, SCE of ``u_core.u_mii_rx.dv_q``
     - 1
     - 1
     - caught
     - caught

Every good direct run of these patterns passed with either bench. Faults 93, 112 and 113 were caught in r23's whole check only because of the runs before them.

The mend
--------

The bench (``atpg/pattern_tb.sv``) now deposits into every scan multiplexer's output the value of its own inputs, ``SCE ? SCD : D`` on the multiplexer's terminals, half-way between the loading edge and the end of the load vector, once the edge has taken the deposit. The check reads the terminals from the kit's cell model and stops if a scan flop's SCD does not enter a two-input multiplexer as its second input. A direct run, with a fault or without, then sees in its capture what a load shifted at the pins gives it.

The new case of ``make check-patterns-fails`` chose pattern 1 with faults 93, 94, 95, 107 and 115 on r23's netlist. In r23's clone at commit 3760b06 (before the mend) it failed: ``PATTERNS FAIL: 3 of 5 injected faults caught, 2 not (first: fault 93, ...)`` (45 s). At commit 8ef6d51 in the same clone ``make check-patterns check-patterns-fails`` passed: ``PATTERNS PASS: 3818 patterns (3817 direct, 4 serial), 121 of 121 injected faults caught (278 s)``, the planted wrong value failed, and the case gave ``PATTERNS PASS: 2 patterns (1 direct, 2 serial), 5 of 5 injected faults caught (37 s)``.

Layout
------

Synthesis gave 40,252 standard cells (38,970 without buffers, 852,360 um2), as in r23. The layout's database (``6_final.odb``) was written at 16:51:54 UTC, the GDS at 16:52:12 and the last extraction at 17:06:50; sign-off began at 17:06:51. The final database (``6_final.odb``) and the final netlist equal r23's byte for byte, and the GDS differs from r23's only in the date stamps of its library and structure headers (record types BGNLIB and BGNSTR). The record wrote its 22 figures of ``pwe_chip`` to ``runs/signoff.csv``, each equal to r23's, so the file did not change.

Sign-off
--------

``signoff/pwe_chip.toml`` on the layout, from ``build/signoff/full``, item times from the start of the run, the checks that passed without a note left out and long lines cut:

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        84 of 84 items passed, 227 s
    PASS  bench        17 of 17 items passed, 432 s
            note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 949 s
    PASS  lvs          25 of 25 items passed, 2485 s
    OPEN  routing      5 of 6 items passed, 3872 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  rtl          7 of 7 items passed, 4691 s
            note: not a full proof: 41 of 35287 compare points rest on 20000 random cycles (u_core.u_clock_recovery.u_mac.product_high[10], ...
    PASS  drc          4 of 4 items passed, 6043 s
            note: not counted: 1000 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  power        5 of 5 items passed, 6217 s
    PASS  ir           2 of 2 items passed, 6416 s
    PASS  mutants      2 of 2 items passed, 7320 s
            note: survivor 6 (all): rtl/loop_mac.sv:95: u_core.u_clock_recovery.u_mac.out_valid is never reset
            note: survivor 106 (control): rtl/clock_recovery.sv:484: 'silence_ticks[index] != 6'(SILENCE_TICKS - 1)' inverted in ...
            note: survivor 110 (control): rtl/packetizer.sv:238: 'phase == PHASE_LOAD' inverted in 'end else if (phase == PHASE_LOAD) begin', ...
    PASS  gatesim      24 of 24 items passed, 7320 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

drc ran the kit's whole deck, extra rules included, and the own deck, whose item ``own/tm2_wide_space/TM2.bR`` passed with 0 markers (``build/signoff/full/drc/own0.log``: ``TM2.bR: 0 markers``). IR drop at the parallel-BIST power was VDD 0.34% and VSS 0.36%, as in r23. Every other check passed: lock, design, size, placement, structure, antenna, grid, parasitics, electrical, crossings, equiv, corners, exceptions, clocks, constrained, sdc, macros and goals. The bench's twelve runs took 88 s together beside the other checks, over the 40 s of ``design.json``. The mutants check left the survivors of r23. The sign-off command ran for 7,321 s (17:06:51 to 19:08:52 UTC). Beside it ran only three one-fault pattern checks of the table above (faults 98, 110 and 115 with the mended bench, 18:03 to 18:06 UTC, two simulations at a time).

Own checks
----------

The same ``make signoff`` then ran ``make checks``, ``make checks-fail``, the final timing and the worst paths (19:08:52 to 19:31:17 UTC):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,723 of 10,845), pass
   * - CLK insertion at slow, pad included
     - 2.516 ns, pass
   * - Top layer
     - 1,006,952 signal shapes on Metal5 or below, 72 port shapes on their bond pads, pass
   * - Wide TopMetal2 space
     - 0 TM2.bR markers, pass
   * - Scan flush
     - 8 chains, 10,845 flops shifted, pass
   * - BIST on the final netlist
     - 10 macros tested and read back, pass
   * - Power, slow corner, extracted
     - idle 9.9% (1.288 mW), partial load 35.6% (4.644 mW) of the full load's 13.042 mW, pass
   * - IR drop at 1.25 times
     - full load VDD 0.287%, VSS 0.535%; parallel BIST VDD 0.561%, VSS 0.738%, pass
   * - Stuck-at patterns
     - test coverage 96.98%, fault coverage 95.40% (collapsed 97.71% and 95.56%), 3,817 patterns, 207.4 ms at 40 ns, 69 faults aborted; ATPG PASS. The pattern file, its fault classes, its coverage by unit and its fault sample equal r23's byte for byte.
   * - Pattern file on the final netlist
     - ``PATTERNS PASS: 3818 patterns (3817 direct, 4 serial), 121 of 121 injected faults caught (280 s)``
   * - Four-state run of the RTL
     - XCHECK PASS

Every own check failed on each of its planted faults: gating and insertion on both, top layer on all three, the wide TopMetal2 space on all three, scan on the broken chain, BIST on the stuck data bit, power on the open port gates, IR on all three, the pattern generator on the blocked netlist at 45.57%, the pattern check on the planted wrong value (``PATTERNS FAIL: 1 pattern run mismatched (first: pattern 2 direct: output bist_done expected H got 0)``), and the four-state check on the core with an unreset transmit enable. The pattern check's new case chose pattern 1 with faults 93, 94, 95, 107 and 115 and gave ``PATTERNS PASS: 2 patterns (1 direct, 2 serial), 5 of 5 injected faults caught (31 s)``. The final timing by the layout's own timer on the extracted parasitics equals r23's:

::

    func   slow_1p08V_125C  setup WNS   1.147 ns  TNS     0.000 ns  hold WNS   0.247 ns  TNS     0.000 ns
    func   fast_1p32V_m40C  setup WNS   5.530 ns  TNS     0.000 ns  hold WNS   0.094 ns  TNS     0.000 ns
    shift  fast_1p32V_m40C  setup WNS  24.927 ns  TNS     0.000 ns  hold WNS   0.046 ns  TNS     0.000 ns
    capture slow_1p08V_125C  setup WNS  19.372 ns  TNS     0.000 ns  hold WNS   0.247 ns  TNS     0.000 ns

Not done
--------

- No release run of the sign-off command.
- The hand-off views and the power range were not made again; those of r23 (p07) hold, since the layout is the same.
- The check still runs its sampled faults one after another in one simulation, so the state that a faulty run starts from depends on the run before it. With the mend a direct run no longer depends on it for the scan multiplexers; no other dependence was looked for.
