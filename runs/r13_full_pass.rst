r13: full pass after the reset and scan fixes
=============================================

r13 is the whole flow on the RTL at the freeze, then a whole ``signoff run signoff/pwe_chip.toml --out build/signoff/full`` on its DEF, netlist and GDS. Four changes since r12 made it:

- The reset synchronizer's test-mode select is a kit mux cell. Written as logic, synthesis had added a consensus term through which rst_n reached the clock gates and some registers without the select. The crossing check now passes without the waiver that covered the term.
- The scan swap opens the 1,917 inferred bank gates on scan_en, not test_mode. With test_mode, the registers behind them lost their enables in test-mode capture, and the idle run failed on the final netlist. The 16 root gates of the RTL keep test_mode.
- The supply pads of the north and south rows get straps onto the core ring (``flow/pad_straps.tcl``). The ring's own pad connections reached only the west and east rows, so those pads had fed the core only through the pad ring's rails.
- The GDS gets tiled Activ and poly fill and extra metal fill in the core's sparse tiles (``flow/gds_fill.py``) after the kit's metal fill.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 39,751 standard cells, 38,552 without buffers, 840,156 um2 (sign-off counts 39,823 and 38,550 logic cells)
   * - Die, core (``die_area_um2``, ``core_area_um2``)
     - 3,058 x 2,790 um (8,531,820 um2), 2,316.96 x 2,048.76 um (4,746,895 um2)
   * - Utilization, sign-off
     - 53.7% (cells and macros over the core)
   * - Global-route overflow
     - 0 in the final route
   * - Router violations, antenna
     - 0 after the route and after the ECO; 0 net and 0 pin antenna violations
   * - CLK insertion, slow corner, pad included
     - 2.423 ns max, 2.304 ns mean, router's extraction (limit 3.5 ns)

Sign-off
--------

The run ended with ``SIGNOFF FAIL``. Every design check passed except the top-layer item, which stays open as a ``tool:`` row. DRC failed only on the seven density rows of ``signoff/pending``, which no longer fail and are removed. The record check found no row in ``runs/signoff.csv``, because the run was made without ``--record``.

::

   PASS  slack        63 of 63 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          25 of 25 items passed
   FAIL  drc          3 of 10 items passed
           fail pending/rule/AFil.g: nothing fails under the pending row pwe_chip:drc:rule/AFil.g: remove the row
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pwe_chip: run once with --record, and commit it
   OPEN  routing      5 of 6 items passed
   SIGNOFF FAIL pwe_chip (not signed off): 27 passed; failed: drc, record; open: routing

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack, slow / typical / fast (ns)
     - Hold slack, slow / typical / fast (ns)
   * - func
     - 0.295 / 3.633 / 5.311
     - 0.194 / 0.119 / 0.047
   * - bist
     - 0.295 / 3.633 / 5.311
     - 0.194 / 0.119 / 0.047
   * - shift
     - 17.508 / 21.884 / 24.154
     - 0.194 / 0.119 / 0.047

TNS is 0 in every mode and corner. Other figures: ``drc_violations`` 0, ``router_violations`` 0, power 72.9 mW at the parallel-BIST workload, IR drop 0.38% (4.1 mV) at worst.

Own checks
----------

``make checks`` on the final netlist and the ECO's final database with the router's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 10,570 of 10,692 (98.9%), at least 90%
   * - CLK insertion
     - 2.423 ns, at most 3.5 ns
   * - Scan flush
     - 8 chains, 10,692 flops shifted
   * - Netlist BIST
     - 10 macros tested and read back
   * - Idle over full load
     - 11.3% (1.389 mW of standard-cell power), at most 15%
   * - Partial over full load
     - 35.1% (4.307 mW), at most 40%
   * - IR drop at 1.25 times full load
     - VDD 0.275%, VSS 0.420%
   * - IR drop at 1.25 times parallel BIST
     - VDD 0.519%, VSS 0.677%

In every power run the line clocks toggle at their line rate on all eight ports, the MII clocks run at 25 MHz and SPI is quiet after configuration. The own IR check feeds each supply pad where the grid joins the pad ring nearest to it. The west and east supply pads join it through the pad ring's rails, 79 to 96 um from their centres, and those rails are not solved.

Not checked
-----------

- The whole run was not repeated with ``--record``, so ``runs/signoff.csv`` is still to be written.
- The own checks' planted-fault targets (``make checks-fail``) were not rerun on this netlist.
- The main DRC deck's extra filler rules are off in sign-off. The fill was checked against them with development runs on the whole chip, and against the main deck on three cut regions only.
