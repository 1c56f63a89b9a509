r17: the recorded whole run of release 1.2
==========================================

Run r17 is the recorded whole run of release 1.2: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout with ``build/`` empty. It rebuilds the frozen layout from the frozen RTL (edb0f2b), applies ``eco/rtl.patch`` to a copy, synthesizes that copy with the frozen settings, makes the functional ECO on the frozen routed database (``make patched-layout``, as in run e02), and then runs the sign-off command on each layout with its own configuration, side by side with half the jobs each: ``signoff/pwe_chip.toml`` on the frozen layout and ``signoff/pwe_chip_eco.toml`` on the ECO's. The own checks, their planted faults, the final timing, the worst paths and the changed paths follow on the ECO's layout.

It took three tries. The first two were cut off; the third ran whole and is the one recorded.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Try
     - Commit
     - What it decided
   * - 1
     - 663d442
     - ``SIGNOFF_JOBS=8``. Cut off about two hours into sign-off by the machine's shutdown, which ends every run. Up to then both configurations had passed every check they had finished, the ECO's DRC with the kit's extra rules among them (4,468 s). Its layout DEFs and netlist were equal byte for byte to those of e02's working build. It measured the peak memory of the two sign-off runs side by side at ``-j 4`` each: 38.7 GB of the machine's 47 GB, against 19.5 GB for r16's single run at ``-j 6``.
   * - 2
     - b347f9d
     - ``SIGNOFF_JOBS=8``, a clean clone started at 10:06 UTC. Synthesis, both layouts and their GDS took 44 minutes. The frozen configuration's sign-off ended after 12,043 s with ``SIGNOFF OPEN`` (28 passed, the top-layer item open) and its 22 figures equal to r16's. The ECO's configuration had passed 26 checks, the extra-rule DRC (11,801 s from the run's start) among them, with the same item open, when the run was stopped at 14:42 UTC to land the session's work; gatesim, mutants, goals and record had not run. The DRC decks, LVS, IR and the gate-level runs queued for four slots while the machine's load stayed near 7 of its 15 cores. Peak memory was 37.0 GB.
   * - 3
     - 4467be2
     - ``SIGNOFF_JOBS=12`` (``-j 6`` each), a clean clone started at 15:45 UTC; the commits after b347f9d change documents, records and the CI target only. Recorded; see below.

A swap file of 24 GB stood on the machine in tries 2 and 3 as a guard against running out of memory at more slots; it is not part of the project, and try 3 did not use it.

Try 3, the recorded run
-----------------------

A clean clone of commit 4467be2 with ``build/`` an empty folder, started at 15:45 UTC: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12``. Synthesis of the frozen and of the patched RTL, the frozen layout, the ECO on its routed database, both GDS and the extractions took 51 minutes, and sign-off began at 16:36 UTC. The layouts are those of try 2: each DEF, netlist and nominal SPEF equal byte for byte, and each corner's SPEF equal but for its date line. Peak memory was 38.2 GB of 47 GB, with the swap file unused; the machine's load stayed between 10 and 14 of its 15 cores while both configurations ran.

Frozen layout
~~~~~~~~~~~~~

``signoff/pwe_chip.toml`` on the frozen layout, from ``build/signoff/full``; 7,763 s:

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 2432 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  slack        84 of 84 items passed, 1267 s
    PASS  lvs          25 of 25 items passed, 3109 s
    PASS  drc          3 of 3 items passed, 4340 s
    PASS  gatesim      24 of 24 items passed, 7435 s
    PASS  mutants      2 of 2 items passed, 7763 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Its 22 figures equal those already in ``runs/signoff.csv`` from r16, so the file's ``pwe_chip`` rows did not change. The rtl check's note gives 42 of 34,626 compare points on random cycles (34,828 in try 2 on the same inputs).

ECO's layout
~~~~~~~~~~~~

``signoff/pwe_chip_eco.toml`` on the ECO's layout, from ``build/signoff/eco``; 10,419 s:

::

    SIGNOFF OPEN pwe_chip_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 476 s
    PASS  slack        84 of 84 items passed, 532 s
    PASS  frozen       7 of 7 items passed, 546 s
            note: placement: frozen.except allows 104 changes
    PASS  bench        17 of 17 items passed, 806 s
    PASS  rtl          7 of 7 items passed, 2608 s
    OPEN  routing      5 of 6 items passed, 2900 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  lvs          25 of 25 items passed, 3160 s
    PASS  drc          3 of 3 items passed, 9115 s
    PASS  gatesim      24 of 24 items passed, 10071 s
    PASS  mutants      2 of 2 items passed, 10419 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every other check passed too: lock, design, size, structure, antenna, grid, crossings, placement, parasitics, electrical, corners, coverage, exceptions, clocks, constrained, sdc, macros, power and ir. The drc check ran the kit's whole deck with its extra rules, and gave no note that any rule was left out. Its 22 figures are now the ``pwe_chip_eco`` rows of ``runs/signoff.csv``.

