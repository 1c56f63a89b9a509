e01: the release 1.2 bench patch on the frozen and the patched RTL
==================================================================

Release 1.2 fixes two faults of the recovery loop's reference as a functional ECO (``eco/rtl.patch``). Run e01 adds the bench's side of the change, ``eco/tb.patch``, and runs it first on the frozen RTL, where its new checks must fail, then on the patched RTL, where every run must pass, and then the sign-off mutants on the patched RTL. The testbench guide describes the patch in its section on the release 1.2 bench patch. The RTL and the bench on main are those of commit 7eaa121, and ``eco/tb.patch`` is that of commit fdca76f.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - New check
   * - ``t1``
     - Position sweeps on a T1 line (port 6) and an E1 line (port 8) with nothing else reaching the contexts. The loop steers with ``kp`` 256 and ``ki`` 0, so ``NCO_FREQ`` gives each arrival's delay against the first one exactly. Each delay is compared with the one that the line pins give, within 8/256 bit. The run counts the arrivals sampled in the carry cycle in mid-frame and at the frame end, and fails if either line type has none of either kind.
   * - ``resets``
     - Port 3 provisioned again without a soft reset, with the header of a bad packet checked in the first, second and third cycle in which the provisioned bit is set. ``NCO_FREQ`` must read what a correct reference gives, within 16 steps: the second packet's delay against the first on the restarted frame count when the first header was accepted, nominal when it was discarded.
   * - ``recovery``
     - The second reading of ``NCO_FREQ`` one arrival later is taken out, so that every reading is compared once.

The lags from a header at the pins to the sampled cycle (27 ``clk`` cycles) and to the depacketizer's check of the port state (23 cycles) were read from a simulation with a probe of the contexts that is not part of the bench. The first version assumed 24 cycles. It passed on both RTL versions, because it sampled three cycles after each carry, and the probe showed that. A later version also read the bit of the newest edge before the line had named it, when it waited for more edges, and on the frozen RTL it turned one aim at a T1 frame end into a carry at bit 124. The sweep now plans from the newest named edge.

Commands
--------

::

    make patched-sources
    SIM_RTL="<rtl files>" SIM_BENCH="<bench files>" SIM_BUILD=<own folder> tools/sim/run_bench.sh
    signoff run signoff/pwe_chip_eco.toml --only design,bench,mutants,coverage --out build/signoff/eco_ci -j 4

The runner puts ``tb/`` first on the include path, ahead of the folder of the bench files, so a patched bench named through ``SIM_BENCH`` still includes the frozen ``pwe_tb_tests.svh``. Both simulations were therefore run from a copy of the tree whose ``tb/`` holds the patched bench (``build/patched/tb``), with the frozen ``rtl/`` for the first and ``build/patched/rtl`` for the second. Sign-off reads the bench's include folder from ``build/patched/design.json`` and builds with ``build/patched/tb`` first, as its build command shows.

Frozen RTL
----------

With the patched bench the frozen RTL fails three runs (9 passed, 3 failed):

::

    test=t1        FAIL  T1 port 6: arrival sampled at cycle 348840 measures 8261 against the first, the line gives 8517
    test=recovery  FAIL  port 2 NCO_FREQ 76518245 is more than 13993 from 76443788 (source on a steady delay)
    test=resets    FAIL  port 3 NCO_FREQ 32767 below nominal, a correct reference gives 5229, with the header checked in cycle 2 after provisioning

.. list-table:: New checks on the frozen RTL
   :header-rows: 1
   :widths: 12 30 18 40

   * - Run
     - Arrival
     - Cycle
     - Figure
   * - ``t1``
     - T1, carry in mid-frame
     - 348840, 376332, 390781
     - 256 (one bit) early: 8261 for 8517, 3910 for 4166, 4165 for 4421
   * - ``t1``
     - T1, carry at the frame end
     - 371566, 400315
     - 256 early: -12475 for -12219, -12476 for -12220
   * - ``t1``
     - E1, carry in mid-frame
     - 435313, 462831, 477206
     - 256 early: 9564 for 9820, 3933 for 4189 (twice)
   * - ``t1``
     - E1, carry at the frame end
     - 459237, 487987
     - 256 early: -12455 for -12199 (twice)
   * - ``resets``
     - header checked in cycle 2 and 3 after provisioning
     - check edges 572506 and 604881
     - ``NCO_FREQ`` 32,767 below nominal, where a correct reference gives 5,229
   * - ``recovery``
     - port 2 on a steady delay, at 2,598 us
     - one reading
     - 74,457 above target, with a tolerance of 13,993

Every arrival outside the carry cycle matched the line exactly on the frozen RTL too (three of each line type), so the lag above is the one at which the one-bit error appears. In ``resets`` the header checked in cycle 1 was discarded, because the port was not yet active, and ``NCO_FREQ`` read nominal, as it must. In cycle 2 the port's clock came one cycle after the provisioned bit, so that header was accepted as well. The contexts then placed both accepted headers on the port's last take from before it went down (frame 2, which a probe of the contexts showed), and the loop's error reached its limit of 32,767 steps.

The count of arrivals in the carry cycle was seen to fail on a copy of the patched bench whose sweeps aim two cycles after each carry, run on the patched RTL (``t1`` FAIL):

