Petropolis-PWE integration notes
================================

Petropolis-PWE is delivered as one flat layout with its own 88-pad ring and seal ring, so you place it as a die, not as a block. This document gives what you need to bond, clock, power and bring up the chip. The behaviour at the pins and the registers is in the Petropolis-PWE interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - The whole die with pad ring, bond pads, seal ring and metal fill.
   * - LEF
     - The die's abstract, with the bond pads as pins.
   * - Liberty
     - One timing view for each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C), each written in a session of its own.
   * - Netlist
     - The final Verilog netlist, with scan chains stitched.
   * - SPEF
     - Extracted parasitics for each corner.
   * - SDC
     - The constraints of the three modes (``func``, ``shift``, ``bist``).

``make views`` builds them in ``build/views``. Figures that rest on a typical-only view are marked as estimates in the run records.

Die and pads
------------

The die is 3,058 by 2,790 um. The pad row starts 140 um inside the die edge, behind the seal ring and the 70 um bond pads, and the core starts 370 um inside it. Every output pad is the kit's 16 mA cell, because the 4 mA cell misses the 12 ns output budget into 10 pF. Five VDD and five VSS core supply pads feed the grid from all four edges, and three IOVDD and IOVSS pairs feed the pad ring.

Ports 1 to 3 sit on the west edge, ports 4 to 6 on the east, the MII on the north, and ports 7 and 8 with the clock, reset, SPI and test pins on the south. The pinout below lists the pads counterclockwise from the west end of the south edge. A location is the pad's centre along its edge and the pad row's distance from the die's origin.

.. include:: pinout.rst

Clocks and reset
----------------

Drive ``clk`` at 115 MHz. The two MII clocks come from the PHY at 25 MHz and need no relation to ``clk`` or to each other. The line clocks may have any phase and may wander within the E1 or T1 tolerance, since every line input is synchronized into ``clk``.

Hold ``rst_n`` low for at least 200 ns with all three clocks running. After reset the chip is idle and draws only the power of its clock root, synchronizers and SPI front end.

Bring-up
--------

A typical start of one E1 port with one pseudowire is:

1. Write ``LOCAL_MAC`` and ``PEER_MAC``, and ``TUNNEL`` if the network needs a tunnel label.
2. Write the port's ``NCO_NOMINAL`` (0x048F1C55 for E1) and ``LOOP_GAIN``, then set ``PORT_CTRL.provision``.
3. Write the pseudowire's ``PW_TS_MASK``, both labels, and ``PW_CTRL`` with its port, frames per packet and target depth, and then set ``PW_CTRL.enable`` in a second write.
4. Select the pseudowire as the port's clock source in ``LOOP_CFG`` and set ``PORT_CTRL.loop_enable``.

To take the port down, clear ``PW_CTRL.enable`` of its pseudowires first and then ``PORT_CTRL.provision``. Poll ``PORT_STATUS`` until the port reads idle.

Test
----

``test_mode`` at 1 puts every flop on eight scan chains clocked by ``clk``, with chain ``k`` in on ``line_rx_data[k-1]`` and out on ``line_tx_data[k-1]``. ``scan_en`` selects shift. Shift at up to 25 MHz. Memory BIST runs from ``bist_start`` or the ``GLOBAL_CTRL`` register at full speed, and its result appears on ``bist_done`` and ``bist_fail``.
