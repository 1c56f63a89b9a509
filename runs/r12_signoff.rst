r12: the first whole sign-off run
=================================

r12 is the full flow on the netlist with the on-demand clocking of the contexts, the loop and the packetizer (39,865 cells from synthesis, 10,692 registers): placement as in r07, the clock tree of r09, the routing of r10 and the ECO of r11 in its one-pass form, then the GDS with seal ring and metal fill. ``signoff run signoff/pwe_chip.toml --out build/signoff/full`` ran on its DEF, netlist and GDS.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core (``die_area_um2``, ``core_area_um2``)
     - 3,058 x 2,790 um (8,531,820 um2), 2,316.96 x 2,048.76 um (4,746,895 um2)
   * - Clock tree
     - 5,808 clock cells, 18 levels, skew 310 ps by the builder
   * - CLK insertion, slow corner, pad included
     - 2.428 ns max, 2.299 ns mean with extracted wires (limit 3.5 ns); 2.529 ns max on the placement estimate
   * - Global-route overflow
     - 0, at a Metal2 and Metal3 reserve of 0.15 in the final route
   * - Router violations
     - 0 after the route, 0 after the ECO's reroute
   * - Antenna
     - 0 net and 0 pin violations

Timing by stage
---------------

Flow figures at the slow corner, propagated clocks from the tree on; the routed rows use the router's extraction, whose pad-pin capacitance makes func read about 1.5 ns worse than sign-off (``r10_routing.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS / TNS
     - func hold WNS, slow / fast
     - shift hold WNS, slow / fast
   * - clock tree
     - 0.363 / 0
     - 0.140 / 0.100
     - -2.116 / -0.982
   * - global route
     - -0.146 / -0.165
     - 0.140 / 0.100
     - -2.116 / -0.982
   * - routed
     - -1.472 / -202.7
     - 0.093 / 0.058
     - -2.161 / -0.953
   * - ECO, one pass
     - -1.459 / -235.0
     - 0.093 / 0.058
     - -0.046 / -0.075

bist gives the same figures as func, and shift setup has 15.8 ns or more.

Sign-off
--------

Sign-off's slack check on this layout missed one item, removal in scan shift at the fast corner:

::

   FAIL  slack        62 of 63 items passed, 159 s
           fail removal/shift/fast_1p32V_m40C: -0.044048 ns (at least 0), rst_n to u_core.port[1].u_port_ctrl.drain_count[0]$_DFFE_PP0P_/RESET_B; 23 of 9508 endpoints miss, by 0.2637 ns in all

The ECO padded each reset pin to 0.1 ns of removal slack before legalizing its delay cells, and legalizing moved them. It now pads a second time after legalizing. On a copy of this layout with that change, sign-off's slack check passed every item:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack, slow / typical / fast (ns)
     - Hold slack, slow / typical / fast (ns)
   * - func
     - 0.154 / 3.617 / 5.295
     - 0.131 / 0.096 / 0.054
   * - bist
     - 0.154 / 3.617 / 5.295
     - 0.131 / 0.096 / 0.054
   * - shift
     - 17.687 / 21.939 / 24.169
     - 0.132 / 0.090 / 0.008

TNS is 0 in every mode and corner. That copy was checked by the slack group only; the whole run stands on the one-pass ECO.

The crossings check fails on the reset:

::

   fail reset/rst_n: rst_n to u_core.port[0].u_jitter_buffer.access_addr[0]: stage 1 of 2 (u_core.port[0].u_jitter_buffer.access_addr[0]) must feed one flip-flop of its own clock and nothing else

Synthesis builds the reset synchronizer's test-mode mux (``sync_rst_n = test_mode ? rst_n : released``) as the mux (``_30865_`` and ``_30866_``, on the inverted test_mode) plus its consensus term, the rst_n pad output (``_00862_``) and released:

::

   sg13g2_o21ai_1 _30866_ .Y(_03726_), .A1(_03723_), .A2(_03724_), .B1(_03725_)
   sg13g2_a21o_1 _30867_ .X(_03727_), .A1(_00862_), .A2(\u_core.u_core_reset_sync.released ), .B1(_03726_)

The consensus term is not cut by test_mode held low, so the raw pin reaches every register's reset and the clock gates that the reset holds open. Release still comes from the released flop alone. Keeping the module whole in synthesis did not remove the term. An instantiated mux cell in ``reset_sync``, as ``clock_mux`` has, would remove it; that is a change of the RTL.

