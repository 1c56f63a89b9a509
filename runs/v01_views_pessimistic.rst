v01: Liberty views no more optimistic than sign-off
===================================================

The Liberty views of release 1.1 (run r16) met sign-off within 1% at every port figure, but the comparison accepted a difference either way, and at the slow corner 67 of the 105 figures lay on the optimistic side, by up to 0.026 ns (``line_tx_data[3]``'s latest arrival). Run v01 finds the cause, aligns the views so that no figure is more optimistic than sign-off's or the layout's own, and makes ``make views-compare`` fail on any optimistic figure.

The run used a working build that holds the final layout of the flow after release 1.1, whose signal nets equal r16's and which differs only in the supply pad straps, with the final parasitics extracted again from it. The reference is the func timing of r16's whole sign-off run at each corner. The views and their checks ran with:

::

    make -o build/flow/pwe_chip.gds views views-compare views-compare-fails THREADS=4

``-o`` holds the final GDS, because the checkout left ``flow/gds_seal.py`` and ``flow/gds_fill.py`` newer than it without changing their content. No layout stage ran.

Cause
-----

Before the change, the new comparison, run on views written the old way from the same build, fails at every corner:

::

    views-compare slow_1p08V_125C: 105 port figures, 70 optimistic (worst 0.02638 ns), most pessimistic 0.07%, 70 failed (limits: none optimistic, 1% pessimistic)
    views-compare typ_1p20V_25C: 105 port figures, 52 optimistic (worst 0.01029 ns), most pessimistic 0.16%, 52 failed (limits: none optimistic, 1% pessimistic)
    views-compare fast_1p32V_m40C: 105 port figures, 92 optimistic (worst 0.00555 ns), most pessimistic 0.01%, 92 failed (limits: none optimistic, 1% pessimistic)

The record of r16 counted 67 at slow, from differences printed to three decimals. Two causes add up.

The first is the point at which the views were aligned. Each arc of the writer's model was moved onto the layout's port slack timed with ideal input edges, but the views are compared and used with the board drivers of the func constraints (``sg13g2_buf_4``, 0.40 ns of slew at ``clk``). The model does not follow the slew at ``clk`` as the layout does. At 0.3 ns on ``clk`` alone, the slow view gained 0.009 ns of slack at the asynchronous inputs, whose bound ignores clock latency and whose layout slack does not move, and lost only 0.005 ns at ``bist_done`` where the layout lost 0.010 ns. With the drivers the old slow view was therefore up to 0.010 ns optimistic against the layout's own timing (69 of 136 figures), although it met the layout exactly at ideal edges.

The second is the timer. The layout's own timing and sign-off's differ a little in delay calculation, either way. The largest difference is on ``line_tx_data[3]`` at slow, 0.022 ns (slack 2.5550 against sign-off's 2.5331 ns), where the layout's timer reads a faster slew on one lightly loaded net. The path as each timer reports it on the same parasitics (cap, slew, delay, arrival), the second timed with sign-off's timer outside the sign-off command, which gives sign-off's slack:

::

    layout's timer   0.0058  0.1002  0.2119  3.4201 ^ _31362_/Y (sg13g2_nor2b_1)
                     0.0649  0.1755  0.1992  3.6195 v rebuffer21035/Y (sg13g2_inv_2)
    sign-off's timer 0.0058  0.1287  0.2119  3.4202 ^ _31362_/Y (sg13g2_nor2b_1)
                     0.0649  0.1817  0.2169  3.6373 v rebuffer21035/Y (sg13g2_inv_2)

The old view lay 0.004 ns on the optimistic side of the layout there, so 0.026 ns on that of sign-off. The MII inputs' hold figures differ between the timers by 0.006 ns in the same direction.

Fix
---

``flow/write_views.tcl`` now times the model exactly as the comparison times a view (as the one instance of a wrapper, under the func constraints in full with their board drivers, the view's instance free of derates) and moves each arc onto the layout's slack under the same drivers. Where sign-off's last whole run gives a port a smaller worst slack at the corner, the port's worst figure goes to sign-off's (65 figures at slow, 62 at typ and 64 at fast). Each target lies one step of the tables' five decimals (0.00001 ns) below, and every moved value is rounded away from optimism, so that neither rounding nor the timer's single precision can leave a figure optimistic. A view now needs sign-off's timing at its corner, and ``make views`` stops with ``no sign-off timing at ...`` without it, as it did when pointed at an empty folder.

``scripts/compare_views.tcl`` now works on the slack that the view lacks against the reference. A figure fails when the view's slack is larger by any amount, or smaller by over 1% of the figure.

Results
-------

.. list-table:: Liberty views against sign-off, 105 figures per corner, run v01
   :header-rows: 1

   * - Corner
     - Optimistic figures, before / after
     - Worst optimistic figure, before
     - Most pessimistic figure, before
     - Most pessimistic figure, after
   * - slow_1p08V_125C
     - 70 / 0
     - 0.0264 ns, ``line_tx_data[3]`` max
     - 0.0050 ns (0.07%), ``spi_miso`` min
     - 0.0012 ns (0.03%), ``line_tx_clk[3]`` max
   * - typ_1p20V_25C
     - 52 / 0
     - 0.0103 ns, ``line_tx_data[3]`` max
     - 0.0056 ns (0.16%), ``mii_rxd[2]`` max
     - 0.0013 ns (0.02%), ``line_tx_data[7]`` max
   * - fast_1p32V_m40C
     - 92 / 0
     - 0.0056 ns, ``line_tx_data[3]`` max
     - 0.0005 ns (0.01%), ``line_tx_clk[0]`` max
     - 0.0009 ns (0.02%), ``line_tx_clk[0]`` max

.. list-table:: Liberty views against the layout's own timing, 136 figures per corner, run v01
   :header-rows: 1

   * - Corner
     - Optimistic figures, before / after
     - Worst optimistic figure, before
     - Most pessimistic figure, after
   * - slow_1p08V_125C
     - 69 / 0
     - 0.0098 ns, ``rst_n`` max on ``clk``
     - 0.0219 ns (0.24%), ``line_tx_data[3]`` max
   * - typ_1p20V_25C
     - 67 / 0
     - 0.0022 ns, ``rst_n`` max on ``clk``
     - 0.0101 ns (0.18%), ``line_tx_data[3]`` max
   * - fast_1p32V_m40C
     - 78 / 0
     - 0.0012 ns, ``rst_n`` max on ``clk``
     - 0.0052 ns (0.14%), ``line_tx_data[3]`` max

The least pessimistic figure at every corner lies 0.00001 ns from its target, the step given above. After the change:

::

    views-compare slow_1p08V_125C: 105 port figures, 0 optimistic (worst 0.00000 ns), most pessimistic 0.03%, 0 failed (limits: none optimistic, 1% pessimistic)
    views-compare typ_1p20V_25C: 105 port figures, 0 optimistic (worst 0.00000 ns), most pessimistic 0.02%, 0 failed (limits: none optimistic, 1% pessimistic)
    views-compare fast_1p32V_m40C: 105 port figures, 0 optimistic (worst 0.00000 ns), most pessimistic 0.02%, 0 failed (limits: none optimistic, 1% pessimistic)

``make views-compare-fails`` caught all three planted faults. The new one, ``tests/cases/views_arc_optimistic.tcl``, takes 0.005 ns off the late clock-to-output tables of ``line_tx_data[3]`` in the slow view. Against sign-off it fails there alone, while the unchanged view passes:

::

    good_signoff view: exit 0, views-compare slow_1p08V_125C: 105 port figures, 0 optimistic (worst 0.00000 ns), most pessimistic 0.03%, 0 failed (limits: none optimistic, 1% pessimistic)
    short view: exit 1, views-compare slow_1p08V_125C: 105 port figures, 1 optimistic (worst 0.00499 ns), most pessimistic 0.03%, 1 failed (limits: none optimistic, 1% pessimistic)
    line_tx_data[3]  max                  9.201      9.206    -0.00499    -0.05%  optimistic  FAIL

The arc made 5% longer (``line_tx_data[0]``, 4.66%) and the view without ``rst_n``'s internal pin still fail against the layout's own timing.

Not checked
-----------

- The views are exact at the board drivers only. With ``sg13g2_buf_1`` on ``clk`` in place of ``sg13g2_buf_4``, 56 of the 136 slow figures came out optimistic against the layout's own timing, by up to 0.011 ns, and with ``sg13g2_buf_16`` 26 did, by up to 0.0013 ns. The integration notes give this as a limit.
- The sign-off reference is r16's. No whole sign-off run was made on this layout, whose signal nets equal r16's.
- The GDS, LEF and netlist views were not changed. The bist mode is still not modeled.
