c01: own checks on their planted faults, on r13
===============================================

``make -k checks-fail THREADS=2`` ran every planted-fault target of the own checks on the final netlist and the ECO's final database of r13 (``build/flow/results/ihp-sg13g2/pwe_chip/eco/6_final.odb``, MD5 ``b1192e035d6ae6bc216641480bd4642f``, and ``build/flow/pwe_chip_final.v``, MD5 ``951df7863088be87da52244d88eb9641``). The database was the same before and after the run. A later database needs its own run. The whole run took 4 min 19 s, most of it in the gate-level simulations of the power case. These ran on two threads, because the own checks now hand ``THREADS`` to the simulator script, whose default is four.

Each check failed on every bad input, and make ended with status 0.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Bad input
     - Result
   * - ``check-gating-fails``
     - one flop in three gated; a netlist with behavioral code
     - 33.3% against at least 90%; cannot run
   * - ``check-insertion-fails``
     - clock pad arc of 4 ns; a clock that the constraints do not create
     - 6.499 ns against 3.5 ns; cannot run
   * - ``check-top-layer-fails``
     - a TopMetal2 wire on net ``_00001_``; a TopMetal2 shape of port ``bist_done`` at the core centre; no database
     - one shape off the bond pads, each; cannot run
   * - ``check-scan-fails``
     - scan input of the first flop of a chain tied low
     - chain 7 broken, pattern lost
   * - ``check-bist-fails``
     - one BIST data bit held low
     - BIST by pin and by register failed
   * - ``check-power-fails``
     - port root gates held open
     - idle 77.3% (at most 15%), partial 84.6% (at most 40%)
   * - ``check-ir-fails``
     - twenty times the full-load power; the strap of ``core_supply[2].u_vdd`` removed; no activity file
     - VDD 6.557%, VSS 8.400%; the pad named; cannot run

The lines that the targets printed:

::

   gated flops: 1 of 3 (33.3%), target at least 90%
   GATING FAIL (0 s)
   GATING FAIL: cannot run: unreadable netlist text at line 11: '@(posedge clk) if (enable) q <= d;\nendmo'
   gating check: both bad inputs failed
   max 6.499 ns, mean 6.379 ns, min 6.034 ns, limit 3.500 ns
   INSERTION FAIL: max insertion 6.499 ns over 3.500 ns
   INSERTION FAIL: cannot run: no clock core_clk in the constraints
   insertion check: both bad inputs failed
     net _00001_: wire TopMetal2 at 1374.69 688.50 1476.69 690.50
   TOP LAYER FAIL: 1 signal wires, vias or port shapes above Metal5 off the bond pads
     port bist_done: TopMetal2 shape at 1528.56 1394.82 1598.56 1464.82 on no bond pad of its net
   TOP LAYER FAIL: 1 signal wires, vias or port shapes above Metal5 off the bond pads
   TOP LAYER FAIL: cannot run: no database build/checks/no_such_database.odb
   top-layer check: all three bad inputs failed
   read build/checks/scan_bad/broken.v: 58270 instances
   chain 7: broken: u_core.port[0].u_jitter_buffer.access_addr[0]$_DFFE_PN0P_ loads a constant in this mode
   7      line_rx_data[6] line_tx_data[6]       -        -  broken, pattern lost
   SCAN FAIL: chains 7 (13 s)
   scan check: the broken chain failed
   [70.020 us] ERROR: BIST by pin failed
   [74.990 us] ERROR: GLOBAL_STATUS after BIST reads 00000006, expected 00000002 under mask 00000007
   [79.960 us] ERROR: BIST_RESULT reads 00000001, expected 00000000 under mask 000003ff
   [129.400 us] ERROR: BIST by register failed
   BIST check: the stuck data bit failed
   partial       10.357   84.6%      0.033    0.794    11.184  ports 1 and 2 at full load, the other six unprovisioned
   idle           9.466   77.3%      0.024    0.013     9.503  nothing provisioned and no frame on the MII
   idle 77.3% of full load (at most 15%): MISSED
   partial load 84.6% of full load (at most 40%): MISSED
   POWER FAIL
   power check: open port gates missed the idle ratio
   workload VDD: worst drop 70.81 mV (6.557% of 1.08 V) at clkbuf_leaf_3__00874_,VDD,Metal1,1354.3200,1001.1920 over 212900 pins, limit 2.0%
   workload VSS: worst drop 90.72 mV (8.400% of 1.08 V) at clkbuf_6_1__f__00871_,VSS,Metal1,1749.5570,1383.7820 over 212890 pins, limit 2.0%
   IR FAIL: workload: VDD pad core_supply\[0\].u_vdd.u_cell without a strap, VDD pad core_supply\[1\].u_vdd.u_cell without a strap, VDD 6.557%, VSS 8.400%
   applying tests/cases/ir_strap_removed.tcl
   removed 1 VDD grid shapes on core_supply\[2\].u_vdd.u_cell
   IR FAIL: workload: VDD pad core_supply\[0\].u_vdd.u_cell without a strap, VDD pad core_supply\[1\].u_vdd.u_cell without a strap, VDD pad core_supply\[2\].u_vdd.u_cell without a strap
   IR FAIL: cannot run: no SAIF tests/cases/no_such_activity.saif
   IR check: all three bad inputs failed

