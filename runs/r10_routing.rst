r10: global and detailed route
==============================

The global route first ran with the layer shares that placement planned with (``flow/fastroute.tcl``: Metal2 0.4, Metal3 0.3, Metal4 0.05, Metal5 0.1). After the repair at global route it was four tracks over, then two, on two gcells:

::

   Total          4562247        599945           13.15%             1 /  2 /  4
   comment: capacity:13 usage:14 congestion:1
   bbox = (1778.4000, 1764.0000) - (1785.6000, 1771.2000)

The first lies at the top left corner of the east top jitter buffer, where the clock trunk and the wires to the assembly buffer pass the macro's pin edge, so half the gcell's vertical tracks are blocked. The shares of the sign-off notes for large IHP designs (0.65, 0.5, 0.15, 0.15) gave 47 on the same placement. Each share below was judged on a fresh global route of the same database:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - Overflow after the tree
     - Overflow after repair
   * - 0.4 / 0.3 / 0.05 / 0.1 (placement's)
     - 2
     - 2
   * - 0.35 / 0.3 / 0.0 / 0.0
     - 1
     - not run
   * - 0.3 / 0.25 / 0.0 / 0.05
     - 0
     - 1
   * - 0.25 / 0.25 / 0.0 / 0.05
     - 0
     - 0 to 1
   * - 0.2 / 0.2 / 0.0 / 0.0
     - not run
     - 0

The incremental updates after each repair in the global route stage kept leaving one gcell a track over, also where a fresh route of the repaired netlist had none. The stage now routes with 0.25 / 0.25 / 0.0 / 0.05 (``flow/grt_layers.tcl``), and at its end routes every net once more with 0.2 / 0.2 / 0.0 / 0.0 (``flow/grt_final.tcl``), which stops the flow if any gcell edge has more usage than capacity:

::

   Total          5301925        599875           11.31%             0 /  0 /  0
   final global route: no overflow

The smaller reserve cost the detailed router nothing: it ended with no violation after its fifth pass, in 9 seconds, and antenna repair found nothing left. Fill cells are placed ahead of it (``flow/route_fill.tcl``). Signal wires lie on Metal2 to Metal5 only.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (r09)
     - Global route (r10)
     - Routed, the flow's extraction (r10)
   * - func setup WNS, slow
     - 0.285 ns
     - 0.077 ns
     - -1.302 ns
   * - func setup TNS, slow
     - 0
     - 0
     - -66.554 ns
   * - func hold WNS, slow / fast
     - 0.215 / 0.100 ns
     - 0.229 / 0.100 ns
     - 0.152 / 0.057 ns
   * - shift hold WNS, slow / fast
     - -1.893 / -0.924 ns
     - -1.891 / -0.923 ns
     - -1.885 / -0.838 ns
   * - global-route overflow
     - 4
     - 0
     - 0
   * - router violations
     - not routed
     - not routed
     - 0

The routed func miss is an artefact of the flow's own extraction, which puts 1.52 pF on the pin shape of every pad cell:

::

   *D_NET *28291 1.61992
   4 *86299:pad 1.51897

Behind the board driver that adds about 2 ns to every input and to the clock pad. Sign-off's extraction does not count the pin shape, and its first slack run on this layout gave 0.185 ns of setup slack in every mode and corner. Its misses were hold in scan shift only:

::

   fail hold/shift/slow_1p08V_125C: -1.8329 ns (at least 0), line_rx_clk[0] to u_core.port[0].u_line_sync.stage[2]$_DFF_PP0_/D; 41 of 25589 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.86896 ns (at least 0), rst_n to u_core.u_core_reset_sync.released$_DFF_PN0_/RESET_B; 6 of 9633 endpoints miss
   PASS  electrical   28 of 28 items passed

These go to the ECO of r11. Not checked here: DRC and LVS of the GDS, which the full sign-off run of r12 makes.
