r14: closure
============

Run r14 takes the layout of r13 to a recorded whole sign-off run from a clean checkout. It changes the supply straps of the west and east pads, the flow's routed extraction and the ECO that rests on it, and nothing in the RTL, constraints, floorplan or repair settings. The layout was judged on the same scripts in a working build first (sign-off ``--only slack,electrical`` and ``--only`` every layout check), then rebuilt and signed off from a clean checkout with ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. The figures below are those of the recorded run.

Supply straps
-------------

In r13 the grid's bars joined the core ring to the pad row's supply rails every 96 um on the west and east sides, and none landed on the two VDD pads there: the VSS core straps end over the outer ring within each VDD pad's height, 2.9 um short of the bar that the grid would have placed. Those pads fed the ring through the pad ring's rails, 79 to 96 um away, and sign-off's power sources stood at the nearest grid wire's end, so that part of the path was assumed ideal. The VSS pads on those sides had one 13 um bar each.

``flow/pad_straps.tcl`` now gives each of these four pads a TopMetal2 bar across the ring, as wide as the gap between the other net's straps allows (18.4 um at the VDD pads, 37.8 um at the VSS pads), with the grid's own via arrays repeated along it at a whole number of cut rows. A VDD pad has its own supply pin on TopMetal2, and the rest of the pad is blocked on that layer, so its bar starts on that pin and has vias only at the ring's end. The first two layouts of these bars left 386 and then 2 violations in the router (via arrays overlapping the grid's own, and the bar's end on the pad's blockage), both mended before the run. ``flow/power_sources.tcl`` sets each source on its own pad's strap and fails on a pad without one, as it does on the database of r13.

.. list-table:: Static IR drop, worst per rail
   :header-rows: 1

   * - Check
     - r13
     - r14
   * - Sign-off ir, parallel BIST at 1.0 times (72.9 mW)
     - 0.38% at worst
     - VDD 0.328%, VSS 0.365%
   * - Own check, full load at 1.25 times
     - VDD 0.275%, VSS 0.420%
     - VDD 0.287%, VSS 0.450%
   * - Own check, parallel BIST at 1.25 times
     - VDD 0.519%, VSS 0.677%
     - VDD 0.539%, VSS 0.703%

The own check's r13 figures fed the two VDD pads at the pad ring's rails. Fed only at each pad's own strap, as the check is now written, r13 reads VDD 0.328% at full load and 0.836% at BIST with three VDD pads, and fails naming the other two (run c01).

Routed extraction
-----------------

The flow's routed slack disagreed with sign-off's: -1.463 ns of setup at slow in r13 against +0.295 ns. On the layout of r13 the difference came apart into four causes, each measured on the worst setup path (``u_spi_regs.address[2]`` to ``shifter[6]``) or on the whole design:

- The final report extracts with the libraries loaded, and then puts the pin shapes of each pad cell and bond pad into the pad's net: 1.62 pF on ``mii_txd[0]``, against 0.023 pF extracted without them. Every input, output and the clock pad were slowed by about 1.8 ns.
- The platform's ``setRC.tcl`` writes its via resistances into the database (2 ohm for Via1 to Via4), a tenth of the technology LEF's, and the extraction kept them.
- The kit's extraction rules are nominal. Sign-off times the slow corner with capacitance 12% above them and the fast corner 12% below. With both faults above mended, the router's extraction at nominal read +0.944 ns on the worst path, and OpenROAD's +0.875 ns.
- The router's extraction reads 2 to 3% less wire capacitance than OpenROAD's from the same rules and layout.

``flow/extract.tcl`` therefore extracts the routed and the final layout in OpenROAD from their DEF, without libraries, with the LEF's cut resistances, and writes a SPEF for each corner (typical at nominal, slow at 1.12 and fast at 0.88 times its capacitance). With that file the router's timing of the worst path equals sign-off's (0.2946 against 0.2945 ns), and the body of the slow SPEF equals sign-off's own. The ECO reads the routed extraction of both corners, and ``make timing-routed`` and ``timing-final`` read them.

