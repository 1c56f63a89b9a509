Runs
====

Every figure is taken at the slow corner (slow_1p08V_125C) by ``make timing`` (``make timing-cts``, ``timing-grt`` and ``timing-routed`` for the later stages) and ``make congestion``: on the placed design with wires estimated from placement and ideal clocks, after the clock tree with propagated clocks, and once routed with the router's own extraction until r13. From r14 on the routed figures come from an extraction of the final DEF that equals sign-off's (see the record of r14). Rows marked sign-off are sign-off's own figures, with its extraction. Overflow is the total of the global route, the estimate for placed runs. DRC is the router's violation count until r12, and from r12 on the kit's deck. Area is the die, and utilization is cells and macros over the core. Hold is the worst of func and bist at both corners; shift hold, which the flow does not repair, is given in the records. From r15 on the shift column is the worst of shift and capture.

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
   * - `r08 <r08_clock_tree.rst>`_
     - clock tree
     - 0.22 / 0.22 / not run
     - 0
     - 0.100
     - not run
     - not routed
     - 3.058 x 2.790 mm, 54.0%
   * - `r09 <r08_clock_tree.rst>`_
     - clock tree
     - 0.285 / 0.285 / 17.346
     - 0
     - 0.100
     - not run
     - not routed
     - 3.058 x 2.790 mm, 54.2%
   * - `r10 <r10_routing.rst>`_
     - global route
     - 0.077 / 0.077 / 17.138
     - 0
     - 0.100
     - 0 (4 before)
     - not routed
     - 3.058 x 2.790 mm, 54.2%
   * - `r10 <r10_routing.rst>`_
     - routed
     - -1.302 / -1.302 / 16.011
     - -66.554
     - 0.057
     - 0
     - 0
     - 3.058 x 2.790 mm, 54.2%
   * - `r10 <r10_routing.rst>`_
     - routed, sign-off
     - 0.185 (all modes)
     - 0
     - shift -1.833
     - 0
     - 0
     - 3.058 x 2.790 mm
   * - `r11 <r11_eco.rst>`_
     - ECO, sign-off
     - met (all modes)
     - 0
     - met (shift too)
     - 0
     - 0
     - 3.058 x 2.790 mm
   * - `r12 <r12_signoff.rst>`_
     - ECO, sign-off
     - 0.154 / 0.154 / 17.687 (fast removal -0.044 before the second pass)
     - 0
     - 0.054 (shift 0.008)
     - 0
     - 0 (router); 29 in the kit's deck, all density and fill coverage; LVS clean
     - 3.058 x 2.790 mm, core 2.317 x 2.049 mm
   * - `r13 <r13_full_pass.rst>`_
     - sign-off
     - 0.295 / 0.295 / 17.508
     - 0
     - 0.047
     - 0
     - 0
     - 3.058 x 2.790 mm, 53.7%
   * - `r14 <r14_closure.rst>`_
     - sign-off, recorded
     - 0.220 / 0.220 / 17.508
     - 0
     - 0.069 (shift 0.073)
     - 0
     - 0; LVS clean
     - 3.058 x 2.790 mm, 53.8%
   * - `r15 <r15_capture.rst>`_
     - routed
     - 0.226 / 0.226 / 19.349
     - 0
     - 0.094 (capture 0.094)
     - 0
     - 0 (router)
     - 3.058 x 2.790 mm, not measured
   * - `r16 <r16_release11.rst>`_
     - sign-off, recorded
     - 0.980 / 0.980 / 19.666 (capture 19.666)
     - 0
     - 0.093 (shift and capture 0.053)
     - 0
     - 0; LVS clean
     - 3.058 x 2.790 mm, 54.1%
   * - `r17 <r17_release12.rst>`_
     - sign-off of the ECO's layout, recorded (third try)
     - 0.980 / 0.980 / 19.659 (capture 19.659)
     - 0
     - 0.093 (shift and capture 0.052)
     - 0
     - 0, extra rules included; LVS clean
     - 3.058 x 2.790 mm, 54.2%
   * - `r18 <r18_release13.rst>`_
     - sign-off of the ECO's layout, recorded; layouts equal r17's
     - 0.980 / 0.980 / 19.659 (capture 19.659)
     - 0
     - 0.093 (shift and capture 0.052)
     - 0
     - 0, extra rules included; LVS clean
     - 3.058 x 2.790 mm, 54.2%
   * - `r19 <r19_repairs.rst>`_
     - sign-off of the repaired RTL's own layout, recorded; gate-level runs timed out
     - 0.761 / 0.761 / 19.388 (capture 19.388)
     - 0
     - 0.084 (shift and capture 0.031)
     - 0
     - 0, extra rules included; LVS clean
     - 3.058 x 2.790 mm, 55% with macros
   * - `r21 <r21_mends.rst>`_
     - sign-off of the mended RTL's own layout, recorded; SIGNOFF OPEN, only the top-layer tool row open
     - 0.952 / 0.952 / 18.935 (capture 18.935)
     - 0
     - 0.091 (shift and capture 0.056)
     - 0
     - 0, extra rules included; LVS clean
     - 3.058 x 2.790 mm, 55% with macros
   * - `r22 <r22_bench.rst>`_
     - sign-off of r21's RTL with the bench's new destination cases, recorded; every recorded figure equals r21's; SIGNOFF OPEN, only the top-layer tool row open
     - 0.952 / 0.952 / 18.935 (capture 18.935)
     - 0
     - 0.091 (shift and capture 0.056)
     - 0
     - 0, extra rules included; LVS clean
     - 3.058 x 2.790 mm, 55% with macros
   * - `r23 <r23_ring_space.rst>`_
     - sign-off of the core ring with its wires 5 um apart and the own deck of the wide TopMetal2 space, recorded; SIGNOFF OPEN, only the top-layer tool row open; the pattern check caught 120 of 121 injected faults
     - 1.156 / 1.156 / 19.372 (capture 19.372)
     - 0
     - 0.094 (shift and capture 0.046)
     - 0
     - 0, extra rules and TM2.bR included; LVS clean
     - 3.058 x 2.790 mm, 55% with macros
   * - `r24 <r24_scan_enable.rst>`_
     - sign-off of r23's layout, rebuilt unchanged, with the pattern check's scan multiplexers given their inputs' value after a direct load, recorded; every recorded figure equals r23's; SIGNOFF OPEN, only the top-layer tool row open; every own check passed, 121 of 121 injected faults caught
     - 1.156 / 1.156 / 19.372 (capture 19.372)
     - 0
     - 0.094 (shift and capture 0.046)
     - 0
     - 0, extra rules and TM2.bR included; LVS clean
     - 3.058 x 2.790 mm, 55% with macros

