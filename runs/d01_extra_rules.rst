d01: the kit's extra DRC rules on the release GDS
=================================================

Sign-off runs the kit's main DRC rules only (``decks.extra_rules`` is off, and a release of over 10,000 cells leaves the extra rules out as well), so the extra rules had never run on a final GDS. Run d01 ran them once on the GDS of release 1.1, the clean build of r16, with a configuration of its own that runs drc with the extra rules on the same files:

::

    signoff run signoff/extra_rules/pwe_chip.toml --only drc --out build/signoff/drc_extra -j 2

It ran beside the recorded run and took 7,747 s (2 h 9 min).

::

    FAIL  drc          3 of 4 items passed, 7747 s
            fail rule/Slt.c.TM2: 5 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (953.00, 312.97) in pwe_chip, (413.00, 2476.85) in pwe_chip, (1653.00, 2476.85) in pwe_chip and 2 more
            note: not counted: 1000 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules. Every rule passed but the slit rule of TopMetal2, which asks for slits in TopMetal2 wider than 30 um. Its five markers are all on the supply pad straps that ``flow/pad_straps.tcl`` adds:

.. list-table:: Slt.c.TM2 markers, um
   :header-rows: 1

   * - Place
     - Marker
     - Cause
   * - South VDD pad, ``core_supply[4]``
     - 920.5 to 985.5 by 281.5 to 344.44
     - Strap as wide as the pad's TopMetal2 pin, 65 um, from the pin onto the ring.
   * - North VDD pads, ``core_supply[2]`` and ``[3]``
     - 380.5 to 445.5 and 1620.5 to 1685.5, by 2445.2 to 2508.5
     - The same, 65 um wide.
   * - West and east VSS pads, ``core_supply[0]`` and ``[1]``
     - 300 to 362.08 and 2695.04 to 2758, by 1816.66 to 1854.44
     - Bars 37.78 um wide, as wide as the gap between the VDD straps allowed.

The GDS of r14 (release 1.0) gave the same five markers when run the same way during this work, so both releases carry them. The grid's own straps, the core ring and the fill pass.

Mending
-------

The cause is the strap widths, not the rule. ``flow/pad_straps.tcl`` now splits each north and south VDD strap into three strips of 19.7 um, 3 um apart, and keeps the west and east bars within 28 um around the grid's own bar on the pad. Those changes came after the release commit, so release 1.1's GDS keeps the five markers. The mended layout was built in a working build from the same flow: its DEF has the same components and signal nets as r16, byte for byte, and differs only in the supply straps. On it, sign-off's routing, grid, antenna, parasitics and slack checks gave the results of r16, drc (main rules) and lvs passed, sign-off's ir check read VDD 0.323% and VSS 0.370% at parallel-BIST power (0.319% and 0.358% in r16), and the own IR check read VDD 0.604% and VSS 0.779% at 1.25 times parallel-BIST power. The same extra-rules run on its GDS (``--out build/signoff/drc_extra_slit``, 7,966 s) passed every rule: ``PASS drc 3 of 3 items passed``.
