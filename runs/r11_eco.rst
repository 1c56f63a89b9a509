r11: scan-shift hold ECO
========================

The flow times the layout with test_mode low, so its tree and repairs never see scan shift, where both MII domains run on clk and the tester's inputs arrive 0 to 10 ns after the clock pin. Sign-off's first slack run on the routed design (r10) missed hold and removal in shift only, at every corner:

::

   fail hold/shift/slow_1p08V_125C: -1.8329 ns (at least 0), line_rx_clk[0] to u_core.port[0].u_line_sync.stage[2]$_DFF_PP0_/D; 41 of 25589 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.82801 ns (at least 0), line_rx_data[0] to u_core.u_pw_contexts.pw_rx_late[20]$_DFFE_PP0P_/SCD; 42 of 25589 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.86896 ns (at least 0), rst_n to u_core.u_core_reset_sync.released$_DFF_PN0_/RESET_B; 6 of 9633 endpoints miss

The misses are the tester's inputs into registers on a clock that comes 2 to 2.5 ns after the pad, and scan paths between them. The repair is a scripted round on the routed database (``flow/eco_shift_hold.tcl``, ``make eco``). It reads the shift constraints with both the slow and the fast libraries, takes out the fill cells, repairs hold with a margin of 0.1 ns, routes the changed nets incrementally, places the fill again and writes the fill stage of the flow variant ``eco``, from which the final report and the GDS are made as in the base flow. It times on the placement estimate, since the router's own extraction puts 1.52 pF on each pad pin (``r10_routing.rst``).

Four rounds were needed, each judged by sign-off's slack and electrical checks:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Round
     - Cells added
     - Sign-off
   * - 1: hold repair at 0.1 ns
     - 124
     - shift hold -0.375 ns on line_rx_clk[5], 1 to 4 endpoints; two drivers over 300 fF (337 fF), one of them a delay cell that the repair had put in
   * - 2: tester inputs aimed 0.5 ns early, capacitance repaired after hold
     - 211
     - shift passes, electrical passes; func recovery -0.766 ns on 208 endpoints and setup -0.334 ns into clock-gate enables, all from rst_n, whose tree the repair had padded
   * - 3: rst_n kept out of the repair, reset synchronizer pins padded one by one
     - 213
     - shift removal -0.037 ns (typical) and -0.046 ns (fast) on 6 and 9 reset pins of ``u_spi_regs`` behind the reset mux
   * - 4: every reset pin under the margin padded, with the shortest delay cell behind the mux
     - 392
     - slack 63 of 63 items, electrical 28 of 28

The offset of round 2 is kept for the tester's data inputs: on these paths the placement estimate read hold 0.3 to 0.5 ns better than sign-off's extraction. rst_n stays out of it, because it reaches every register's reset through the reset synchronizer's mux (see the crossings in ``r12_signoff.rst``), and a delay there costs func recovery, which this session does not time.

.. list-table::
   :header-rows: 1

   * - Sign-off slack item
     - Before (r10)
     - Round 4
   * - hold/shift, slow / typical / fast
     - -1.833 / -1.178 / -0.828 ns
     - met
   * - removal/shift, slow / typical / fast
     - -0.869 / -0.562 / -0.372 ns
     - met
   * - func and bist setup, recovery and hold
     - met (setup slack 0.185 ns)
     - met
   * - electrical
     - 28 of 28
     - 28 of 28

The round counts and sign-off results above are on the netlist before the on-demand clocking of the contexts, the loop and the packetizer. That RTL change came in while round 4 was checked, and the whole flow, ECO included, was run again on it for r12.

Not checked here: a multi-mode repair. The ECO times scan shift alone, so its effect on func is seen only at sign-off.