Runs r01 to r04 placed a netlist without register-bank clock gates, at NUM_PW 12 (r01) and 8; from r05 on the netlist has them.

Hold is repaired after the clock tree, so the hold column of the placed runs shows what that step starts from. The worst of it is the memories' 0.88 ns input hold time at the slow corner.

From r09 on the netlist has the jitter buffer's shifted lane mask, and r12 the on-demand clocking of the contexts, the loop and the packetizer.

Records of other runs: `p01 <p01_partial_load_power.rst>`_ and `p02 <p02_power_activity.rst>`_ (power, p02 with p03 on r14, p04 on r16, p05 on r17, p06 on r21 and p07 on r23), `c01 <c01_checks_fail.rst>`_ (the own checks' planted faults on r13), `a01 <a01_shared_transmit.rst>`_ (recovered clock behind a shared MII), `rel1 <rel1_release.rst>`_ (the release run of sign-off on r14), `d01 <d01_extra_rules.rst>`_ (the kit's extra DRC rules on the release GDS of r16), `rel11 <rel11_release.rst>`_ (the release run of sign-off on r16), `e01 <e01_bench_patch.rst>`_ (the release 1.2 bench patch on the frozen and the patched RTL), `e02 <e02_eco_layout.rst>`_ (the functional ECO of release 1.2 on the routed layout, with its tries), `v01 <v01_views_pessimistic.rst>`_ (hand-off views never more optimistic than sign-off), `rel12 <rel12_release.rst>`_ (the release run of sign-off on r17's ECO layout), `t01 <t01_test_patterns.rst>`_ (stuck-at scan patterns for r17's final netlist, with their simulation) `rel13 <rel13_release.rst>`_ (the release run of sign-off on r18's ECO layout) and `ci01 <ci01_ci_time.rst>`_ (``make ci`` brought within 20 minutes).
