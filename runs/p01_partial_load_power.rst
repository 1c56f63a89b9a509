P01: partial-load power
=======================

The first power figures came from the project's power check on the clock-tree database of run r08, with wires estimated from placement, at the slow corner. The testbench's workload, partial and idle runs gave the activity, with the line clocks at line rate, the MII clocks at 25 MHz and SPI quiet after configuration.

Partial load missed its budget. The clock tree was 6.7 of the 11.8 mW at partial load, because the contexts, loop and packetizer branches ran whenever anything was provisioned, although they have work only a few percent of the time. Their subtrees and some 2,000 bank gates toggled in every cycle.

The fix clocks each shared engine only while it has work. The contexts, the assembly buffer and the packetizer export a ``busy`` output from their own flops, every ready out of a gated branch is qualified by its enable flop, and the loop's 2\ :sup:`22`-cycle holdover timer became 64 ticks of a prescaler in the root domain, so that the loop sleeps between arrivals. The testbench passed all 12 runs on the changed RTL, and the unit tests of the changed units passed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Before (mW)
     - After (mW)
     - Ratio before
     - Ratio after
   * - Full load
     - 17.97
     - 12.46
     -
     -
   * - Partial load
     - 11.78
     - 4.36
     - 65.5%
     - 35.0%
   * - Idle
     - 1.10
     - 1.29
     - 6.1%
     - 10.3%

In the testbench runs after the fix, the branches were open for this share of the time:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Branch
     - Partial load
     - Full load
   * - Packetizer
     - 9.9%
     - 43.5%
   * - Contexts
     - 0.58%
     - 2.3%
   * - Loop
     - 0.31%
     - 1.2%

On that clock-tree netlist 98.9% of the flops stood behind clock gates, and the CLK insertion delay was at most 2.53 ns with placement wires. The "after" figures come from a clock-tree run of the changed RTL outside the main flow. They rest on placement wires, not extracted parasitics, so they are estimates until the power check runs on the routed database. The packetizer stays clocked while it waits on a full transmit FIFO, which is most of its share at full load and could be cut further.
