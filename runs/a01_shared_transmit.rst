A01: recovered clock behind a shared MII transmit
=================================================

This run measured how far a recovered clock moves against its source when its packets wait behind another port's packets on the MII. The design was not changed. The interface document, section "Clock recovery", derives the bound from the longest wait and holds the figures below.

The testbench run was ``make sim-run TEST=recovery`` with ``SIM_BUILD=build/tbwork/sim``, that is ``+test=recovery +period_ns=8.695`` at the default seed 1, on the RTL of commit aa6e22f. The PHY model loops every transmitted frame back into the chip, so each port's transmit line is recovered from its own pseudowire. Port 3's line ran 2000 ppm fast and port 4's at its nominal rate, with port 4's line starting 250 ns after port 3's, so that port 4's packets became ready 250 ns after port 3's and waited behind them. Port 4's loop steered from its own pseudowire (window 0, history 1, ``kp`` 65535, ``ki`` 1024), and port 3's loop was off. Ports 1, 2 and 7 ran their own checks a quarter frame or more away on the MII.

Each transmit frame start of port 4 was compared with the latest frame start of its line source, and each of its packets' start on ``mii_txd`` with the end of its last line frame. Lines from the log:

.. code-block:: text

   [1798.700 us] recovery: port 4 NCO_FREQ 76648087, port 3's rate 76634993, its own source's 76482029
   [5604.650 us] recovery: port 4 NCO_FREQ 76488530, target 76482029, own source again
   FIGURE shared_frame_ns 6737
   FIGURE shared_departure_range_ns 5772
   FIGURE shared_phase_excursion_ns 6274
   [5604.650 us] recovery: 41 frames of port 4 from 474.2 to 5604.7 us: departure after the frame end -0.0 to 5.7 us, phase -6273.6 to 0.0 ns

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Lines apart
     - 2000 ppm
   * - Start to start of back-to-back frames (``mii_tx_clk`` at 40.1 ns)
     - 6,737 ns
   * - Derived bound for one packet ahead
     - one frame time, 6.72 us at 40 ns (6.74 us here)
   * - Port 4's wait, from 474 us to the end
     - 5.77 us down to 0, gone at about 3.3 ms
   * - Phase excursion of port 4's transmit line against its source
     - 6,274 ns (12.8 E1 unit intervals)
   * - Port 4's ``NCO_FREQ`` while waiting, at 1.8 ms
     - 76,648,087, against port 3's rate 76,634,993
   * - Port 4's ``NCO_FREQ`` at the end, at 5.6 ms
     - 76,488,530, against its source's 76,482,029

While its wait shrank, port 4's recovered clock ran at port 3's rate, and its transmit frames moved 6.27 us earlier against its source, in a steady ramp of about 1 us per 500 us. After the wait had gone the loop came back to its own source and the phase settled, 0.8 us further on. The phase moved 0.5 us more than the departures did within the window, which is the lag that the loop still carried at the window's start, while its integral was taking up port 3's rate, and gave up at the end. The excursion stays within the derived bound of one frame time, and the run's check holds it to one frame time plus 2 us.

Not run: the seven-packet and long-frame rows of the bound, which need eight ports whose packets become ready within a few microseconds of one another; the case in which the wait grows, where the history first holds the older minima; other loop gains and seeds. The phase is taken at the rising edge of ``line_tx_clk`` that samples the sync, so it carries the NCO's one-cycle (8.7 ns) steps.