.. list-table:: Flow against sign-off on the final layout, ns (setup / hold)
   :header-rows: 1

   * - Mode, corner
     - Flow r13
     - Sign-off r13
     - Flow r14
     - Sign-off r14
   * - func and bist, slow
     - -1.463 / 0.184
     - 0.295 / 0.194
     - 0.230 / 0.245
     - 0.220 / 0.245
   * - func and bist, fast
     - 4.814 / 0.073
     - 5.311 / 0.047
     - 5.312 / 0.070
     - 5.312 / 0.069
   * - shift, slow
     - 15.627 / 0.185
     - 17.508 / 0.194
     - 17.506 / 0.245
     - 17.508 / 0.245
   * - shift, fast
     - 23.238 / 0.062
     - 24.154 / 0.047
     - 24.153 / 0.073
     - 24.154 / 0.073

The 10 ps that remain on the output paths come from the pads' Liberty. Sign-off reads the kit's own IO views and the flow the platform's copy, which differ: on ``line_tx_data[1]`` the clock arrives 11 ps later through the ``clk`` pad and the output pad into 10 pF is 6 ps slower in sign-off. Sign-off is the more pessimistic side.

Shift-hold ECO
--------------

In r13 the ECO timed scan shift on the placement estimate and aimed the tester's inputs 0.5 ns early to make up for it, and padded to 0.1 ns with 239 delay cells. On the routed parasitics the offset is gone. A margin of 0.1 ns then padded every shift path under it, 2,141 and 303 cells in two passes, so the margin is now 0.05 ns: 660 and 51 cells and 4 on reset pins. Shift hold at fast is 0.073 ns at sign-off, against 0.047 ns in r13.

Worst paths
-----------

``make worst-paths`` on the final layout, func mode, with the slow corner's extraction for setup and the fast corner's for hold. Cells, macro, wires and port are the delay of each kind on the data path (port is the input delay less the output delay), and skew is the capture clock's latency less the launch clock's (for a path to an output, the launch latency alone, negative).

.. list-table:: Five worst setup paths, func, slow corner, ns
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Levels
     - Cells
     - Wires
     - Port
     - Skew
   * - 0.230
     - ``port[1].u_line_tx.tx_data``
     - ``line_tx_data[1]``
     - 9
     - 8.734
     - 0.084
     - -3.305
     - -2.691
   * - 0.294
     - ``u_spi_regs.address[2]``
     - ``u_spi_regs.shifter[6]``
     - 15
     - 7.605
     - 0.144
     - 0
     - -0.285
   * - 0.338
     - ``u_spi_regs.address[2]``
     - ``u_spi_regs.shifter[5]``
     - 19
     - 7.481
     - 0.202
     - 0
     - -0.285
   * - 0.446
     - ``port[0].u_line_tx.tx_clk``
     - ``line_tx_clk[0]``
     - 10
     - 8.511
     - 0.091
     - -3.305
     - -2.692
   * - 0.463
     - ``u_spi_regs.address[2]``
     - ``u_spi_regs.shifter[15]``
     - 16
     - 7.320
     - 0.182
     - 0
     - -0.241

.. list-table:: Five worst hold paths, func, fast corner, ns
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Levels
     - Cells
     - Wires
     - Port
     - Skew
   * - 0.070
     - ``u_mbist.done``
     - ``bist_done``
     - 6
     - 2.352
     - 0.094
     - -3.305
     - -0.979
   * - 0.090
     - ``port[7].u_line_tx.tx_data``
     - ``line_tx_data[7]``
     - 7
     - 2.433
     - 0.040
     - -3.305
     - -0.973
   * - 0.098
     - ``port[2].u_line_tx.tx_sync``
     - ``line_tx_sync[2]``
     - 7
     - 2.419
     - 0.043
     - -3.305
     - -0.991
   * - 0.099
     - ``port[6].u_jitter_buffer.access_lane[2]``
     - ``port[6]`` jitter buffer macro, byte mask
     - 4
     - 0.366
     - 0.011
     - 0
     - -0.012
   * - 0.100
     - ``port[6].u_line_tx.tx_sync``
     - ``line_tx_sync[6]``
     - 7
     - 2.456
     - 0.031
     - -3.305
     - -0.967

