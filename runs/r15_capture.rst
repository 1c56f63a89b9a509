r15: output budget and capture mode
===================================

Run r15 lays out the RTL of r14 with two changes of constraints: the clocked outputs lose their hold demand, and the new mode ``capture`` times ``scan_en`` and takes over the hold ECO. The floorplan, grid and repair settings are those of r14. The run was judged at global route (``make timing-grt``), then routed, repaired and extracted in the working build (``make final timing-routed timing-final``). It was not signed off: run r16 follows it with one change of the estimates.

Output hold budget
------------------

The clocked outputs (``line_tx_*``, ``spi_miso``, ``bist_done``, ``bist_fail``) had ``set_output_delay -min -3.305``, so at the fast corner each had to hold its old value until 3.305 ns after ``clk`` at its pin. The far end takes line data and sync on ``line_tx_clk`` half a line bit after they change, the SPI host takes ``spi_miso`` on its own clock edge, and the BIST flags are levels, so no receiver needs that. The minimum output delay is now 0.0 ns (derivation in the specification, section "Timing budgets"). The timer warns that the minimum lies above the maximum of -3.305 ns, which is intended.

``make output-cones`` counts the cells in the fan-in of each output pad, back to the registers:

.. list-table:: Output cones of the 32 output pads, final layout
   :header-rows: 1

   * - Layout
     - Delay cells
     - Buffers
     - Gates in all
   * - r14
     - 87
     - 64
     - 206
   * - r15
     - 0
     - 37
     - 90

.. list-table:: Flow timing, func, slow corner, ns
   :header-rows: 1

   * - Stage
     - r14
     - r15
   * - Global route, setup WNS
     - -0.188
     - 0.945
   * - Routed and extracted, setup WNS
     - 0.230
     - 0.226
   * - Worst output path, setup
     - 0.230 (``line_tx_data[1]``)
     - over 2 ns

The outputs left the top of the setup list, but the period's slack did not grow: the SPI read-back path took their place at 0.226 ns, 0.068 ns below its r14 figure. At global route the flow read that path at 1.391 ns. On the same path the extraction reads the nets ``_35859_`` and ``_47707_`` at 0.139 and 0.113 pF where global route estimated 0.092 and 0.096 pF. Over every seventh signal net above 5 fF the slow extraction reads 17% more wire capacitance than the estimate (21% on nets above 30 fF, median 6%). The repairs before routing stop at 0.05 ns of estimated slack, so a path that the estimate reads 1 ns too well is never repaired. A sizing pass on the routed parasitics (``repair_timing -setup -sequence size``) changed no cell. Run r16 scales the estimates instead.

Capture mode
------------

``constraints/capture.sdc`` holds ``test_mode`` at 1 and leaves ``scan_en`` free. ``constraints/tester.sdc`` now holds the tester's clocks, port budgets (``scan_en`` among the inputs) and derates for both shift and capture. In capture ``scan_en`` is timed from the tester's edge to every scan enable and to every bank gate that it opens, in the MII domains too, which ``clock_mux`` puts on ``clk``.

Before the ECO, capture and shift gave the same hold figures at both corners (-2.040 ns and -65.234 ns TNS at slow, -0.888 and -28.960 ns at fast). The worst of capture's own paths, ``scan_en`` to the scan enables (``SCE``), met hold by 0.32 ns at fast, because the flow already times ``scan_en`` from the clock edge to build its tree. What capture adds is therefore checked rather than repaired.

The ECO (``flow/eco_test_hold.tcl``) now reads capture's constraints alone. Shift's case analysis on ``scan_en``, read into the same session, would hide every path that capture adds, and capture times every shift path too, since the kit's scan flop times D and the scan input without a condition on its enable. Capture's files are part of the ECO's key. It took 611 and 72 delay cells and no reset pin, and every mode and corner met hold after it (0.094 ns at fast in func, shift and capture).

Not run
-------

Sign-off, the GDS, the own checks and the views were not run on r15.
