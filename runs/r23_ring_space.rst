r23: the core ring's wires 5 um apart, with the own deck of the wide TopMetal2 space
=====================================================================================

Run r23 is the recorded whole run of the layout whose core ring keeps the kit's rule TM2.bR: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` from a clean clone of commit 7fddfeb with ``build/`` absent, started at 10:20:38 UTC. Its sign-off ended ``SIGNOFF OPEN`` with 28 checks passed; the only item left open is ``routing:top_layer``, the tool row of ``signoff/pending``. The own checks that followed stopped at the pattern check, which caught 120 of its 121 injected faults and failed (below). ``make`` ended with exit 2 at 13:15:30 UTC, 2 h 54 min 52 s after the start. The own checks that this stop left out ran afterwards in the same clone.

What changed since r22
----------------------

The RTL, the bench and the constraints are those of r22. Two commits changed the layout and its checks:

- Commit c134496: the own deck ``signoff/rules/tm2_wide_space.drc`` checks TM2.bR, the kit's recommended space of 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um. The sign-off configuration runs it as an own deck of drc, and ``make check-wide-space`` runs it alone on the final GDS. On the GDS of commit 3bd920b, rebuilt in a working build before the change, it gave 2 markers, the gaps between the core ring's north and south wires: (347.08, 344.44) to (2710.04, 347.44) and (347.08, 2442.20) to (2710.04, 2445.20) um.
- Commit 7fddfeb: the core ring's wires are 5 um apart instead of 3 um (``flow/pdn.tcl``), so the outer wire ends 43 um from the core, 7 um short of the pad row. The supply pads' straps follow the ring.

The kit's own deck, with its recommended rules on (``run_drc.py --table topmetal2``), marked 2 of the 6 gaps of the planted cases (``tests/cases/tm2_wide_space_cases.py``), those beside a 4 um and a 2 um line, and none of the 4 where both lines are wider than 5 um, which is the ring's case. That is why sign-off's drc passed the ring in r22.

Layout
------

Synthesis gave 40,252 standard cells (38,970 without buffers, 852,360 um2), as in r22. The layout's database (``6_final.odb``) was written at 10:24:22 UTC, the GDS at 10:38:51 and the slow corner's parasitics at 10:39:24; sign-off began at once. The placement moved: the final DEF differs from that of commit 3bd920b, rebuilt in the working build, in its components as well as in its supply nets. The router's detailed route ended with 0 violations and the global route with no overflow.

The record wrote its 22 figures of ``pwe_chip`` to ``runs/signoff.csv``, 7 of them changed from r22:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - setup slack (ns)
     - 0.951787
     - 1.15563
   * - hold slack (ns)
     - 0.056007
     - 0.045547
   * - cell area (um2)
     - 1,186,880
     - 1,188,660
   * - wire length (um)
     - 4,349,990
     - 4,349,160
   * - power, parallel BIST (mW)
     - 72.949
     - 73.434
   * - timed endpoints
     - 154,231
     - 154,237
   * - excepted endpoints
     - 940
     - 952

Sign-off
--------

