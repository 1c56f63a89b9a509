t01: stuck-at scan patterns for the final netlist
=================================================

Release 1.2 hands off the ECO's layout with eight scan chains but with no test patterns for its logic. Run t01 generates stuck-at patterns for the final netlist of that layout, classes every fault, and simulates the pattern file on the netlist with the kit's cell models. The generator is the project's own code in ``atpg/``, and the fault model and classes are the specification's (section "Manufacturing test"). Nothing in the RTL, the layout or the sign-off configurations changed.

The run took the final netlist of run r17's build (``build/patched/pwe_chip_final.v``, copied unchanged into a build folder of its own) and ran:

::

    make BUILD=$T01 -o $T01/patched/pwe_chip_final.v atpg ATPG_THREADS=10
    make BUILD=$T01 -o $T01/patched/pwe_chip_final.v check-patterns check-patterns-fails

``-o`` holds the netlist, so that no layout stage runs. The same ``make atpg`` in a second build folder at ``ATPG_THREADS=4`` wrote a pattern file and a fault sample equal byte for byte to the first (SHA-256 ``ad794bff...``), so the patterns do not depend on the thread count. A third build folder ran the targets as committed at 6fda7ba, ``make atpg check-atpg check-patterns-fails check-patterns atpg-selftest atpg-fails``, and gave the same pattern file, the same planted failure (22 s) and ``PATTERNS PASS: 3702 patterns (3701 direct, 4 serial), 121 of 121 injected faults caught (345 s)``, exit 0.

Generation
----------

The generator reads the netlist and each cell's function from the slow Liberty files of the kit, and builds a capture model of 79,480 nodes and 10,692 scan cells. The memories' 608 read-data outputs reach only buffers and the D pins of 608 registers. It then traced the eight chains (1,336 or 1,337 cells, each with an even number of inversions) and checked that a fault-free flush of 2,674 shifts reads every chain back.

.. list-table:: Steps of the third try
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Result
     - Time
   * - Fault list
     - 422,202 pin faults, 296,841 after collapsing
     - 15 s
   * - Structural classes
     - 2,197 tied, 3,838 redundant (no load)
     - 2 s
   * - Chain test, the flush simulated fault by fault
     - 103,584 detected, 782 more seen with the macro outputs known
     - 343 s
   * - Random patterns, 93 blocks of 64 from seed 1
     - 2,914 patterns kept
     - 24 s
   * - Reset captures, one block of 64
     - 11,695 faults, 14 patterns kept
     - 0.3 s
   * - Solver, on 41,367 faults left
     - 10,215 tests, 5,867 blocked, 391 redundant, 23 tied, 76 aborted
     - 128 s
   * - Compaction, reverse-order fault simulation
     - 5,923 patterns to 3,701
     - 8 s
   * - Final simulation, responses and the pattern file
     - 3,701 patterns, 87 MB
     - 53 s

The whole run took 584 s at ten threads (1,006 s at four).

Results
-------

::

    [  584.1 s] faults: 422202 (296841 collapsed)
    [  584.1 s]   detected by the patterns      269632 (180083 collapsed)
    [  584.1 s]   detected by the chain test    132676 (103584 collapsed)
    [  584.1 s]   tied                            2481 (2220 collapsed)
    [  584.1 s]   redundant                       4364 (4229 collapsed)
    [  584.1 s]   blocked by a macro             12973 (6649 collapsed)
    [  584.1 s]   aborted                           76 (76 collapsed)
    [  584.1 s] test coverage 96.86%, fault coverage 95.29% (collapsed 97.68% and 95.56%)
    [  584.1 s] patterns: 3701 (5923 before compaction), test time 198.28 ms at 40 ns
    ATPG PASS: test coverage 96.86%, fault coverage 95.29%, 3701 patterns

The specification asks for at least 95% stuck-at test coverage, which t01 meets. The 3,701 patterns, the chain test before them and the final unload take 4,956,991 tester cycles.

.. list-table:: The five lowest units (full fault counts)
   :header-rows: 1
   :widths: 22 12 12 12 12 10 10 10

   * - Unit
     - Faults
     - Patterns
     - Chain test
     - Blocked
     - Untestable
     - Test cov. (%)
     - Fault cov. (%)
   * - ``u_asm_buffer``
     - 2,232
     - 572
     - 763
     - 717
     - 180
     - 65.06
     - 59.81
   * - ``u_mbist``
     - 7,986
     - 5,305
     - 826
     - 1,852
     - 2
     - 76.79
     - 76.77
   * - ``port[0]``
     - 14,702
     - 8,453
     - 4,516
     - 1,559
     - 172
     - 89.26
     - 88.21
   * - ``port[4]``
     - 14,036
     - 8,371
     - 4,205
     - 1,287
     - 168
     - 90.68
     - 89.60
   * - ``port[1]``
     - 14,072
     - 8,369
     - 4,260
     - 1,267
     - 176
     - 90.88
     - 89.75

``build/atpg/units.csv`` holds every unit. The cells of the flat netlist take the unit of their own name, or else of the nearest cells they feed.

What limits the coverage
------------------------

