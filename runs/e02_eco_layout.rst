e02: functional ECO of the loop reference on the routed layout
==============================================================

Run e02 makes the RTL change of ``eco/rtl.patch`` on the frozen flow's final routed layout (release 1.1's flow with the mended supply straps, commit 1778ba6 onwards), as ``make patched-layout`` does it from commit 693ddbd on: ``flow/patch_cones.py`` derives the netlist change from the patched RTL's synthesis, and ``flow/patch_layout.tcl`` makes it on the routed database. Every figure below comes from the working build at 8 threads; the tries before the last were run the same way with the settings that each row names. The layout of the recorded release run is rebuilt from a clean checkout, and its figures are in that run's record.

The change
----------

The patched RTL adds no register. Synthesis of the patched copy with the frozen settings (``make patched-synth``) gives the same 10,692 register names as the frozen netlist. The registers whose next state changes are the 48 position registers of the contexts (``u_core.u_pw_contexts.position_taken``, ``_play``, ``_bit`` and ``_nco``), which a header samples.

``flow/patch_cones.py`` walks each of their D inputs back through the patched netlist to registers, clock gates, macros and pads, which the layout holds under the same names. Random simulation of both netlists from the same source values finds, for every net of those cones, a layout net with the same function or its complement; a net is taken from the layout only where its function has at most 14 inputs and an exhaustive comparison over them agrees. The rest is added.

.. list-table:: Netlist change, final try
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the reference's 48 cones
     - 613
   * - Taken from the layout (same function, proved over its inputs)
     - 270
   * - Added from the reference, and inverters for complements
     - 343 and 10
   * - Removed: cells that fed only the old cones (the multiplexer of the last taken frame by port, and its buffers)
     - 104
   * - Added by the repair of the changed endpoints
     - 140
   * - Nets that the ECO routes (new, changed or rewired)
     - 929

Cells are placed at the mean of what they connect to, then legalized into free sites with every placed cell locked (seven went more than 12 rows, the farthest 119 um). The repair times only the 48 changed D pins, every other register data pin and output under a false path, and may change only the new cells and the nets the change touched. The touched nets' wires are destroyed and routed again from the incremental global route; detailed routing ended with no violation after six iterations, and ``check_antennas`` found none.

Tries
-----

Each row changed one thing for the reason in it; the figure that decided it is the worst changed path at slow, func, after extraction (``make changed-paths``), or what stopped the try.

.. list-table::
   :header-rows: 1
   :widths: 6 48 46

   * - Try
     - Change
     - Result
   * - 1
     - Reuse of layout cells by kind and inputs alone, then with inverter pairs looked through
     - 25, then 4 of 690 cone cells found: the frozen layout's decoders and multiplexers are built otherwise than the new synthesis's (``and2`` of a ``nor2b`` against ``and3``), so reuse went by function (all later tries)
   * - 2
     - Restart test ``take_frame != last_take + 1`` after the port multiplexer; setup margin 0.05 ns, hold margin 0.1 ns
     - -2.622 ns before repair on the placement estimate, the 16-bit increment behind the multiplexer on the path; hold repair added 1,660 buffers, because the frozen layout's hold at fast (0.093 ns) lies under a 0.1 ns margin. Not routed further
   * - 3
     - Restart test per port ahead of the multiplexer, as a take of frame 0 while the last take was not 0xFFFF (equal to the first form in every state the ports reach, since every other take follows the last one); hold margin 0, which repairs only new misses
     - 0.134 ns routed; the repair read the frozen SPEF back, which leaves out the new branches of nets that got new loads
   * - 4
     - Setup margin 0.9 ns
     - 0.345 ns routed
   * - 5
     - Every net on the placement estimate, only the changed D pins timed, every other cell and net held
     - 0.261 ns routed: an old ``nand4_1`` of the play-frame multiplexer drove 0.076 pF at 1.39 ns slew, loaded by cells that now drove nothing
   * - 6
     - The cells that fed only the old cones removed (104)
     - 0.706 ns routed
   * - 7
     - Setup margin 1.4 ns
     - 1.148 ns routed, but sign-off's frozen check failed: the repair had moved ``_51597_`` by 0.48 um while legalizing its buffers beside it
   * - 8
     - Placed cells locked until the repair's cells are legalized, and a check after each step that no placed cell moved
     - 1.056 ns routed, no placed cell moved: the ECO of this record

Changed paths
-------------

.. list-table:: Worst setup slack into the changed registers, func, slow corner, extracted (ns)
   :header-rows: 1

   * - Registers
     - Frozen layout
     - ECO's layout
   * - ``position_taken`` (16)
     - 2.681
     - 1.671
   * - ``position_play`` (16)
     - 2.842
     - 1.056
   * - ``position_bit`` (8)
     - 2.663
     - 1.349
   * - ``position_nco`` (8)
     - 2.239
     - 1.545

The worst of them runs from ``op_port`` through its decoder and the play-frame multiplexer of the frozen layout (7.3 ns into the period after 2.85 ns of clock), then through the new increment and select. The design's worst setup path stays the assembly buffer's macro read (0.971 ns in the flow, 0.980 ns at sign-off). The report with whole paths is ``changed_paths_*.txt.path`` in the flow's reports.

Sign-off on the working build
-----------------------------

``signoff run signoff/pwe_chip_eco.toml`` with the layout, timing and logic checks (``--only frozen,equiv,rtl,slack,electrical,placement,routing,antenna,parasitics,corners,goals,clocks,sdc,constrained,exceptions,crossings,structure,macros,grid``, output folder ``eco_try3``): 17 passed. routing failed on its top-layer item alone (the tool row of the pending list), and goals on the two bench figures that a run without the bench does not measure.

- frozen: 7 of 7 (ports, pins, pin order, outline, clock tree, placement with the 104 removed cells excepted, and the run's figures): cells added 493, removed 104, resized 0, moved 0, nets rerouted 1,179 (the router also rewired neighbours of the touched nets; the bound is 1,858).
- equiv against the patched synthesis: 6 of 6; rtl against the patched RTL: 7 of 7.
- slack: 84 of 84. Setup WNS func and bist 0.980 / 3.981 / 5.556 ns at slow / typ / fast; shift and capture 19.659 / 23.211 / 25.045 ns. Hold WNS func and bist 0.233 / 0.147 / 0.093 ns; shift and capture 0.233 / 0.127 / 0.052 ns. TNS 0 everywhere.