.. list-table:: Worst slack of the ECO's layout by mode and corner, sign-off, r17 (ns); TNS 0 everywhere
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - 0.980 / 3.981 / 5.556
     - 0.233 / 0.147 / 0.093
   * - bist
     - 0.980 / 3.981 / 5.556
     - 0.233 / 0.147 / 0.093
   * - shift
     - 19.659 / 23.211 / 25.045
     - 0.233 / 0.127 / 0.052
   * - capture
     - 19.659 / 23.211 / 25.045
     - 0.233 / 0.127 / 0.052

.. list-table:: Figures of the ECO's layout against the frozen layout's, sign-off, r17
   :header-rows: 1

   * - Figure
     - Frozen layout
     - ECO's layout
   * - Cells counted by sign-off in the synthesized netlist
     - 39,823
     - 39,998
   * - Placed cells
     - 60,464
     - 60,853
   * - Cell area, utilization
     - 1,169,234 um2, 54.13%
     - 1,173,084 um2, 54.21%
   * - Wire length, vias
     - 4,318,093 um, 466,336
     - 4,370,656 um, 471,433
   * - Parallel-BIST power (sign-off's workload)
     - 73.725 mW
     - 73.752 mW
   * - IR drop at 1.0 times (sign-off), VDD / VSS
     - 0.323% / 0.370%
     - 0.323% / 0.370%
   * - ``clk`` latency at slow
     - 2.659 ns
     - 2.661 ns
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% (29 of 30) / 90.0% (18 of 20)

The goals: cells added 493 (at most 986), nets rerouted 1,179 (at most 1,858), and the three of the locked limits. The frozen check counted 104 cells removed, none moved and none resized. The survivors of the ECO's mutants are 6 (``out_valid`` of the loop MAC never reset, equivalent), 101 (a soft reset stuck at 0 as the condition of the last take's restart) and 107 (the silence count's test inverted), as in run e01 and listed in the testbench guide. The rtl check's note gives 41 of 34,828 compare points (bits of the loop multiply-accumulate's ``product_high``) on 20,000 random cycles.

Own checks on the ECO's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff`` then ran the own checks, their planted faults, the final timing, the worst paths, the changed paths and the removed-cells check on the ECO's layout (``make checks checks-fail timing-frozen timing-final worst-paths changed-paths check-patch-removed check-patch-removed-fails``). It ended at 19:55 UTC with exit 0, 4 h 10 min after the start.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,570 of 10,692), pass
   * - CLK insertion at slow, pad included
     - 2.653 ns (mean 2.524, least 2.196), pass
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
   * - Removed cells against the configuration's except list
     - 104, equal, pass
   * - Planted faults
     - every own check failed on each of its bad inputs, the removed-cells check on a wrong list

The timer of the power, IR and timing scripts warns that the clocked outputs' minimum output delay (0.0 ns) lies over their maximum (-3.305 ns). Both are meant as given: the outputs are valid from 0 to 12 ns after ``clk`` at its pin (the specification's section "Timing budgets"), and sign-off's sdc check passed on them.

.. list-table:: Changed paths, worst setup slack into the changed registers, func, slow, extracted (ns)
   :header-rows: 1

   * - Registers
     - Frozen layout
     - ECO's layout
   * - ``position_taken`` (16)
     - 2.681
     - 1.671
   * - ``position_play`` (16)
     - 2.842
     - 1.056
   * - ``position_bit`` (8)
     - 2.663
     - 1.349
   * - ``position_nco`` (8)
     - 2.239
     - 1.545

Views and power by pin activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ECO's configuration was still running, ``make views views-compare views-compare-fails THREADS=4`` and ``make power-activity ACTIVITY_RUN=p05 ACTIVITY_LAYOUT_RUN=r17 THREADS=4`` ran on the same build. Both ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Views against sign-off of r17's ECO layout (105 figures a corner)
     - 0 optimistic at slow, typ and fast; most pessimistic 0.03%, 0.02%, 0.02%
   * - Views against the layout's own timing (136 figures a corner)
     - 0 optimistic; most pessimistic 0.23%, 0.18%, 0.14%
   * - Views' planted faults
     - a clock-to-output arc 5% longer, ``rst_n``'s bound removed, and an arc 0.005 ns optimistic against sign-off: each caught
   * - Power by pin activity (run p05)
     - idle 1.403 to 1.428 mW, 11.1% of full load at the top; partial load 4.535 to 4.935 mW, 38.2% at the top; POWER RANGE PASS. The generated table equals the one committed.

Release run
-----------

``signoff run signoff/pwe_chip_eco.toml --release --out build/signoff/release12 -j 10`` began on the same build at 19:29:53 UTC, as soon as the ECO's configuration had written its rows to ``runs/signoff.csv`` and while the own checks were running. It read the clean checkout of 4467be2 with that file as the recorded run wrote it; the release commit and the record before it add that file as it stands and change documents, records and the wording of a ``signoff/pending`` reason, not a key. It ended at 21:04:33 UTC with ``SIGNOFF FAIL``, 30 checks passed and the top-layer item failed, as a release does not excuse a pending item; its record is ``runs/rel12_release.rst``.
