r02 to r04: global route overflow
=================================

With the larger die and setup repair (r02), timing held at the slow corner but the global route estimate overflowed by 11,957, almost all of it in the channel where the two top jitter buffers and the assembly buffer face each other, and at the inner ends of the channels:

::

   Total          3677430        895906           24.36%            12 / 13 / 11957
   Tightest area (1180.8, 1713.6) (1209.6, 1742.4) um: 136% of what detailed routing can fill

The macro script still used the fixed channels of the smaller core, 130 um and 160 um for the shared one, and left 420 um above the assembly buffer. The channels now share the height that the macros and the bands leave, a north band of 120 um and a shared channel one and a half times as wide as the others (189 and 284 um). That gave r03, with 4,710.

The rest sat at the corner of a jitter-buffer stack next to a TopMetal1 strap. The via stacks from the Metal1 rails up to a 6 um wide TopMetal1 strap close the signal layers below it, and there the vertical capacity fell to 6 tracks in a global-route cell:

::

   violation type: Vertical congestion  capacity:6 usage:9 congestion:3
   bbox = (1288.8000, 1792.8000) - (1296.0000, 1800.0000)

Fixes, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - Channels from the core height (r03)
     - 4,710
   * - Placement density 0.62 in place of 0.55
     - 3,330
   * - Metal2 and Metal3 adjustment 0.55 and 0.4 in place of 0.65 and 0.5
     - 988
   * - Metal2 and Metal3 0.5 and 0.35
     - 492
   * - Routability target of 0.75 of capacity
     - 185
   * - Metal4 and Metal5 0.1 in place of 0.15
     - 139
   * - Row halos 20 um beside and 15 um above and below the macros
     - 58
   * - TopMetal1 straps 2.2 um wide every 40 um in place of 6 um every 60 um
     - 34
   * - North band 120 um in place of 180 um (r04)
     - 2 to 9

Lower densities (0.45, 0.55) and wider side halos (30 um), a partial blockage at the channel mouths and other strap offsets made it worse. The result moves by some tens between placements of nearly the same input, so the last 2 are not yet a margin. In r04 the setup WNS is 1.178 ns in func and bist, set by a jitter buffer's read into its output register, and 20.78 ns in shift; TNS is 0 in every mode.

Not checked yet: detailed routing, and timing with a clock tree, which will take about 3.5 ns from the line and SPI outputs.
