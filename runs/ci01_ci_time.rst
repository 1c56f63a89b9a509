ci01: make ci within 20 minutes
===============================

CI aims at 20 minutes. From commit 619708c on, ``make ci`` ran ``make sim-long`` after the sign-off checks, and at commit 94f14f3 it took 27 min 34 s from a fresh clone with an empty HOME. Of that, 13 min 15 s was the bench build of ``make sim-long`` for a single run of ``holdover`` (23 s). The same bench was built a second time in a folder of its own, one step after the other.

The build log of that run gave the split:

.. code-block:: text

   - Verilator: Walltime 794.378 s (elab=0.314, cvt=159.505, bld=633.568); cpu 161.491 s on 4 threads

Nearly all of the C++ compile went into two files of 11 MB, each holding one function of about 150,000 lines. These are the coroutines of the bench's long initial blocks, the test program with its tasks inlined, and Verilator compiles them at -Os by default. Three builds of the same bench on this machine showed what the optimization level does:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Build
     - C++ compile
     - Whole ``sim-long``
     - ``holdover`` run
   * - -Os throughout (as at 94f14f3)
     - 634 s
     - 13 min 38 s
     - 23 s
   * - -O1 throughout
     - 427 s
     - not run
     - not run
   * - -O0 throughout
     - 37 s
     - 5 min 43 s
     - 153.6 s
   * - -O0 for the two long files, -Os elsewhere (commit 6f3e55c)
     - 33 s
     - 3 min 45 s
     - 29.9 s

Commit 6f3e55c finds every generated file that holds a function of more than 10,000 lines and compiles it at -O0, without the precompiled header, which is made at -Os. The design's own evaluation code stays at -Os, and the run took 7 s longer. ``make sim`` passed its twelve runs with this build in 4 min 38 s (74.8 s of runs), and a build with a missing header fails with ``bench build failed``. With the bench guide's one-line fault in ``clock_recovery`` (the silence count compared with ``SILENCE_TICKS + 1``), ``holdover`` built this way still fails (``LOOP_STATUS 1 after 64 ticks of silence reads 00000001``). Commit 21601b3 then runs ``make sim-long`` side by side with the sign-off checks, which use twelve jobs on the fifteen cores, and starts the flow and the pattern generator when both have ended.

``make ci`` at commit 21601b3, from a fresh clone with an empty HOME on this machine with nothing else running (06:23:46 to 06:38:44 UTC), passed:

.. code-block:: text

   compiled at -O0: Vpwe_tb___024root__0.o Vpwe_tb___024root__1.o
   test=holdover                                PASS    42.5 s
   PASS  bench        17 of 17 items passed, 217 s
           note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 728 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - 94f14f3
     - 21601b3
   * - ``make ci``
     - 27 min 34 s
     - 14 min 58 s
   * - Sign-off checks
     - 11 min 37 s
     - 12 min 11 s
   * - ``make sim-long``
     - 13 min 38 s, after the sign-off checks
     - 4 min 16 s, beside them
   * - Flow through global placement and pattern generator
     - 2 min 19 s
     - 2 min 47 s

The sign-off checks are now the longest part, and they ran 34 s slower than before, with the long runs sharing the machine (the mutants check 728 s against 694 s). Every check of ``make ci`` ran, and none was shortened. Each figure comes from one run on this machine. CI's own host was not timed here.