The memories. The 12,973 faults blocked by a macro are 3.1% of all faults: the read registers' D pins and scan enables, and the address, data, mask and enable logic that feeds only the memories' pins, most of it in the assembly buffer, the memory BIST and the eight jitter buffers. A memory bypass in test mode, which passes each memory's data input to its read data while ``test_mode`` is 1, would make them testable, and the test coverage could rise by up to 3.1 points. The other classes are small: 4,364 redundant faults (3,838 of them on the outputs of about 1,900 tie cells beside the clock gates, which drive nothing), 2,481 tied by ``test_mode`` or a tie cell, and 76 aborted. Each aborted fault is a register's scan enable stuck at 0, which shift excites but which neither flush shows, and which no capture can excite.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Try
     - Change
     - Result
   * - 1
     - The first whole run
     - Test coverage 96.86%, 3,698 patterns. 3,838 faults on tie cells that drive nothing were classed as tied.
   * - 2
     - A net with no path to any output, register or macro makes its faults redundant
     - The same patterns and coverage. With the regular 0011 flush, 1,362 scan enables stuck at 0 changed no shift, because the functional D input equalled the scan input in every cycle, and the solver then classed them as redundant.
   * - 3
     - A 16-bit LFSR flush for each chain, and a fault that shift excites but no flush shows is aborted, never redundant
     - 1,391 more faults detected by the chain test, 76 aborted, test coverage 96.86%, fault coverage 95.29%, 3,701 patterns.

Earlier runs on the same netlist, while the generator was written, had 4,658 patterns before the solver's cubes were relaxed by three-valued simulation and merged over a whole chunk of faults.

Pattern simulation
------------------

``make check-patterns`` turned the pattern file into the simulator's vectors and ran every pattern on the final netlist with the kit's cell models, two simulations at a time. Every pattern ran with its scan cells loaded and read directly. The chain test with pattern 1's load and unload, pattern 1, the last pattern and the first reset capture also ran whole through the chains at the pins. Each of the 121 faults of the generator's sample (12 detected by the chain test, 109 by the patterns, spread over the units and cell kinds, a register's scan enable and a clock gate's test enable stuck at 1 among them) was injected alone from the pattern that first detected it.

::

    read build/atpg/pwe_chip.stil: 3702 patterns (chain test and 3701 captures, 13 with reset), 8 chains of 10692 cells, period 40 ns, strobe 20 ns, edge 30 ns (9 s)
    read build/patched/pwe_chip_final.v: 60931 instances, 10692 of 10692 scan flops in the chains
    read build/atpg/fault_sample.tsv: 121 faults, 12 of them on the chain test, 98 input pins tapped
    PATTERNS PASS: 3702 patterns (3701 direct, 4 serial), 121 of 121 injected faults caught (387 s)

The bench loads a scan cell by depositing its value on the flop's internal scan multiplexer at the load edge, and compares every cell with its load before the capture. A sampled input-pin fault runs on a copy of the netlist in the build folder in which that pin sits behind a multiplexer of its own, selected through an added port, because the simulator ties a cell's input port to its outside net and a force on the pin would force the whole net. The fault runs first check that their patterns pass on that copy without a fault. The serial runs of the last pattern and of the first reset capture do not compare their first unload, since the chains do not hold the previous pattern's response then; each is captured and its own response unloaded and compared at the pins.

Its bad inputs failed as they must. ``make check-patterns-fails`` flipped one expected value (pattern 2, ``bist_done`` from H to L) and simulated up to that pattern:

::

    PATTERNS FAIL: 1 pattern run mismatched (first: pattern 2 direct: output bist_done expected L got 1) (31 s)

A fault sample of one fault that the generator classed redundant (``_30619_`` pin B1 stuck at 1, an ``sg13g2_o21ai_1`` in ``port[6]``), injected from pattern 1 on t01's file, failed the check as it must:

::

    PATTERNS FAIL: 0 of 1 injected faults caught, 1 not (first: fault 0, _30619_/B1 stuck-at-1 (sg13g2_o21ai_1), pattern 1) (323 s)

On the earlier file of 4,658 patterns, from the same generator before the changes of the third try, the check also failed on a wrong unload value (exit 1), and could not run, exit 2, on a missing, truncated or binary pattern file, a missing netlist, a time-out, a run that the bench aborted, a simulator killed by hand with SIGSEGV, and a run that simulated fewer patterns than the file holds.

``make atpg-fails`` ran the generator on a small netlist whose registers and logic reach only a memory, which missed the target (``ATPG FAIL: test coverage 45.57% below 95.0%``), and ``make atpg-selftest`` reached 100% on the small netlist without a memory.

Sign-off's top-layer item, tried again
--------------------------------------

The sign-off command is still version 1.6d. ``signoff run signoff/pwe_chip_eco.toml --only routing`` on r17's build, with its own ``--out``, took 1,037 s and left ``routing:top_layer`` open as before (72 nets above Metal5, on the bond pads' TopMetal2), so its pending rows stay.

Not checked
-----------

The fault simulator gives no credit for the outputs that a reset capture strobes after the release, only for its scan cells, although the pattern file holds and the check compares those strobes. The solver's model under the protocol leaves out the 707 nets that carry the memories' unknown read data, which is exact here only because they reach buffers and register D pins alone; the generator stops if they reach other logic. A cell with no hierarchical name takes the unit of the nearest cells it feeds, so logic shared between units counts in the one that reads it.

The patterns were not run through a whole ``make signoff`` of a clean checkout; that recorded run is the next step of release 1.3. The chain test's credit comes from a flush simulated from a directly loaded state through 1,401 shifts, as ``make check-patterns`` also runs it, not from the pattern file's own chain test data. No transition-delay or bridging faults were generated. Every chain of this netlist has an even number of inversions between each pair of cells, so the pattern file marks no inversion, and the check's handling of one was tried only against a small shift-register model, not in the simulator.