``signoff/pwe_chip.toml`` on the layout, from ``build/signoff/full``, item times from the start of the run, the checks that passed without a note left out and long lines cut:

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        84 of 84 items passed, 244 s
    PASS  bench        17 of 17 items passed, 506 s
            note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 706 s
    OPEN  routing      5 of 6 items passed, 1868 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  lvs          25 of 25 items passed, 3380 s
    PASS  power        5 of 5 items passed, 3922 s
    PASS  rtl          7 of 7 items passed, 4190 s
            note: not a full proof: 41 of 35287 compare points rest on 20000 random cycles (u_core.u_clock_recovery.u_mac.product_high[10], ...
    PASS  ir           2 of 2 items passed, 5371 s
    PASS  mutants      2 of 2 items passed, 7886 s
            note: survivor 6 (all): rtl/loop_mac.sv:95: u_core.u_clock_recovery.u_mac.out_valid is never reset
            note: survivor 106 (control): rtl/clock_recovery.sv:484: 'silence_ticks[index] != 6'(SILENCE_TICKS - 1)' inverted in ...
            note: survivor 110 (control): rtl/packetizer.sv:238: 'phase == PHASE_LOAD' inverted in 'end else if (phase == PHASE_LOAD) begin', ...
    PASS  gatesim      24 of 24 items passed, 8126 s
    PASS  drc          4 of 4 items passed, 8211 s
            note: not counted: 1000 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    N/A   record       22 figures were written to runs/signoff.csv, not compared

drc ran the kit's whole deck, extra rules included, and the own deck, whose item ``own/tm2_wide_space/TM2.bR`` passed with 0 markers (``build/signoff/full/drc/own0.log``: ``TM2.bR: 0 markers``). IR drop at the parallel-BIST power was VDD 0.340% and VSS 0.365% (r22 0.33% and 0.35%). Every other check passed: lock, design, size, placement, structure, antenna, grid, parasitics, electrical, crossings, equiv, corners, exceptions, clocks, constrained, sdc, macros and goals. The bench's twelve runs took 92 s together beside the other checks, over the 40 s of ``design.json`` (r22 79 s). The mutants check left the survivors of r22. The sign-off command ran for 8,211 s, against r22's 6,270 s, while the working build ran the power range and the hand-off views beside it and, for 38 minutes, a run of drc alone without the extra rules.

Own checks
----------

The same ``make signoff`` then ran ``make checks``, which stopped at its first failure, the pattern check:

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
     - test coverage 96.98%, fault coverage 95.40% (collapsed 97.71% and 95.56%), 3,817 patterns, 207.4 ms at 40 ns; ATPG PASS
   * - Pattern file on the final netlist
     - all 3,818 patterns passed (3,817 direct, 4 serial), but only 120 of 121 injected faults were caught: fault 95, ``rebuffer13037/A`` stuck-at-1 (``sg13g2_buf_4``), which the generator counts as detected by pattern 1, made no pattern fail; PATTERNS FAIL

After the stop, ``make -k sim-xcheck checks-fail timing-final worst-paths THREADS=8`` ran in the same clone, ended at 14:36 UTC with exit 0: the four-state check of the RTL gave XCHECK PASS, and every own check failed on each of its planted faults (gating and insertion on both, top layer on all three, the wide TopMetal2 space on all three, scan on the broken chain, BIST on the stuck data bit, power on the open port gates, IR on all three, the pattern generator on the blocked netlist at 45.57%, the pattern check on the planted wrong value, and the four-state check on the core with an unreset transmit enable). The final timing by the layout's own timer on the extracted parasitics equals that of the working build:

::

    func   slow_1p08V_125C  setup WNS   1.147 ns  TNS     0.000 ns  hold WNS   0.247 ns  TNS     0.000 ns
    func   fast_1p32V_m40C  setup WNS   5.530 ns  TNS     0.000 ns  hold WNS   0.094 ns  TNS     0.000 ns
    shift  fast_1p32V_m40C  setup WNS  24.927 ns  TNS     0.000 ns  hold WNS   0.046 ns  TNS     0.000 ns
    capture slow_1p08V_125C  setup WNS  19.372 ns  TNS     0.000 ns  hold WNS   0.247 ns  TNS     0.000 ns

The miss of the pattern check is listed in the README's known issues. It was not looked into: the generator's own fault simulation and the simulation of the netlist with the kit's cell models disagree on one fault of a repair buffer, and which of the two is wrong is not known.

Hand-off views and power range
------------------------------

In the working build of commit 7fddfeb, whose ``6_final.odb`` equals r23's byte for byte and whose parasitics equal r23's but for the date line, ``make views views-compare views-compare-fails`` ran with ``VIEWS_REFERENCE`` at the func timing of r23's sign-off run (44 s). No port figure of any corner is optimistic against sign-off or against the layout's own timing. The most pessimistic against sign-off (105 figures) were 0.61%, 0.62% and 0.02% at slow, typical and fast, and against the layout's own timing (136 figures) 0.46%, 0.34% and 0.20%. ``views-compare-fails`` caught each of its three planted faults.

The power range ran in the same build as run p07 (``runs/p02_power_activity.rst``, 8 min 46 s): idle 9.9% and partial load 35.6% of full load, 9.9% and 38.7% at the top of their ranges, POWER RANGE PASS; ``make power-activity-fails`` failed on its three bad inputs.

Not done
--------

- No release run of the sign-off command.
- The miss of the pattern check above was not looked into.
