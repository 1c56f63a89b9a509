r19: the repaired RTL laid out by the flow
==========================================

Run r19 is the recorded whole run of the repaired RTL: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` from a clean clone of commit a0e7598 with ``build/`` absent, started at 02:43:39 UTC. The RTL on main now carries release 1.2's change of the loop reference and the repairs of the ring position, the clear sweep, the first take after a port soft reset, BIST under traffic, the receive counting and the address loads, so the flow lays it out directly and no ECO is made. One configuration, ``signoff/pwe_chip.toml``, signs the layout off with the kit's whole DRC deck, and the own checks run on the same layout, the four-state check of the RTL and its planted fault among them.

An earlier start of the same command from commit 037e436 was stopped during its sign-off. Its bench paired the new ``bist_traffic`` test with the ``bist`` run, which renamed that run, so sign-off's power check, whose workload is ``test=bist``, would have read another run's window. Commit a0e7598 moved ``bist_traffic`` behind ``idle``.

Why the layout was made again
-----------------------------

The repairs change six units and add 145 flops (96 in the packetizer for the two addresses, 40 in the depacketizer, 9 in the contexts). An ECO on the routed layout keeps the clock tree and every placed cell, so new flops would need clock-tree and scan-chain edits that the ECO script does not make, and the cells it adds were already bounded at 986 by the ECO configuration's goals. A new run of the flow from the RTL closes timing with margin (below), so the layout was made again. The ECO's scripts, patches and configuration stay in the tree and run from the build of commit b9498ce.

Tests of the repairs
--------------------

Each repair has a test in the bench, which failed on the RTL before the repairs (commit 0237928, with the bench of the repairs) and passes on the repaired RTL. The sign-off command takes at most 12 runs, so four runs go on with a second test after a chip reset (``+then=NAME``). On the RTL before the repairs, at commit a0e7598's bench:

::

    test=idle,then=bist_traffic                  FAIL     4.5 s
        ERROR: PHY rejected a transmitted frame with a bad FCS
        ERROR: 0 frames accepted by the PHY during the BIST, expected the one under way
        ERROR: IDLE_FRAMES of port 2 reads 5 after the take during BIST, 5 before it
    test=errors,then=rx_counting                 FAIL    17.6 s
        ERROR: RX_FCS_ERRORS is 7, model allows 6 to 6
        ERROR: frame from 6625.502 us carries destination 0200aabb3344 and source 020011223344
    test=provision,then=port_reset_ring          FAIL    14.2 s
        ERROR: pw 0 seq 5: payload frame 0 is line frame 53, expected 51
        ERROR: pw 2 seq 3: payload frame 0 is line frame 56, expected 51
        ERROR: pw 0 seq 8: payload frame 0 is no line frame, timeslot 2 is 00 where line frame 64 sent b0
    test=ordering,then=context_sweep             FAIL    11.8 s
        ERROR: PW_RX_DUPLICATES 1 after BIST is 1, expected 0
        ERROR: PW_RX_DUPLICATES 0 after the disable is 1, expected 0

``errors`` itself now fails on that RTL too, because the model counts a frame dropped at its header there only. With the repairs every run passes (``make sim``: 12 passed, 0 failed, 67.3 s on a loaded machine). The jitter buffer's write-hold assertion, which the depacketizer broke when BIST started under a waiting write, fired in ``rx_counting`` on the old RTL when it ran alone.

Layout
------

Peak memory in use was 25,717 MiB of the machine's 48,327 (``free -m``, sampled once a minute, at 04:03 UTC), while a second build of the same RTL ran its own checks and a gate-level check beside it. Synthesis, the layout, the GDS and the extraction took about 15 minutes: the GDS was written at 02:58:16 UTC and the slow corner's parasitics at 02:58:44, and sign-off began at once and ended at 05:03:54 UTC, its last item (drc, with the extra rules) at 7,507 s. Synthesis gave 40,096 standard cells (38,827 without buffers, 850,628 um2), against 39,926 for the patched RTL of release 1.2; the layout's design area is 2,617,929 um2, 55% of the core, macros included. The scan test hold ECO inserted 72 hold buffers. The final timing by the layout's own timer on the extracted parasitics, which sign-off's slack check repeats to the picosecond at the same corners:

::

    func   slow_1p08V_125C  setup WNS   0.760 ns  TNS     0.000 ns  hold WNS   0.257 ns  TNS     0.000 ns
    func   fast_1p32V_m40C  setup WNS   5.502 ns  TNS     0.000 ns  hold WNS   0.084 ns  TNS     0.000 ns
    shift  fast_1p32V_m40C  setup WNS  24.929 ns  TNS     0.000 ns  hold WNS   0.031 ns  TNS     0.000 ns
    capture slow_1p08V_125C  setup WNS  19.387 ns  TNS     0.000 ns  hold WNS   0.252 ns  TNS     0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r18, ECO's layout
     - r19
   * - Setup slack, func and bist, slow (sign-off)
     - 0.980 ns
     - 0.761 ns
   * - Hold slack, func, fast (sign-off)
     - 0.093 ns
     - 0.084 ns
   * - Hold slack, shift and capture, fast (sign-off)
     - 0.052 ns
     - 0.031 ns
   * - Flops, gated share
     - 10,692, 98.9%
     - 10,837, 98.9%
   * - Idle and partial load over full load
     - 11.0%, 35.4%
     - 12.1%, 36.2%
   * - Stuck-at test coverage, patterns
     - 96.86%, 3,701
     - 97.03%, 3,712

Sign-off
--------

``signoff/pwe_chip.toml`` on the layout, from ``build/signoff/full``, item times from the start of the run, the checks that passed without a note left out and long lines cut:

::

    SIGNOFF FAIL pwe_chip (not signed off): 27 passed; failed: gatesim; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  slack        84 of 84 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  clocks       32 of 32 items passed, 371 s
    PASS  bench        17 of 17 items passed, 567 s
    PASS  rtl          7 of 7 items passed, 2246 s
    PASS  lvs          25 of 25 items passed, 2945 s
    PASS  power        5 of 5 items passed, 3659 s
    OPEN  routing      5 of 6 items passed, 3838 s
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at 1913.000 105.000 um, bist_fail on TopMetal2 at 2009.000 105.000 um, bist_start on TopMetal2 at 1817.000 105.000 um, clk on TopMe
    PASS  ir           2 of 2 items passed, 3896 s
    FAIL  gatesim      17 of 24 items passed, 4785 s
            fail final/test=errors,then=rx_counting: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes; see build/signoff/full/gatesim/final/run.test=errors,then=rx_counting.seed1.log
            fail final/test=provision,then=port_reset_ring: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes; see build/signoff/full/gatesim/final/run.test=provision,then=port_reset_ring.
            fail final/test=recovery: fails from seed1, seed2, seed3, ones: not run, since test=errors,then=rx_counting.seed3 had timed out
            fail final/test=ordering,then=context_sweep: fails from seed1, seed2, seed3, ones: not run, since test=errors,then=rx_counting.seed3 had timed out
            fail final/test=resets: fails from seed1, seed2, seed3, ones: not run, since test=errors,then=rx_counting.seed3 had timed out
            fail final/test=reset_start,seed=1,verilator+rand+reset+2,verilator+seed+1: fails from seed1, seed2, seed3, ones: not run, since test=errors,then=rx_counting.seed3 had timed out
            fail final/test=reset_together,seed=2,verilator+rand+reset+2,verilator+seed+2: fails from seed1, seed2, seed3, ones: not run, since test=errors,then=rx_counting.seed3 had timed out
    PASS  mutants      2 of 2 items passed, 4998 s
    PASS  drc          3 of 3 items passed, 7507 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every other check passed: design, size, structure, placement, antenna, grid, parasitics, electrical, corners, crossings, exceptions, constrained, sdc, macros, coverage and goals. The drc check ran the kit's whole deck, extra rules included, and found no marker outside the black boxes. The record wrote the 22 figures of ``pwe_chip`` to ``runs/signoff.csv``, among them setup slack 0.760912 ns, hold slack 0.030667 ns, 40,168 cells in the synthesized netlist by sign-off's count, cell area 1,217,520 um2, wire length 4,387,400 um and 73.226 mW at parallel BIST. The rows of ``pwe_chip_eco`` stay in the file as release 1.3's.

The gate-level check ran every bench run from three random starts and from all ones on the synthesized netlist and on the final netlist. All twelve passed on the synthesized netlist, which simulates at about 17.4 us of chip time a second. The final netlist simulates at about 6.4 us a second, so ``errors`` followed by ``rx_counting`` (17 ms of chip time) and ``provision`` followed by ``port_reset_ring`` (10 ms) gave no verdict within the check's 20 minutes, and the check then skipped the five runs behind them. The runs that finished on the final netlist passed. The mutants check caught enough in both draws; its survivors are 6 (the loop multiply-accumulate's ``out_valid`` has no reset), 106 (silence never starts holdover, which needs 35.9 ms of silence) and 110 (the packetizer's header fetch flag kept set after the header, which no output shows); the testbench guide lists each.

The lock item compared the project's limits with the locked limits and passed, since the clone stood beside them this time.

After the run
-------------

Commit dcf7ba6 answers the gate-level time-outs: ``rx_counting`` sweeps its address writes in 14 steps of 24 ns across the header fetch instead of 30 across 700 ns and follows ``partial`` (11 ms of chip time in all), and the configuration gives every tool twice its time-out (``patience = 2``), since ``resets`` alone takes 8 ms. Its bench passes on the RTL (``make sim``: 12 passed, 77.3 s on a loaded machine), and ``rx_counting`` still fails on the RTL before the repairs with torn addresses (destination 02:00:11:bb:cc:dd against 02:00:11:22:33:44 and 02:00:aa:bb:cc:dd). On the same layout in the second build, ``signoff run --only gatesim,bench,mutants`` at commit dcf7ba6 (``build/signoff/trial_gates``) was stopped after 51 minutes, before it ended, to free the machine for CI's test command. Every run that had ended by then passed, on the synthesized netlist and on the final netlist, among them ``partial`` followed by ``rx_counting`` on the final netlist from all ones in 1,917 s for 11 ms of chip time, within the 40-minute time-out. A whole run of the sign-off command at that commit has not been made.

Own checks
----------

The same ``make signoff`` then ran ``make checks checks-fail timing-final worst-paths`` on the layout, from 05:04 UTC. They took 27 minutes, and the run ended at 05:31:20 UTC with exit 2 from the sign-off command's FAIL, 2 h 48 min after the start (``real 167m40.948s``). Every own check passed and every planted fault failed. The same checks had run before on the same layout in a second build of commit a0e7598, whose final DEF and netlist equal r19's byte for byte, with the same figures and the same pattern file (SHA-256 ``f23c6b81c3159b5d...``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gated flops
     - 98.9% (10,715 of 10,837), pass
   * - CLK insertion at slow, pad included
     - 2.712 ns, pass
   * - Top layer
     - 1,051,333 signal shapes on Metal5 or below, 72 port shapes on their bond pads, pass
   * - Scan flush
     - 8 chains, 10,837 flops shifted, pass
   * - BIST on the final netlist
     - 10 macros tested and read back, pass
   * - Power, slow corner, extracted
     - idle 12.1% (1.577 mW), partial load 36.2% (4.701 mW) of the full load's 12.985 mW, pass
   * - IR drop at 1.25 times
     - full load VDD 0.281%, VSS 0.480%; parallel BIST VDD 0.572%, VSS 0.763%, pass
   * - Stuck-at patterns
     - test coverage 97.03%, fault coverage 95.46% (collapsed 97.71% and 95.55%), 3,712 patterns (5,748 before compaction), 201.54 ms at 40 ns; ATPG PASS, 454 s at eight threads
   * - Pattern file on the final netlist
     - PATTERNS PASS: 3,713 patterns (3,712 direct, 4 serial), 121 of 121 injected faults caught, 357 s
   * - Four-state run of the RTL
     - XCHECK PASS
   * - Planted faults
     - every own check failed on each of its bad inputs: gating and insertion on both, top layer on all three, scan on the broken chain, BIST on the stuck data bit, power, IR on all three, the pattern generator on the blocked netlist (45.57%), the pattern check on the planted wrong value, and the four-state check on the core with an unreset transmit enable (5 unknown-output reports)

In the second build the first attempt of ``check-atpg`` failed with no module ``pysat``, since the package that the pattern generator imports was not installed on this machine. It was installed at the version that CI installs (``python-sat`` 1.9.dev27) before r19 reached its own checks.

::

    faults: 431572 (297162 collapsed)
      detected by the patterns      274287 (180672 collapsed)
      detected by the chain test    137699 (103261 collapsed)
      tied                            2565 (2292 collapsed)
      redundant                       4422 (4272 collapsed)
      blocked by a macro             12530 (6596 collapsed)
      aborted                           69 (69 collapsed)
    test coverage 97.03%, fault coverage 95.46% (collapsed 97.71% and 95.55%)

Not done
--------

- A whole sign-off run that passes the gate-level check.
- The hand-off views of this layout (``make views``, ``make views-compare``) and ``make power-activity``.
- No release run of the sign-off command.

