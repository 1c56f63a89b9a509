r18: the recorded whole run of release 1.3
==========================================

Run r18 is the recorded whole run of release 1.3: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` from a clean clone of commit 6781712 with ``build/`` absent, started at 02:42:54 UTC. As in r17, it rebuilds the frozen layout from the frozen RTL, makes the functional ECO on its routed database, runs the sign-off command on each layout with its own configuration side by side, and then runs the own checks on the ECO's layout. What is new in release 1.3 is that the own checks include the pattern generator (``make atpg``, ``check-atpg``) and the simulation of its pattern file on the final netlist (``make check-patterns``), with their planted faults in ``make checks-fail``. Nothing in the RTL, ``eco/``, the layout scripts or the sign-off configurations changed after r17.

It ran once, whole.

Layout
------

Synthesis of the frozen and of the patched RTL, the frozen layout, the ECO on its routed database, both GDS and the extractions took 46 minutes; sign-off began at 03:28:19 UTC. The layouts equal r17's: the final DEF and netlist of each layout, the routed DEFs and the nominal SPEF of each are equal byte for byte to those of r17's build, each corner's SPEF equal but for its date line, and each GDS is equal to r17's record for record but for the dates in its library and structure headers. Both configurations wrote the same 22 figures each as r17 did, so ``runs/signoff.csv`` did not change.

Peak memory in use was 37,403 MiB of the machine's 48,327 (``free -m``, sampled once a minute, at 04:21 UTC); the swap file was not used. While both configurations ran, the one-minute load average, sampled at the same times, lay between 8.5 and 17.4 on the machine's 15 cores.

The lock item
-------------

In both configurations the lock item was not applicable: the clean clone stood in a folder whose parent held no copy of the locked limits, so the sign-off command found nothing to compare. Once the folder was given one, ``signoff run --only lock`` ran on the same checkout for each configuration, each with its own ``--out`` (``build/signoff/lock_full`` and ``build/signoff/lock_eco``), and passed: 2 of 2 items for ``signoff/pwe_chip.toml`` and 1 of 1 for ``signoff/pwe_chip_eco.toml``. The release run below read the lock in its own run.

Frozen layout
-------------

``signoff/pwe_chip.toml`` on the frozen layout, from ``build/signoff/full``; 8,616 s:

::

    SIGNOFF OPEN pwe_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 2080 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  slack        84 of 84 items passed, 887 s
    PASS  lvs          25 of 25 items passed, 3328 s
    PASS  drc          3 of 3 items passed, 5526 s
    PASS  gatesim      24 of 24 items passed, 8291 s
    PASS  mutants      2 of 2 items passed, 8615 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every other check passed: design, size, structure, placement, crossings, antenna, equiv, bench, coverage, parasitics, electrical, corners, grid, exceptions, constrained, clocks, sdc, rtl, power, macros and ir. The 22 figures equal r17's (setup slack 0.980 ns, hold 0.053 ns, 39,823 cells, 73.725 mW). The rtl check's note gives 42 of 34,828 compare points on random cycles, as in r17.

ECO's layout
------------

``signoff/pwe_chip_eco.toml`` on the ECO's layout, from ``build/signoff/eco``; 11,210 s:

::

    SIGNOFF OPEN pwe_chip_eco (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  frozen       7 of 7 items passed, 579 s
    PASS  slack        84 of 84 items passed, 784 s
    PASS  bench        17 of 17 items passed, 1812 s
    PASS  rtl          7 of 7 items passed, 2186 s
    PASS  lvs          25 of 25 items passed, 3593 s
    OPEN  routing      5 of 6 items passed, 3602 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 7766 s
    PASS  drc          3 of 3 items passed, 9533 s
    PASS  gatesim      24 of 24 items passed, 10845 s
    PASS  mutants      2 of 2 items passed, 11210 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every other check passed too: design, size, structure, antenna, placement, grid, parasitics, electrical, corners, crossings, macros, coverage, exceptions, clocks, constrained, sdc and power. The drc check ran the kit's whole deck with its extra rules and gave no note that any rule was left out. The 22 figures equal r17's (setup slack 0.980 ns, hold 0.052 ns, 39,998 cells, cell area 1,173,084 um2, wire length 4,370,656 um, 73.752 mW). The survivors of the mutants are 6, 101 and 107, as in r17, and the rtl check's note gives 41 of 34,828 compare points (bits of the loop multiply-accumulate's ``product_high``) on 20,000 random cycles.

The top-layer item was tried again with sign-off 1.6d, as every ``tool:`` row is at each release; it still counts the 72 bond pads, and its pending rows stay.

Own checks on the ECO's layout
------------------------------

The same ``make signoff`` then ran ``make checks checks-fail timing-frozen timing-final worst-paths changed-paths check-patch-removed check-patch-removed-fails`` on the ECO's layout. They took 43 minutes, and the run ended at 07:18:19 UTC with exit 0, 4 h 35 min after the start (46 minutes to both GDS and extractions, 3 h 7 min for the ECO's sign-off, 43 minutes of own checks).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,570 of 10,692), pass
   * - CLK insertion at slow, pad included
     - 2.653 ns, pass
   * - Top layer
     - 1,015,923 signal shapes on Metal5 or below, 72 port shapes on their bond pads, pass
   * - Scan flush
     - 8 chains of 1,336 or 1,337 flops, 10,692 shifted, pass
   * - BIST on the final netlist
     - 10 macros tested and read back, pass
   * - Power, slow corner, extracted
     - idle 11.0% (1.423 mW), partial load 35.4% (4.565 mW) of the full load's 12.912 mW, pass
   * - IR drop at 1.25 times
     - full load VDD 0.370%, VSS 0.571%; parallel BIST VDD 0.605%, VSS 0.776%, pass
   * - Stuck-at patterns (``make atpg``, ``check-atpg``)
     - test coverage 96.86%, fault coverage 95.29%, 3,701 patterns, 198.28 ms at 40 ns; ATPG PASS, 819 s at eight threads
   * - Pattern file simulated on the final netlist (``make check-patterns``)
     - PATTERNS PASS: 3,702 patterns (3,701 direct, 4 serial), 121 of 121 injected faults caught, 432 s
   * - Removed cells against the configuration's except list
     - 104, equal, pass
   * - Planted faults
     - every own check failed on each of its bad inputs: gating and insertion on both, top layer on all three, scan on the broken chain, BIST on the stuck data bit, power on the open port gates, IR on all three; the pattern generator missed its target on the blocked netlist (45.57%); the pattern check failed on the planted wrong value (pattern 2, ``bist_done`` expected L, 29 s); the removed-cells check on a wrong list

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The pattern generator wrote the same pattern file as run t01 (SHA-256 ``ad794bff242dbdba...``), at eight threads where t01 ran at ten and four, and the same fault sample. Its steps and classes are t01's:

::

    [  818.8 s] faults: 422202 (296841 collapsed)
    [  818.8 s]   detected by the patterns      269632 (180083 collapsed)
    [  818.8 s]   detected by the chain test    132676 (103584 collapsed)
    [  818.8 s]   tied                            2481 (2220 collapsed)
    [  818.8 s]   redundant                       4364 (4229 collapsed)
    [  818.8 s]   blocked by a macro             12973 (6649 collapsed)
    [  818.8 s]   aborted                           76 (76 collapsed)
    [  818.8 s] test coverage 96.86%, fault coverage 95.29% (collapsed 97.68% and 95.56%)
    [  818.8 s] patterns: 3701 (5923 before compaction), test time 198.28 ms at 40 ns
    ATPG PASS: test coverage 96.86%, fault coverage 95.29%, 3701 patterns

Before compaction there were 5,923 patterns (2,914 random from seed 1 kept, 14 reset captures, 2,995 from the solver's cubes). The run took 819 s at eight threads, against 584 s for t01 at ten, since the release run below shared the machine with it. The five lowest units are t01's: ``u_asm_buffer`` 65.06% test and 59.81% fault coverage, ``u_mbist`` 76.79% and 76.77%, ``port[0]`` 89.26% and 88.21%, ``port[4]`` 90.68% and 89.60%, ``port[1]`` 90.88% and 89.75%. Each is held back by faults blocked by a memory (see t01 and the integration notes).

The reports of the final timing of both layouts, of the worst paths and of the changed paths are equal byte for byte to those in r17's build: setup 0.971 ns at slow in func and bist by the layout's own timer on the extracted wires, hold 0.093 ns at fast, shift and capture 19.659 / 0.053 ns on the ECO's layout; the changed registers' worst setup slack went from 2.239 to 1.056 ns, as in r17.

Release run
-----------

``signoff run signoff/pwe_chip_eco.toml --release --out build/signoff/release13 -j 8`` began on the same build at 06:35:15 UTC, as soon as the ECO's configuration had ended, while the own checks ran. Its record is ``runs/rel13_release.rst``.
