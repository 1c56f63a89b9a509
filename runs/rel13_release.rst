rel13: release run of sign-off on r18's ECO layout
==================================================

``signoff run signoff/pwe_chip_eco.toml --release --out build/signoff/release13 -j 8`` ran once on the build of run r18 (the clean checkout of commit 6781712), with ``runs/signoff.csv`` as that recorded run left it, which is the committed file unchanged. It began at 06:35:15 UTC, as soon as the ECO's configuration of r18 had ended, while r18's own checks were still running (the pattern generator among them, at eight threads), and ended at 08:19:34 UTC with exit 1 (6,242 s, 104 minutes). It ran at eight jobs, where rel12 ran at ten, so that with the generator's eight threads the machine was not far over its 15 cores. The release commit e260d19 and the record before it change documents and records only. At a release the pending list does not excuse an item, so the top-layer item fails rather than stays open.

::

    SIGNOFF FAIL pwe_chip_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 519 s
    PASS  slack        84 of 84 items passed, 1647 s
    FAIL  routing      5 of 6 items passed, 1870 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 3405 s
    PASS  lvs          25 of 25 items passed, 3588 s
    PASS  gatesim      24 of 24 items passed, 5996 s
    PASS  mutants      2 of 2 items passed, 6242 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

Every other check passed: lock (the locked limits were found in this run), design, size, structure, placement, antenna, grid, bench, crossings, equiv, frozen, coverage, macros, parasitics, electrical, slack (all four modes at every corner), corners, exceptions, constrained, clocks, sdc, drc, lvs, rtl, power, ir, gatesim, mutants, goals and record (every one of the 22 figures equal to the ``pwe_chip_eco`` rows of ``runs/signoff.csv``). Not applicable: rebuilt, levels and faults.

The one failure is the top-layer item, which counts the bond pads of the 72 signal ports on TopMetal2 as nets above Metal5 and cannot pass on a padded chip. It stays in ``signoff/pending`` with that reason, and the own check ``make check-top-layer`` passed on the same database in r18.

The notes that the run printed are those of rel12, each a limit of what it checked:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Note
   * - drc
     - The kit's extra rules were not run, since the sign-off command leaves them out of a release of over 10,000 cells. They ran on the same GDS in r18's recorded run of this configuration, which passed drc with them (3 of 3, 9,533 s). The macros, pads, corner and filler cells are black boxes, and 1,000 markers inside them where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``) are not counted.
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
   * - bench
     - The bench runs took 57 s in all, over the 40 s beyond which the command calls gatesim and mutants slow.