DRC and LVS
-----------

LVS passed all 25 items: no open, short, port or device fault, with the SRAMs and pad cells compared at their pins. DRC ran the kit's main rules (``[decks] extra_rules = false``) and found only density and fill coverage misses, 29 markers in 7 rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Figure
   * - AFil.g, global Activ density
     - 1
     - 30.73% (at least 35%)
   * - GFil.g, global GatPoly density
     - 1
     - 13.16% (at least 15%)
   * - M1Fil.h to M5Fil.h, coverage of each 800 x 800 um window
     - 1, 11, 6, 2, 7
     - under 25% in those windows

The global metal densities pass (Metal1 39.27%, Metal2 36.32%, Metal3 42.73%, Metal4 43.23%, Metal5 41.88%, TopMetal1 43.56%, TopMetal2 39.25%). The kit's filler ran without its Activ and poly step, which had not ended after half an hour on a die of this size, and the fill cells that fill 45% of the core rows carry no Activ. The windows under 25% are marked at (1200, 1200), (1600, 800) and (1200, 2000) um among others, in the centre of the core and below the assembly buffer. The bond pads' Pad.fR markers against their I/O cells are noted by sign-off and not counted.

The routing check passed 5 of its 6 items and failed the top layer:

::

   fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, bist_fail on TopMetal2 at 2009.000 105.000 um, ...

Each of these is a chip port, whose pin shape stands on its bond pad's TopMetal2. The final DEF holds 327 port shapes on TopMetal1 and TopMetal2 and no routed signal wire above Metal5, so the row in ``signoff/pending`` is marked as a limit of the check.

Power and IR drop
-----------------

The power workload is parallel BIST, over the window that the bench prints (25,350 to 70,020 ns). Sign-off's power check passed its 5 items: 73.16 mW at the slow corner, of which 50.41 mW in the macros and 22.73 mW in the standard cells, summed from its ``power/instances.tsv``. The supplies are fed at the five VDD and five VSS pads. Sign-off's ir check passed: the static drop is 3.63 mV (0.34% of 1.08 V) on VDD and 5.07 mV (0.47%) on VSS, against the specification's 1.6% for the workload.

Gate simulation
---------------

On the final netlist the idle run fails from every start, where the synthesized netlist passes:

::

   [819.194 us] ERROR: mii_tx_en high in 0 clk cycles in test mode with mii_tx_clk stopped

The run provisions a pseudowire with test_mode high and expects a packet on clk. The layout's scan swap (``flow/scan_swap.tcl``) ties the test enable of every inferred bank gate to test_mode, so in test mode those gates stay open and the registers behind them load on every clock, without the enables that synthesis folded into the gates. The synthesized netlist still has those test enables tied low, and the RTL has its enables. Tying the inferred gates' test enables to scan_en instead would keep the enables in test-mode capture and open the gates only for shift; that change to the scan swap, and a full run after it, are open. The testbench lists the miss in its own pending list.

When this record was written the other runs on the final netlist that had ended (bist, errors, partial, provision, recovery, t1 and workload, from all four starts) had passed, and every run on the synthesized netlist had passed. The ordering, resets and random-start reset runs on the final netlist, the mutants and the project group (goals, faults, record, levels) were still running when the run was stopped with the session's other runs, so the run ended with no verdict and wrote no report. The next ``make signoff`` is its first complete run.

Not run or still open
---------------------

The own checks of ``make signoff`` (gating share, insertion delay, power ratios, IR drop of both workloads, scan flush, netlist BIST) were not run on this layout in this round, but for the insertion check given above. The hand-off views were written (``make views``), and the placed flow passed CI from a fresh clone in 3.5 minutes.

The floorplan check (``scripts/check_floorplan.tcl``) passes its die, core, pad, macro, keep-out, scan chain, scan enable and routing-layer items on the final database too (8 chains of 1,336 or 1,337 flops, scan_en through 2,182 buffers with a widest fanout of 8). Its utilization item counts the fill cells there (92.3%), and its signal-wire item stops on a routed database, whose wires the router does not list shape by shape; it was written for the placed design that CI checks.

Still open: the Activ, poly and metal coverage fill that the density rules ask for, the scan swap's test enables, and the reset synchronizer's consensus term, each listed in ``signoff/pending`` or the testbench's own list.
