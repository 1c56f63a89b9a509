r08 and r09: the clock tree
===========================

The tree is built on the placement of r07 (and, from r09 on, on the netlist with the jitter buffer's shifted lane mask). Before the tree, ``flow/cts_roots.tcl`` stands the 16 gates of ``u_core.u_clock_control`` in two rows of eight around the core centre, each with the flop that drives its enable in the next row out. The inferred bank gates stay where placement put them. Leaf clusters hold eight sinks at most, for the kit's fanout limit, and skew is bounded at 0.35 ns. After the tree, ``flow/cts_repair.tcl`` reads the layout constraints again, propagates the clocks and repairs setup and hold (hold margin 0.1 ns, for the memories' 0.88 ns input hold).

The first tree (r08) had buffers every 100 um on the trunk, which the builder widened to 151 um. It came out 47 levels deep, with 6,911 clock cells for 10,838 sinks, and the latest register at 4.50 ns at the slow corner, board driver and pad included:

::

   Latency 3990.8 - 4294.5 ps, skew 303.7 ps, largest slew at a register 85.9 ps
   3.72    4.50 latency
           0.78 skew

The path to a port register showed why: 27 stages from the pad to the root gate at the centre, five of them plain delay to balance the gated branches, then 14 short stages of small inverters behind the gate. Ungated registers such as the receive FIFO's synchronizers got 35 stages of padding to match.

Each trial below rebuilt the tree on the same placement, with the latest and the mean register arrival by the placement estimate, board driver included:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Latest (ns)
     - Mean (ns)
     - Clock cells
   * - buffers every 100 um, skew 0.35 ns (r08)
     - 4.50
     - 4.35
     - 6,911
   * - 100 um, skew 0.8 ns
     - 4.36
     - 4.23
     - 7,665
   * - 100 um, skew 0.35 ns, wide wires on every level
     - 4.25
     - 4.13
     - 7,530
   * - 300 um, skew 0.35 ns
     - 3.20
     - 3.08
     - 5,755
   * - 300 um, skew 0.25 ns
     - 3.15
     - 3.05
     - 5,789
   * - 450 um, skew 0.35 ns
     - 2.99
     - 2.89
     - 5,405
   * - 600 um, skew 0.35 ns (r09)
     - 2.86
     - 2.74
     - 5,397

Longer trunk stages cut the insertion delay by 1.6 ns. ``CTS_BUF_DISTANCE`` is therefore 600. On the r09 netlist the project's insertion check gives 2.239 ns at the slow corner, pad included and the board driver's 0.30 ns left out, against the specification's 3.5 ns. With extracted wires it is given in the sign-off record (r12).

.. list-table::
   :header-rows: 1

   * - Figure (r09, after the tree and its repair)
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - func and bist setup WNS
     - 0.285 ns
     - 5.212 ns
   * - func and bist hold WNS
     - 0.215 ns
     - 0.100 ns
   * - shift setup WNS
     - 17.346 ns
     - 23.828 ns
   * - shift hold WNS
     - -1.893 ns
     - -0.924 ns

TNS is 0 in func and bist. The shift misses are tester inputs and scan paths into registers on the late clock, which the flow does not time, since it holds test_mode low. They are repaired by the ECO of r11.

The builder put no tree on the pad nets of clk, mii_tx_clk and mii_rx_clk, and built the MII trees below the clock muxes as part of the clk tree, since the muxes pass clk in test mode. Every clock net behind a gate got buffers, so no clock was left without a tree, and no ``insert_buffer`` was needed. The scan_en tree from placement stands.

Not checked here: the insertion delay with extracted wires, which r12 measures.