::

    E1 arrival positions checked: 0 carry mid-frame, 0 carry at the frame end, 8 without carry
    ERROR: no E1 arrival sampled in the carry cycle in mid-frame
    ERROR: no E1 arrival sampled in the carry cycle at the frame end
    ERROR: no T1 arrival sampled in the carry cycle in mid-frame
    ERROR: no T1 arrival sampled in the carry cycle at the frame end

Patched RTL
-----------

On the patched RTL every run passes (12 passed, 0 failed). The sweeps counted 3 arrivals sampled in the carry cycle in mid-frame, 2 at the frame end and 3 outside it on each line type, and every delay equalled the line's. In ``resets`` the header checked in cycle 1 was discarded (0 below nominal), and those in cycles 2 and 3 were placed on the restarted frame count: 5,229 and 5,234 below nominal for 5,229. The 5 steps of cycle 3 are one cycle of the accumulator: that header met the port's first take and was sampled one cycle early. ``recovery`` read port 2 8,926 from its target and port 4 9,193 from its own source's rate.

.. list-table:: Run times in seconds, each simulation run on its own
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Frozen bench, frozen RTL
     - Patched bench, frozen RTL
     - Patched bench, patched RTL
   * - ``workload``
     - 2.0
     - 2.5
     - 3.3
   * - ``partial``
     - 1.7
     - 1.6
     - 1.9
   * - ``idle``
     - 0.7
     - 0.6
     - 1.0
   * - ``bist``
     - 2.8
     - 2.8
     - 4.9
   * - ``errors``
     - 3.2
     - 3.3
     - 3.0
   * - ``t1``
     - 2.0
     - 3.2
     - 3.6
   * - ``provision``
     - 3.7
     - 3.5
     - 4.9
   * - ``recovery``
     - 7.1
     - 5.5
     - 5.3
   * - ``ordering``
     - 3.9
     - 3.7
     - 2.9
   * - ``resets``
     - 6.9
     - 8.0
     - 6.7
   * - ``reset_start``
     - 2.6
     - 3.8
     - 3.1
   * - ``reset_together``
     - 2.7
     - 3.5
     - 2.4
   * - All twelve
     - 39.5
     - 42.2
     - 43.1

The machine ran other work beside these runs, and the same run took up to 1.7 times as long from one time to the next (``bist``, which did not change, took 2.8 to 4.9 s). Simulated time is the steady measure. The sweeps add 1.69 ms to ``t1`` (2.70 to 4.39 ms), the three rounds 0.87 ms to ``resets`` (7.03 to 7.90 ms), and ``recovery`` ends 0.13 ms earlier without the second reading (5.60 to 5.47 ms), so the twelve runs simulate 42.4 ms in place of 40.0 ms, 6% more. Sign-off's own bench check on the patched RTL read 39.4 s, 37.2 s and 44.6 s of processor time for the twelve runs in three runs on the busy machine (``rtl_simulation_s``). The last is over the 40 s above which sign-off notes that gate simulation and mutants slow down. That note does not fail the check, and the testbench guide gives 33 to 37 s for the frozen bench, which with 6% more is 35 to 39 s.

Mutants
-------

The sign-off command's mutants check on the patched RTL with the patched bench caught 29 of 30 mutants over all modules, with three more proved equivalent, and 18 of 20 in control logic, with one more proved equivalent (bars 85% and 70%). The check took 649 s with four jobs, and the whole command 10 min 50 s. Coverage reached 98.3% of the lines and 97.0% of the branches, every line of the changed sample logic among them. The mutants ran on the patch before its last two changes, which touch no passing path: an unused counter went, and the count check's failure became one message for each missing kind. The bench check alone was repeated on the final patch (``--only design,bench --out build/signoff/eco_bench``) and passed, 17 of 17 items. A first run of the same command, on the patch before the last fix of the sweep, gave the same verdicts.

::

    PASS  mutants      2 of 2 items passed, 649 s
    all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Outcome
   * - 6
     - ``loop_mac``: ``out_valid`` never reset.
     - Equivalent, for the reason that the testbench guide gives. The patch does not touch the loop.
   * - 101
     - ``pw_contexts``: the last take of port 3 does not follow its playout frame during its soft reset.
     - Not reachable in the bench's time. ``resets`` catches it on the frozen RTL, where a header checked before the first take after the reset is placed on the stale take. The patched RTL samples frame 0 as the last take while that first take is pending, which is the change that mends the second fault, so the stale take reaches no header. Commits of the port's pseudowires fail in that time anyway, since the reset unlocks them, and the first take starts a restart whether the last take is 0 or stale. The mutant shows only where the last take before the reset was frame 65,535, because the first take (frame 0) then follows it and the header is placed a frame early. That needs 65,536 frames, 8.2 s of an E1 line, or 146 ms with ``NCO_NOMINAL`` at its largest value, where every ``clk`` cycle is a bit, against 40 s of processor time for all twelve runs.
   * - 107
     - ``clock_recovery``: the silence count never reaches its end.
     - Not reachable in the bench's time, and caught only by ``holdover`` (35.9 ms of silence), as the testbench guide gives.

Not run
-------

Gate-level simulation of the patched bench (sign-off's ``gatesim``) was not run, because the patched netlist is not built here. The bench reaches nothing inside the chip, so the sweeps and rounds run on a netlist unchanged, but their lags were read on the RTL and a netlist has not been seen to keep them.
