rel1: release run of sign-off on r14
====================================

After the release commit, ``signoff run signoff/pwe_chip.toml --release --out build/signoff/release -j 8`` ran once on the build of r14 (the clean checkout of commit a8ab5a0, with the records of d3d9b63 pulled in). It took 92 minutes beside a CI run. At a release the pending list does not excuse an item, so the top-layer item fails rather than stays open.

::

    SIGNOFF FAIL pwe_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    FAIL  routing      5 of 6 items passed, 2979 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  record       24 of 24 items passed, 0 s

Every other check passed: lock, design, size, structure, placement, bench, antenna, grid, crossings, parasitics, electrical, slack, corners, equiv, coverage, exceptions, constrained, clocks, sdc, macros, drc, rtl, power, lvs, ir, mutants, gatesim, goals and record (the run's figures within 2% of ``runs/signoff.csv``). Not applicable: frozen, rebuilt, levels and faults.

The one failure is the top-layer item, which counts the bond pads of the 72 signal ports on TopMetal2 as nets above Metal5 and cannot pass on a padded chip. It stays in ``signoff/pending`` with that reason, and the own check ``make check-top-layer`` passed on the same database.

The notes that the run printed, each a limit of what it checked:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Note
   * - drc
     - The kit's extra rules were not run, since the release has over 10,000 cells. The macros, pads, corner and filler cells are black boxes, not checked inside, and 1,000 markers inside them where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``) are not counted.
   * - rtl
     - Compared only with scan_en and test_mode at 0. Not a full proof: 42 of 34,828 compare points (bits of the loop multiply-accumulate's ``product_high``) rest on 20,000 random cycles.
   * - equiv
     - Compared only with scan_en and test_mode at 0.
   * - routing
     - The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing.
   * - antenna
     - The inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA`` were not checked, for want of ANTENNAGATEAREA in the LEF.
   * - crossings
     - Mode shift was not searched; inputs timed against a clock count as synchronous unless listed; structure only, with Gray coding, pulse widths and data stability left to the bench.
   * - electrical
     - The 32 pad pins that face the board are held to their delay tables' range, and their slew is not judged.
   * - parasitics
     - The rules are nominal; maximum and minimum RC are their capacitance times 1.12 and 0.88.
   * - power, ir
     - Activity from a run without cell delays, so glitch power is left out, over 25,350 to 70,020 ns of the BIST run. The pads' own current is left out, IOVDD and IOVSS are not analysed, and the supplies are ideal at the five points of ``power.sources`` for each rail.
   * - mutants
     - Survivors 6 (equivalent), 101 (not reached) and 107 (caught only by ``+test=holdover``, outside the bench set), as ``tb/README.rst`` explains.
   * - structure
     - ``bondpad_70x70`` has no Liberty, so its pins' directions and clocks are unknown.
