Runs
====

Every figure is taken at the slow corner (slow_1p08V_125C) on the placed design, with wires estimated from placement and ideal clocks, by ``make timing`` and ``make congestion``. Overflow is the total of the global route estimate under the layer adjustments of the layout settings. No run has been routed yet, so no run has a DRC count. Area is the die, and utilization is cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 10 9 10 7 22

   * - Run
     - Stage
     - Setup WNS (ns), func / bist / shift
     - Setup TNS (ns), func
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_core.rst>`_
     - placed
     - -8.010 / -8.010 / 17.624
     - -4103.3
     - -0.663
     - not run
     - not routed
     - 2.80 x 2.56 mm, 72.7%
   * - `r02 <r02_congestion.rst>`_
     - placed
     - 1.200 / 1.200 / 21.557
     - 0
     - -0.560
     - 11,957
     - not routed
     - 3.058 x 2.790 mm, 57.1%
   * - `r03 <r02_congestion.rst>`_
     - placed
     - 0.504 / 0.504 / 20.178
     - 0
     - -0.596
     - 4,710
     - not routed
     - 3.058 x 2.790 mm, not measured
   * - `r04 <r02_congestion.rst>`_
     - placed
     - 1.178 / 1.178 / 20.782
     - 0
     - -0.553
     - 2
     - not routed
     - 3.058 x 2.790 mm, 53.9%
   * - `r05 <r03_gated_netlist.rst>`_
     - placed
     - 1.135 / 1.135 / 20.234
     - 0
     - -0.641
     - 208
     - not routed
     - 3.058 x 2.790 mm, 52.4%
   * - `r06 <r03_gated_netlist.rst>`_
     - placed
     - 1.149 / 1.149 / 20.292
     - 0
     - -0.568
     - 9
     - not routed
     - 3.058 x 2.790 mm, 52.4%
   * - `r07 <r03_gated_netlist.rst>`_
     - placed
     - 1.094 / 1.094 / 20.703
     - 0
     - -0.633
     - 0
     - not routed
     - 3.058 x 2.790 mm, 52.4%

Runs r01 to r04 placed a netlist without register-bank clock gates, at NUM_PW 12 (r01) and 8; from r05 on the netlist has them.

Hold is repaired after the clock tree, so the hold column shows what that step starts from. The worst of it is the memories' 0.88 ns input hold time at the slow corner.
