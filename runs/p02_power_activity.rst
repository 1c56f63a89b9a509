P02: power against pin activity
===============================

Each power figure rests on the pin activity of one testbench run, and until this run that activity was stated, not measured. ``make power-activity`` now measures it at every pin group from the activity file of each power window, and bounds the idle and partial-load figures by the least and the most activity that an access multiplexer can present at the line and MII pins, one pin group at a time. The figures are standard-cell power at the slow corner on the final netlist and database of r13 (``6_final.odb`` with the router's ``6_final.spef``), copied into ``build/activity/inputs`` before the first simulation. The generated tables are in ``doc/power_activity.rst``.

The testbench got three knobs, each held until ``+activity_until_ns`` (the end of the base run's window): ``+line_data=zero|random`` on the ports of ``+line_data_ports``, ``+line_stop_ports`` (clock, sync and data held low), and ``+mii_noise_percent``, which fills that share of the receive MII with frames to the chip's address whose labels match no enabled pseudowire. A case that changes the data of a running port cannot pass the testbench, which checks the payload against its own pattern, so such a case is simulated only up to the end of its window and marked as not judged.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Case
     - Cells (mW)
     - Of full load
     - Testbench
   * - Full load, headline
     - 12.269
     - 100%
     - pass
   * - Full load, line data at 0
     - 12.212
     - 99.5%
     - not judged
   * - Idle, headline
     - 1.389
     - 11.3%
     - pass
   * - Idle, line data at 0 / random
     - 1.385 / 1.389
     - 11.3% / 11.3%
     - pass
   * - Idle, line clocks and syncs stopped
     - 1.375
     - 11.2%
     - pass
   * - Idle, MII frames with unknown labels on 50%
     - 1.393
     - 11.4%
     - pass
   * - Idle, random data and MII frames together
     - 1.393
     - 11.4%
     - pass
   * - Partial, headline
     - 4.307
     - 35.1%
     - pass
   * - Partial, data at 0 / random on ports 3 to 8
     - 4.304 / 4.307
     - 35.1% / 35.1%
     - pass
   * - Partial, data at 0 / random on all ports
     - 4.289 / 4.306
     - 35.0% / 35.1%
     - not judged
   * - Partial, line clocks and syncs of ports 3 to 8 stopped
     - 4.296
     - 35.0%
     - pass
   * - Partial, MII frames with unknown labels on 50%
     - 4.665
     - 38.0%
     - pass
   * - Partial, random data and MII frames together
     - 4.665
     - 38.0%
     - not judged
   * - Parallel BIST, headline
     - 18.381
     - 149.8%
     - pass

The idle figure ranges from 1.371 to 1.393 mW (11.2% to 11.4%), and the line clocks move it most, by 0.014 mW. At idle both MII domains are gated, so received frames reach no flop, and 1.05 mW of the 1.389 mW is the ``clk`` tree, which no pin group moves. The partial-load figure ranges from 4.278 to 4.665 mW (34.9% to 38.0%), and the MII receive pins move it most: frames with unknown labels wake the depacketizer branch for each frame, which adds 0.18 mW of clock tree and 0.07 mW in the depacketizer. Against the full load with its line data at 0 the top of the partial range is 38.2%. Both budgets hold at the top of their ranges, and the line data, whose testbench pattern already toggles about 0.5 times a bit, moves neither figure by more than 0.02 mW.

The four headline figures equal those of the r13 power check. The run read the testbench from the working tree, in which uncommitted changes to the BIST run and the line monitor came after the power windows or drove no pin. Every case ran with one simulation or power step per thread, three at a time, in about seven minutes. The check was seen to fail on three bad inputs (``make power-activity-fails``): the idle window checked as one with its line data held at 0, an activity file without ``mii_rx_dv``, and the idle cases of a netlist whose port root gates are held open.

Not run: the full load's own upper bound (MII frames on top of full load would only lower the ratios), the MII clocks stopped or ``clk`` varied, T1 lines, and any case on the layout that landed after r13. The full load with its data at 0 and the partial-load cases that change a running port's data are not judged by the testbench.

Rerun on r14
------------

The same cases ran again as run p03 on the final netlist and database of r14, with the slow corner's extraction, from the clean checkout of that run (``make power-activity ACTIVITY_RUN=p03 ACTIVITY_LAYOUT_RUN=r14``, about five minutes). The generated table in the specification now gives p03. Idle is 1.434 mW (11.4%), within 1.414 to 1.438 mW, 11.5% of full load at the top of its range; the line clocks and syncs move it most. Partial load is 4.409 mW (35.2%), within 4.380 to 4.776 mW, 38.1% of full load at the top and 38.3% against the full load with its line data at 0; the MII receive pins move it most. Both budgets hold at the top of their ranges. The check ended with POWER RANGE PASS.

The same cases ran as run p04 on the final netlist and database of r16, in the working build whose layout the recorded run r16 rebuilt (``make power-activity ACTIVITY_RUN=p04 ACTIVITY_LAYOUT_RUN=r16``, about eight minutes beside other runs). Idle is 1.422 mW (11.1%), within 1.402 to 1.427 mW, 11.1% of full load at the top of its range. Partial load is 4.531 mW (35.2%), within 4.501 to 4.900 mW, 38.1% of full load at the top and 38.3% against the full load with its line data at 0. Both budgets hold at the top of their ranges, and the check ended with POWER RANGE PASS. The generated table in the specification now gives p04.

The same cases ran as run p05 on the final netlist and database of release 1.2's layout, the ECO's, first in the working build of e02, then in the build of r17's second try (the clean checkout of commit b347f9d) and again in that of its third, recorded try (commit 4467be2) (``make power-activity ACTIVITY_RUN=p05 ACTIVITY_LAYOUT_RUN=r17``, about twenty minutes beside the two sign-off runs). All three gave the same figures and the same generated table. Idle is 1.423 mW (11.0%), within 1.403 to 1.428 mW, 11.1% of full load at the top of its range. Partial load is 4.565 mW (35.4%), within 4.535 to 4.935 mW, 38.2% of full load at the top and 38.4% against the full load with its line data at 0. Both budgets hold at the top of their ranges, and the check ended with POWER RANGE PASS. The generated table in the specification now gives p05.

The same cases ran as run p06 on the final netlist and database of r21's layout, the first made by the flow from the RTL with the repairs, in the working build of commit ea94837, whose ``6_final.odb`` equals r21's byte for byte (``make power-activity ACTIVITY_RUN=p06 ACTIVITY_LAYOUT_RUN=r21``, about ten minutes beside r21's sign-off). Full load is 12.636 mW, 12.576 mW with its line data at 0. Idle is 1.262 mW (10.0%), within 1.242 to 1.268 mW, 10.0% of full load at the top of its range and 10.1% against the full load with its line data at 0. Partial load is 4.359 mW (34.5%), within 4.328 to 4.739 mW, 37.5% of full load at the top and 37.7% against the full load with its line data at 0. Both budgets hold at the top of their ranges, and the check ended with POWER RANGE PASS. ``make power-activity-fails`` then failed on its three bad inputs, as it must (the open port gates took idle to 76.5% of full load). The generated table in the specification now gives p06.

The same cases ran as run p07 on the final netlist and database of r23's layout, whose core ring's wires are 5 um apart, in the working build of commit 7fddfeb, whose ``6_final.odb`` equals r23's byte for byte (``make power-activity ACTIVITY_RUN=p07 ACTIVITY_LAYOUT_RUN=r23``, 8 min 46 s beside r23's sign-off). Full load is 13.042 mW, 12.983 mW with its line data at 0. Idle is 1.288 mW (9.9%), within 1.268 to 1.293 mW, 9.9% of full load at the top of its range and 10.0% against the full load with its line data at 0. Partial load is 4.644 mW (35.6%), within 4.613 to 5.042 mW, 38.7% of full load at the top and 38.8% against the full load with its line data at 0. Both budgets hold at the top of their ranges, and the check ended with POWER RANGE PASS. ``make power-activity-fails`` then failed on its three bad inputs, as it must (the open port gates took idle to 77.1% of full load). The generated table in the specification now gives p07.