Top-layer check
---------------

The sign-off item for the top routing layer counts the 72 signal ports as nets above Metal5, because their shapes are the bond pads' TopMetal2, so it stays open as a ``tool:`` row. ``make check-top-layer`` covers the same rule on the final database. On r13 it passes:

::

   signal and clock nets routed: 56903, wire and via shapes: 982114
   signal ports: 72, shapes above Metal5: 72, on their own bond pads: 72
   supply port shapes above Metal5, not counted: 255
   TOP LAYER PASS: 982114 signal shapes on Metal5 or below, 72 port shapes on bond pads

IR check fed at each pad's own strap
------------------------------------

``make check-ir`` now feeds each supply pad only at a grid wire of its own net that overlaps the pad's own supply pin inside the pad, on the pin's layer, or on the layer above with a via between them. Before, it took the nearest joint of the grid with any pad's supply pin within 200 um. That joint could lie on a neighbouring pad, 79 to 96 um away on r13, and the pad ring's rails between the two are not solved. On r13 the check fails, and it names the west and east VDD pads:

::

   IR FAIL: workload: VDD pad core_supply\[0\].u_vdd.u_cell without a strap, VDD pad core_supply\[1\].u_vdd.u_cell without a strap
   IR FAIL: bist: VDD pad core_supply\[0\].u_vdd.u_cell without a strap, VDD pad core_supply\[1\].u_vdd.u_cell without a strap

The west and east VSS pads pass. On each, one of the grid's TopMetal2 bars from the pad row to the core ring lands on the pad's TopMetal1 supply pin (at y = 1,827.0 to 1,840.3 um), with TopVia2 arrays at both ends, and it counts as the pad's own strap. The fix is a strap of its own for each west and east supply pad, drawn in the pad-strap step of the floorplan. The check must be rerun on the first final database that has them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - r13, 1.25 times the power
     - Nearest joint within 200 um (before)
     - Own straps only (after)
   * - Full load, VDD
     - 0.275%, 5 pads fed
     - 0.328%, 3 pads fed, FAIL
   * - Full load, VSS
     - 0.420%, 5 pads fed
     - 0.420%, 5 pads fed
   * - Parallel BIST, VDD
     - 0.519%, 5 pads fed
     - 0.836%, 3 pads fed, FAIL
   * - Parallel BIST, VSS
     - 0.677%, 5 pads fed
     - 0.677%, 5 pads fed

Not checked
-----------

- ``make checks`` was not rerun as a whole in c01. Only ``check-top-layer`` and ``check-ir`` ran on their good inputs.
- The IR cases read the full-load activity that ``check-power`` had written for r13 before c01 (``build/checks/power/workload_window.saif``). That activity was not regenerated.
- On r13 the heavy-load case and the strap case of ``check-ir-fails`` also name the two unstrapped VDD pads. The strap case passes only when ``core_supply[2].u_vdd`` is named, so the planted fault is seen even on r13.
- The planted cases of the new IR rule were checked on r13 alone. The positive case was tried once on the loaded r13 database, without saving it: a TopMetal2 bar drawn from the pin of ``core_supply[0].u_vdd`` to the core ring was taken as its strap. A west VSS bar whose pad-end via was taken away was not.
