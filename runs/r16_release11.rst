r16: estimates scaled to the extraction, release 1.1
====================================================

Run r16 takes the constraints of r15 and changes one thing in the layout: the wire parasitics that placement, the clock tree and the repairs estimate before routing. It was judged in the working build first (flow timing on the extracted wires, sign-off ``--only timing,crossings``, the own checks and the views), then rebuilt and signed off from a clean checkout with ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. The layout in that run is byte for byte the one judged before it (same DEF, netlist and slow SPEF). The RTL is unchanged (frozen at edb0f2b), and so are the die, pad ring, floorplan and grid.

Estimates
---------

Run r15 showed the estimates reading long nets about a fifth lighter than the slow extraction, so the repairs before routing saw the SPI read-back path at 1.39 ns and left it at 0.226 ns. ``flow/layer_rc.tcl``, the flow's ``LAYER_PARASITICS_FILE``, now gives every stage the platform's layer and wire values with their capacitance scaled by 1.20 at the slow corner and 0.94 at the fast corner (the extraction's 1.12 and 0.88 around its nominal, on top of the 4% to 8% that the estimate reads low at nominal), and the technology LEF's cut resistance of 20 ohm in place of 2 ohm. The factors come from the r15 comparison, not from a sweep. The same change with the setup repair margin raised from 0.05 to 0.4 ns was tried beside it at four threads and gave less (0.687 ns), so the margin stays.

.. list-table:: Flow timing on the extracted wires, func, slow corner, ns
   :header-rows: 1

   * - Figure
     - r14
     - r15
     - r16
   * - Setup WNS
     - 0.230
     - 0.226
     - 0.971
   * - SPI read-back path
     - 0.294
     - 0.226
     - 1.377
   * - Hold delay cells in the output cones
     - 87
     - 0
     - 0
   * - Capture ECO cells (hold cells, reset pin cells)
     - 715 (shift ECO)
     - 683
     - 595

Capture ECO
-----------

The ECO repairs hold in capture on the routed extraction of both corners, with a margin of 0.05 ns. On the routed layout of r16, before the ECO, capture timed as follows. The hold misses are those of shift: the tester's inputs into the first synchronizer stages and the scan inputs, on registers whose clock comes 2 to 3 ns after the pad.

.. list-table:: Capture, worst paths before and after the ECO, ns
   :header-rows: 1

   * - Check, corner
     - Before
     - After
   * - Hold, slow
     - -2.289, ``line_rx_clk[1]`` to ``port[1].u_line_sync.stage[2]`` (TNS -71.448)
     - 0.233, ``port[7].u_jitter_buffer.access_data[2]`` to the macro's data input
   * - Hold, fast
     - -0.973, the same path (TNS -32.383)
     - 0.053, ``rst_n`` to the receive FIFO's request synchronizer, a reset removal check
   * - Setup, slow
     - 19.666, ``u_mbist.fail`` to ``bist_fail``
     - 19.666, the same path
   * - Setup, fast
     - 25.045, ``port[6]`` jitter buffer read register to ``line_tx_data[6]``
     - 25.045, the same path

The repair found 47 endpoints under the margin and took 493 delay cells, then 83 more after mending a load, resized 2 cells, and padded 19 reset pins with one delay cell each: 595 cells. Shift took 715 in r14. ``scan_en`` itself met hold by 0.32 ns at its worst scan enable before the ECO, as in r15.

Flow against sign-off
---------------------

.. list-table:: Setup / hold slack on the final layout, ns, flow (``make timing-final``) and sign-off
   :header-rows: 1

   * - Mode, corner
     - Flow
     - Sign-off
   * - func and bist, slow
     - 0.971 / 0.233
     - 0.980 / 0.233
   * - func and bist, typ
     - not run
     - 3.992 / 0.147
   * - func and bist, fast
     - 5.556 / 0.093
     - 5.556 / 0.093
   * - shift and capture, slow
     - 19.666 / 0.233
     - 19.666 / 0.233
   * - shift and capture, typ
     - not run
     - 23.215 / 0.127
   * - shift and capture, fast
     - 25.045 / 0.053
     - 25.046 / 0.053

TNS is 0 in every mode and corner. Capture and shift give the same worst figures. Capture's own setup paths, from ``scan_en``, end at 26.177 ns at fast against shift's 26.381 ns for its plain setup checks, and both are set by the outputs.

Worst paths
-----------

``make worst-paths``, func mode, slow corner for setup and fast corner for hold. The five worst setup paths are the assembly buffer's macro reads (0.971 to 0.980 ns: macro 6.84 ns, cells 0.17 to 0.21 ns, the register's clock 0.33 to 0.37 ns earlier than the macro's). The five worst hold paths are jitter-buffer macro inputs at 0.093 to 0.100 ns.

.. list-table:: Worst slack by class, ns
   :header-rows: 1

   * - Class
     - Setup, slow, r14
     - Setup, slow, r16
     - Hold, fast, r14
     - Hold, fast, r16
   * - Output ports
     - 0.230
     - 2.401
     - 0.070
     - 2.133
   * - Register read-back (SPI address to shifter)
     - 0.294
     - 1.377
     -
     -
   * - Clock-gate enable
     - 0.798
     - 1.401
     - 0.194
     - 0.222
   * - Macro read
     - 1.015
     - 0.971
     -
     -
   * - Macro inputs
     -
     -
     - 0.099
     - 0.093
   * - Scan inputs of flops
     -
     -
     - not listed
     - 0.110
   * - Recovery multiply-accumulate
     - 1.166
     - 1.429
     -
     -
   * - Input ports
     - 1.834
     - 1.336
     - 1.436
     - 1.515

The macro read now limits the period, as the plan foresaw. Three classes end below their r14 figures:

- Macro read, 0.044 ns less. The register of bit 8 of the assembly buffer stands 56 um farther from the macro than in r14 (placement moved it with the new estimates), and the repair gave the read net a buffer of 0.176 ns. The macro's own 6.84 ns is unchanged.
- Input ports, 0.498 ns less. These are the asynchronous inputs, bounded by a maximum delay of one period that ignores the clock latency. In the test modes the same pins are tester inputs into registers whose clock comes late, and the hold ECO pads them at the fast corner. On ``line_rx_data[5]`` the first synchronizer stage's clock arrives 0.18 ns later at slow than in r14, the path carries eight delay cells against six, and its delay at slow grew from 6.14 to 6.91 ns.
- Macro inputs, hold at fast, 0.006 ns less. The flow repairs hold to 0.1 ns on its estimate, and the extraction reads these short nets a few picoseconds faster.

Result
------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout of commit dbd9279 with ``build/`` empty and took 87 minutes: synthesis, the layout, the GDS with its fill, the sign-off command at ``-j 12``, the own checks, their planted faults, the final timing and the worst paths.

::

    SIGNOFF OPEN pwe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 1094 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2721 s
    PASS  lvs          25 of 25 items passed, 2443 s
    PASS  ir           2 of 2 items passed, 2900 s
    PASS  slack        84 of 84 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 3478 s
    PASS  gatesim      24 of 24 items passed, 3737 s

The open item is the top-layer row (``signoff/pending``), a fault of the check, for which ``make check-top-layer`` passed. The record check wrote 22 figures to ``runs/signoff.csv`` and compared none, as a recording run does. Mutants caught 29 of 30 and 19 of 20 control mutants: survivor 6 is equivalent and 107 is listed in the testbench's notes.

.. list-table:: Own checks in the run
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,570 of 10,692), pass
   * - CLK insertion at slow, pad included
     - 2.652 ns, pass (r14 2.550 ns; the tree was built on the scaled clock-wire estimate)
   * - Top layer
     - 1,003,993 signal shapes on Metal5 or below, 72 port shapes on bond pads, pass
   * - Scan flush
     - 8 chains, 10,692 flops, pass
   * - BIST on the final netlist
     - 10 macros, pass
   * - Power, slow corner, extracted
     - idle 11.1% (1.422 mW), partial load 35.2% (4.531 mW) of the full load's 12.863 mW, pass
   * - IR drop at 1.25 times
     - full load VDD 0.369%, VSS 0.573%; parallel BIST VDD 0.601%, VSS 0.776%, pass
   * - Planted faults
     - every own check failed on each of its bad inputs

Sign-off's own figures: parallel-BIST power 73.7 mW, IR drop at 1.0 times VDD 0.319% and VSS 0.358%, utilization 54.1%, 39,823 cells in the synthesized netlist (39,751 by the synthesis report, unchanged since r14).

The hand-off views from the same build (``make views``, ``make views-compare``) agree with sign-off within 0.29% (slow), 0.18% (typ) and 0.15% (fast) at all 105 port figures, and with the layout's own timing within 0.30%, 0.78% and 0.09% at 136 figures per corner, clock by clock. ``rst_n``'s setup figure is 3.639 ns in the slow view against 3.648 ns in sign-off. ``make views-compare-fails`` caught both planted faults.

Not run
-------

The typical corner is not timed by the flow, only by sign-off. The kit's extra DRC rules are not part of this run (see run d01). No simultaneous-switching analysis was run.
