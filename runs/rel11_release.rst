rel11: release run of sign-off on r16
=====================================

After the release commit 1457856, ``signoff run signoff/pwe_chip.toml --release --out build/signoff/release -j 8`` ran once on the build of r16 (the clean checkout of commit dbd9279, with the records and the release commit pulled in). It took 84 minutes beside run d01. At a release the pending list does not excuse an item, so the top-layer item fails rather than stays open.

::

    SIGNOFF FAIL pwe_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    FAIL  routing      5 of 6 items passed, 1710 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  slack        84 of 84 items passed, 229 s
    PASS  record       24 of 24 items passed, 0 s

Every other check passed: lock, design, size, structure, placement, antenna, grid, bench, equiv, crossings, parasitics, electrical, corners, slack (all four modes at every corner), coverage, macros, exceptions, constrained, clocks, sdc, rtl, drc, lvs, power, ir, mutants, gatesim, goals and record (the run's figures within 2% of ``runs/signoff.csv``). Not applicable: frozen, rebuilt, levels and faults.

The one failure is the top-layer item, which counts the bond pads of the 72 signal ports on TopMetal2 as nets above Metal5 and cannot pass on a padded chip. It stays in ``signoff/pending`` with that reason, and the own check ``make check-top-layer`` passed on the same database.

The notes that the run printed, each a limit of what it checked:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Note
   * - drc
     - The kit's extra rules were not run, since the release has over 10,000 cells (they ran separately as run d01, which found five slit markers on the supply straps). The macros, pads, corner and filler cells are black boxes, and 1,000 markers inside them where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``) are not counted.
   * - rtl, equiv
     - Compared only with ``scan_en`` and ``test_mode`` at 0. The rtl check is not a full proof: 42 of 34,828 compare points (bits of the loop multiply-accumulate's ``product_high``) rest on 20,000 random cycles.
   * - crossings
     - Shift was not searched, since it only shifts scan chains, and ``scan_en`` is taken as 0. The bond pad has no Liberty. Gray coding, pulse widths and data stability are left to the testbench.
   * - antenna
     - The inputs of the bond pad and of the 16 mA output pad have no ``ANTENNAGATEAREA`` in the LEF and were not checked.
   * - electrical
     - The 32 pad pins that face the board are held to their delay tables' range, and their slew is not judged.
   * - corners
     - The extraction rules are nominal; the slow and fast corners take their capacitance times 1.12 and 0.88.
   * - routing
     - The router's checker skips some ``LEF58_ENCLOSURE`` rules, and nets with a non-default rule were held to the LEF's spacing.
   * - power, ir
     - Activity comes from a run without cell delays, so glitch power is left out, counted from 25,350 to 70,020 ns of the BIST run. The pads' own current is left out, IOVDD and IOVSS are not analysed, and the supplies are ideal at the five points of each net.
   * - coverage
     - Three points in constant functions or in code that constants switch off are not counted.
   * - mutants
     - Survivors 6 (equivalent: the loop multiply-accumulate's ``out_valid`` has no reset) and 107 (silence never starts holdover), both listed in the testbench's notes.
