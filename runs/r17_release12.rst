r17: the recorded whole run of release 1.2, two tries cut off
==============================================================

Run r17 is to be the recorded whole run of release 1.2: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout with ``build/`` empty. It rebuilds the frozen layout from the frozen RTL (edb0f2b), applies ``eco/rtl.patch`` to a copy, synthesizes that copy with the frozen settings, makes the functional ECO on the frozen routed database (``make patched-layout``, as in run e02), and then runs the sign-off command on each layout with its own configuration, side by side at ``-j 4`` each: ``signoff/pwe_chip.toml`` on the frozen layout and ``signoff/pwe_chip_eco.toml`` on the ECO's. The own checks, their planted faults, the final timing, the worst paths and the changed paths follow on the ECO's layout.

Neither try finished, so nothing of r17 is recorded in ``runs/signoff.csv`` for the ECO's configuration, release 1.2 has not been made, and the figures below are those of the tries, not of a whole run.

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
     - Cut off about two hours into sign-off by the machine's shutdown, which ends every run. Up to then both configurations had passed every check they had finished, the ECO's DRC with the kit's extra rules among them (4,468 s). Its layout DEFs and netlist were equal byte for byte to those of e02's working build. It measured the peak memory of the two sign-off runs side by side at ``-j 4`` each: 38.7 GB of the machine's 47 GB, against 19.5 GB for r16's single run at ``-j 6``. So ``SIGNOFF_JOBS`` stayed at 8.
   * - 2
     - b347f9d
     - A clean clone, started at 10:06 UTC; the commits after 663d442 change only documents and pictures. Synthesis, both layouts and their GDS took 44 minutes. The frozen configuration's sign-off ended after 12,043 s with ``SIGNOFF OPEN`` and its 22 figures written to ``runs/signoff.csv``, equal to the file's r16 values. The ECO's configuration had passed 26 checks and kept its top-layer item open, with gatesim, mutants, goals and record still to run, when the run was stopped at 14:42 UTC to land the session's work. Its extra-rule DRC took 11,801 s from the run's start, against 4,468 s in try 1: the DRC decks, LVS, IR and the gate-level runs queue for four slots, and the machine's load stayed near 7 of its 15 cores. Peak memory was 37.0 GB.

The next try should therefore give the sign-off runs more slots, and not only a longer session: the ECO's configuration had not finished after 3 h 52 min at four slots, with gatesim and mutants still ahead, and the frozen one took 3 h 21 min. A swap file of 24 GB was added to the machine in try 2, after the peak, as a guard against running out of memory at more slots; it is not part of the project.

Try 2, frozen layout
--------------------

``signoff/pwe_chip.toml`` on the frozen layout (the frozen RTL's synthesis and the frozen flow's GDS), from ``build/signoff/full``:

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 2848 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 6012 s
    PASS  lvs          25 of 25 items passed, 3780 s
    PASS  slack        84 of 84 items passed, 2784 s
    PASS  gatesim      24 of 24 items passed, 11508 s
    PASS  mutants      2 of 2 items passed, 12043 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

The top-layer item was tried again with sign-off 1.6d and still counts the 72 bond pads; it stays in ``signoff/pending``. Slack: setup 0.980 ns at slow (func and bist), output setup 2.400 ns, hold 0.233 / 0.147 / 0.093 ns at slow / typ / fast.

Try 2, ECO's layout
-------------------

``signoff/pwe_chip_eco.toml`` on the ECO's layout, from ``build/signoff/eco``, up to the stop. These checks had passed: lock, design, size, structure, placement, antenna, crossings, grid, equiv (6 of 6, against the patched synthesis), frozen (7 of 7, with the 104 removed cells under ``except``), coverage, bench (17 of 17, the patched bench), rtl (7 of 7, against the patched RTL), macros, parasitics, electrical, corners, slack (84 of 84), power, lvs (25 of 25), ir, drc (3 of 3, the kit's whole deck with the extra rules, 11,801 s), exceptions, clocks, constrained and sdc. The top-layer item was open, as in the frozen configuration.

.. list-table:: Worst slack of the ECO's layout by mode and corner, sign-off, try 2 (ns); TNS 0 everywhere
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

The rtl check's note gives 41 of 34,828 compare points (bits of the loop multiply-accumulate's ``product_high``) on 20,000 random cycles, one fewer than the frozen configuration's 42.

Own checks and views on try 2's ECO layout
------------------------------------------

While the ECO's configuration was still running, the own checks, their planted faults, the changed paths and the views ran on try 2's build with ``THREADS=4`` (``make -k checks checks-fail timing-frozen timing-final worst-paths changed-paths check-patch-removed check-patch-removed-fails`` and ``make views views-compare views-compare-fails``). Both ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,570 of 10,692), pass
   * - CLK insertion at slow, pad included
     - 2.653 ns, pass
   * - Top layer
     - 1,015,923 signal shapes on Metal5 or below, 72 port shapes on bond pads, pass
   * - Scan flush
     - 8 chains, 10,692 flops, pass
   * - BIST on the final netlist
     - 10 macros, pass
   * - Power, slow corner, extracted
     - idle 11.0% (1.423 mW), partial load 35.4% (4.565 mW) of the full load's 12.912 mW, pass
   * - IR drop at 1.25 times
     - full load VDD 0.370%, VSS 0.571%; parallel BIST VDD 0.605%, VSS 0.776%, pass
   * - Removed cells against the configuration's except list
     - 104, equal, pass
   * - Planted faults
     - every own check failed on each of its bad inputs, the removed-cells check on a wrong list
   * - Views against sign-off (105 figures a corner)
     - 0 optimistic at slow, typ and fast; most pessimistic 0.03%, 0.02%, 0.02%
   * - Views against the layout's own timing (136 figures a corner)
     - 0 optimistic; most pessimistic 0.23%, 0.18%, 0.14%
   * - Views' planted faults
     - a clock-to-output arc 5% longer, ``rst_n``'s bound removed, and an arc 0.005 ns optimistic against sign-off: each caught

The views took sign-off's figure at 65 (slow), 62 (typ) and 67 (fast) port figures where it was worse than the layout's own. Power by pin activity ran on the same build as run p05 (see ``p02_power_activity.rst``).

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

These equal e02's figures, as the layout is the same.

Not run
-------

On the ECO's layout: sign-off's gatesim, mutants, goals and record checks (the goals that bound cells added and nets rerouted, among them), the release run, and the release commit. The mutants of the patched RTL were run by themselves in run e01 (29 of 30, 18 of 20 control).