No macro delay lies on any of these paths. The worst slack of each class, from the same report:

.. list-table:: Worst slack by class, ns
   :header-rows: 1

   * - Class
     - Setup, slow
     - Hold, fast
   * - Port budget (outputs)
     - 0.230
     - 0.070
   * - Register read-back (SPI address to shifter)
     - 0.294
     -
   * - Clock-gate enable
     - 0.798
     - 0.194
   * - Macro read (memory output to its register)
     - 1.015
     -
   * - Macro inputs
     -
     - 0.099
   * - Recovery multiply-accumulate
     - 1.166
     -
   * - Input ports
     - 1.834
     - 1.436

Two classes limit the period. The outputs are bound by their 12 ns budget into 10 pF, of which the 16 mA pad takes 4.6 ns and the clock insertion 2.7 ns. Each line output path also carries about 2.1 ns of hold delay cells, which the output hold budget at the fast corner needs, so its setup and hold margins trade against each other: the same paths hold the worst hold slack at fast. The register read-back is a 15 to 19 level multiplexer from the SPI address register into the shift register, of which four cells with fanouts of five and loads up to 0.19 pF take 4.0 ns. The macro read paths and the loop's multiply-accumulate, which the plan named as the risks for the period, keep over 1 ns.

Setup slack at slow fell from 0.295 ns in r13 to 0.220 ns. The read-back path is unchanged at 0.294 ns; the new worst path is the ``line_tx_data[1]`` output, whose buffer ``rebuffer15519`` drives 0.13 ns slower in the new routing (0.71 against 0.58 ns) and whose path lost 0.19 ns in all, from 0.417 ns in r13. A sizing pass on the routed parasitics (``repair_timing -setup`` with sizes only) found no change that gained more than it cost. Margin would come next from pulling the line outputs' registers and their hold cells next to their pads, so that the clock reaches them earlier and the pad is driven by a stronger cell, and from a register stage between the address decode and the read-back multiplexer, which is an RTL change and stays with the frozen RTL as it is.

Result
------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout of commit a8ab5a0 with ``build/`` empty and took 87 minutes: synthesis, the layout, the GDS with its fill, the sign-off command (62 minutes at ``-j 12``), the own checks, their planted faults, the final timing and the worst paths. The layout is the one judged in the working build before it (same DEF and netlist, byte for byte).

::

    SIGNOFF FAIL pwe_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row pwe_chip:record:run: remove the row
            note: 22 figures were written to runs/signoff.csv, not compared
    OPEN  routing      5 of 6 items passed, 851 s
    PASS  drc          3 of 3 items passed, 2573 s
    PASS  lvs          25 of 25 items passed, 2203 s
    PASS  ir           2 of 2 items passed, 2870 s
    PASS  slack        63 of 63 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 3589 s
    PASS  gatesim      24 of 24 items passed, 3752 s

The record item failed only on the pending row for the record itself, which the run wrote; the row is removed and ``runs/signoff.csv`` is committed. The open item is the top-layer row, a fault of the check (``signoff/pending``), for which ``make check-top-layer`` passed. Mutants caught 29 of 30 and 18 of 20 control mutants.

.. list-table:: Own checks in the run
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,570 of 10,692), pass
   * - CLK insertion at slow, pad included
     - 2.550 ns, pass
   * - Top layer
     - 985,909 signal shapes on Metal5 or below, 72 port shapes on bond pads, pass
   * - Scan flush
     - 8 chains, 10,692 flops, pass
   * - BIST on the netlist
     - 10 macros, pass
   * - Power ratios
     - idle 11.4% (1.434 mW), partial load 35.2% (4.409 mW), pass
   * - IR at 1.25 times
     - full load VDD 0.287%, VSS 0.450%; parallel BIST VDD 0.539%, VSS 0.703%, pass
   * - Planted faults
     - every own check failed on each of its bad inputs (gating 2, insertion 2, top layer 3, scan 1, BIST 1, power 1, IR 3)

Not run in this pass: the kit's extra DRC rules (off in sign-off, as before), and a simultaneous-switching analysis of the outputs.
