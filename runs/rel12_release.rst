rel12: release run of sign-off on r17's ECO layout
==================================================

``signoff run signoff/pwe_chip_eco.toml --release --out build/signoff/release12 -j 10`` ran once on the build of r17's third try (the clean checkout of commit 4467be2), with ``runs/signoff.csv`` as that recorded run had written it. It began at 19:29:53 UTC, as soon as the ECO's configuration had written its rows and while the own checks of r17 were still running, and ended at 21:04:33 UTC (95 minutes). The release commit 20b5985 and the record before it add that file as it stands, and change documents, records and the wording of a ``signoff/pending`` reason, not its key. At a release the pending list does not excuse an item, so the top-layer item fails rather than stays open.

::

    SIGNOFF FAIL pwe_chip_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults
    FAIL  routing      5 of 6 items passed, 2419 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  frozen       7 of 7 items passed, 540 s
    PASS  drc          3 of 3 items passed, 4285 s
    PASS  lvs          25 of 25 items passed, 4539 s
    PASS  gatesim      24 of 24 items passed, 5665 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

Every other check passed: lock, design, size, structure, placement, antenna, bench, grid, crossings, parasitics, electrical, equiv, slack (all four modes at every corner), corners, macros, exceptions, clocks, constrained, coverage, sdc, frozen, rtl, drc, lvs, power, ir, mutants, gatesim, goals and record (every one of the 22 figures equal to the ``pwe_chip_eco`` rows of ``runs/signoff.csv``). Not applicable: rebuilt, levels and faults.

The one failure is the top-layer item, which counts the bond pads of the 72 signal ports on TopMetal2 as nets above Metal5 and cannot pass on a padded chip. It stays in ``signoff/pending`` with that reason, and the own check ``make check-top-layer`` passed on the same database in r17.

The notes that the run printed, each a limit of what it checked:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Note
   * - drc
     - The kit's extra rules were not run, since the sign-off command leaves them out of a release of over 10,000 cells. They ran on the same GDS file in r17's recorded run of this configuration, which passed drc with them (3 of 3, 9,115 s). The macros, pads, corner and filler cells are black boxes, and 1,000 markers inside them where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``) are not counted.
   * - rtl, equiv
     - Compared only with ``scan_en`` and ``test_mode`` at 0. The rtl check is not a full proof: 41 of 34,828 compare points (bits of the loop multiply-accumulate's ``product_high``) rest on 20,000 random cycles.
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
   * - frozen
     - The placement item allows the 104 removed cells that the configuration lists under ``except``.
   * - mutants
     - Survivors 6 (equivalent: the loop multiply-accumulate's ``out_valid`` has no reset), 101 (a port's soft reset stuck at 0 as the condition of the last take's restart) and 107 (silence never starts holdover), all listed in the testbench guide.
   * - bench
     - The bench runs took 63 s in all, over the 40 s beyond which the command calls gatesim and mutants slow.
