r01: first placement of the full core
=====================================

The first synthesis of the whole core gave 64,605 standard cells (60,325 without buffers) and 1.07 mm2 of cell area, with 12,229 registers. The plan had counted on 0.55 mm2. In the planned 2.80 by 2.56 mm die the placed design came to 72.7% of the core against the specification's 52%:

::

   FAIL utilization: 72.7% of the core (cells and macros), target 45% to 62%

Placement was not timing driven and had no setup repair, so weak cells drove long wires across the spread core and the slow corner missed by 8 ns:

::

   _080772_/Y (sg13g2_a22oi_1)   cap 0.140 pF  slew 1.814 ns  delay 1.454 ns
   u_core.port[0].u_line_tx.port_byte[2]$_DFFE_PN0P_/D   slack -8.010 (VIOLATED)

The placed-design check also failed, on the eight scan output muxes that the stitch had just added:

::

   FAIL: supply pin scan_mux_0/VDD is unconnected

Fixes:

- The die is sized from this synthesis: 1.07 mm2 of cells and 1.40 mm2 of macros at 52% give a core of 2,316.96 by 2,048.76 um inside a 3,058 by 2,790 um die, with the same 370 um inset.
- Global placement is timing driven, and setup is repaired after legalization (``flow/place_repair.tcl``).
- The stitch joins its new cells to the supply nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (r02)
   * - Die
     - 2.80 x 2.56 mm
     - 3.058 x 2.790 mm
   * - Utilization
     - 72.7%
     - 57.1%
   * - Setup WNS, func
     - -8.010 ns
     - 1.200 ns
   * - Setup TNS, func
     - -4103.3 ns
     - 0

Synthesis infers no register-bank clock gates: with ``set_clock_gating -cells sg13g2_slgcp_1`` it reports ``no clock gates: no enable can be taken`` for the whole chip, while the same units synthesized alone take hundreds of gates. The enable multiplexers in front of the registers (about 14,700 a22oi cells and their inverters) are therefore still in the netlist, and the specification's 90% of flops behind clock gates is not met. This is open.
