r05 to r07: the gated netlist
=============================

Synthesis now turns register enables into clock gates, since test_mode is timed in the layout constraints, and NUM_PW is 8. The netlist has 39,908 standard cells (38,710 without buffers), 0.85 mm2, with 10,817 flops and 1,965 clock gates. Placed with the settings of r04 (r05), the core came to 52.4%, and setup held, but the global route estimate rose from 2 to 208, now as vertical overflow at the inner top corners of the jitter-buffer stacks:

::

   Total          4224336        619506           14.67%             2 /  6 / 208
   26 violation type: Horizontal congestion
   151 violation type: Vertical congestion

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - r05
     - 208
   * - TopMetal1 straps every 60 um in place of 40
     - 70
   * - Metal4 adjustment 0.05 in place of 0.1
     - 57
   * - Row halos 30 um beside the macros in place of 20
     - 55
   * - Metal2 and Metal3 adjustment 0.4 and 0.3 in place of 0.5 and 0.35 (r06)
     - 9
   * - Shared channel under the assembly buffer twice as high as the others, 340 um against 170 um (r07)
     - 0

A routability target of 0.65 (89), a Metal2 adjustment of 0.35 (38) and a north band of 80 um (320) were worse. The flow gives the same result for the same inputs, and a fresh checkout reproduced r06 exactly, but small changes of the netlist have moved the overflow by tens to hundreds. In r06 the last gcells over capacity sat beside the inner top corners of the stacks, where the wires to the assembly buffer and the MII logic pass. r07 gives the channel that the top jitter buffers share with the assembly buffer twice the height of the others, and the estimate then has no overflow:

::

   Total          4562247        557762           12.23%             0 /  0 /  0

In r07 the worst setup path in func and bist is the assembly buffer's read into its output register (slack 1.094 ns), then the asynchronous bound from rst_n (1.347 ns); shift has 20.70 ns. TNS is 0 in every mode. The placed netlist is proved equal to the RTL with scan_en and test_mode low, the early sign-off checks pass in every mode and corner, and the floorplan check passes all 15 of its checks.

Not checked yet: detailed routing, the clock tree and hold repair, and the IR drop of the narrower TopMetal1 straps.
