Bench run ``weak`` on the 2.0 RTL
=================================

The 2.1 change (``eco/03_weak_override.patch``) makes a branch whose provider counter is 3 or 4 take TAGE's direction with override 0 while tage_valid is high in t+4, whatever its chooser counter holds. Its test side (``eco/04_weak_override_bench.patch``) changes the model, adds model tests and the run ``weak``, and regenerates every trace with the new model. The bench itself is unchanged. To see the new cases fail on the old logic, the test patch was applied with the 1.1 patches alone, which gives the RTL of 2.0, and the bench was run at the grade's 1.000 ns. ``make bench-eco2-on-2-0`` builds that copy in ``build/vbp_eco2_on_2_0`` and runs ``signoff/vbp_eco2.toml`` with its design key pointed at it. The target passes only if run ``weak`` fails:

.. code-block:: text

   make bench-eco2-on-2-0

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        0 of 10 items passed, 20 s

Unlike the 1.1 change (``runs/11_notage_on_1_0.rst``), every run fails, not only ``weak``. The random traffic of every run meets weak providers with a chooser counter of 2 or more while TAGE answers, so each regenerated trace expects the 2.1 result somewhere. The first failure of each run, always an override bit that 2.0 sets and 2.1 does not:

.. list-table::
   :header-rows: 1

   * - Run
     - Trace cycle
     - Expected valid/id/taken/override/confident
     - 2.0 gives
   * - workload
     - 231
     - 1/0b/00/00/00
     - 1/0b/00/10/00
   * - flush, and with phase 0.4 ns
     - 274
     - 1/37/01/00/00
     - 1/37/01/01/00
   * - tables
     - 60
     - 1/01/11/01/01
     - 1/01/01/11/01
   * - resets, and with phase 0.9 ns
     - 206
     - 1/59/11/00/00
     - 1/59/11/01/00
   * - ahb, and with phase 1.7 ns
     - 68
     - 1/3c/00/00/00
     - 1/3c/01/01/00
   * - notage
     - 788
     - 1/0a/10/00/00
     - 1/0a/00/10/00
   * - weak
     - 473
     - 1/14/00/00/00
     - 1/14/01/11/00

The first lines of ``weak`` (the bench stops after 20 errors):

.. code-block:: text

   BENCH FAIL t=781000 core_cycle=780 trace weak cycle 473: final valid/id/taken/override/confident expected 1/14/00/00/00 got 1/14/01/11/00
   BENCH FAIL t=783000 core_cycle=782 trace weak cycle 475: final valid/id/taken/override/confident expected 1/16/11/00/00 got 1/16/01/11/00
   BENCH FAIL t=785000 core_cycle=784 trace weak cycle 477: final valid/id/taken/override/confident expected 1/18/01/00/00 got 1/18/01/11/00
   BENCH FAIL t=787000 core_cycle=786 trace weak cycle 479: final valid/id/taken/override/confident expected 1/1a/10/00/00 got 1/1a/01/11/00
   BENCH FAIL t=788000 core_cycle=787 trace weak cycle 480: final valid/id/taken/override/confident expected 1/1b/01/00/00 got 1/1b/01/01/00
   BENCH FAIL t=789000 core_cycle=788 trace weak cycle 481: final valid/id/taken/override/confident expected 1/1c/00/00/00 got 1/1c/00/10/00
   BENCH FAIL t=802000 core_cycle=801 trace weak cycle 494: final valid/id/taken/override/confident expected 1/14/00/00/00 got 1/14/10/11/00

Cycles 473 to 481 are the probes of the block at trace cycles 468 to 488, where table 5 provides branch 0 with counter 4 and branch 1 with counter 3, both under a chooser counter of 2. With TAGE answering 00, 11, 01 and 10, 2.1 gives TAGE's direction with override 00, and 2.0 overrides both branches with VBP's 01. Cycles 480 and 481 are the blocks with one valid branch, where only that branch's override bit differs. From cycle 494 the counters are 3 and 4 and 2.0 gives VBP's 10. The probes with tage_valid low in between (cycles 474, 476 and 478) pass on both, as they should.

The 20-error stop hides the rest of ``weak`` on 2.0. Run next to the 1.1 model on the same stimulus, the 2.1 model gives a different final_taken or final_override in 149 cycles of ``weak``: 31 in the stops and the read-write edge, 40 in the walk over every counter and chooser value, 23 in the flush section, 6 after the predictor is enabled again and 49 in the random traffic. The ladder, the disabled section and the clear give the same results in both releases.

With all four patches, ``make bench-eco2`` passes 14 of 14 runs, and the model tests pass in the patched copy (32 tests). Three mutants of the new select logic were also tried by hand on the 2.1 copy and caught:

- weak for counter 3 only: all ten runs fail, ``weak`` first at cycle 473
- the weak test also applied while tage_valid is low: only ``notage`` (cycle 16) and ``weak`` (cycle 201) fail
- both branches tested on branch 0's counter: all ten runs fail, ``weak`` first at cycle 326

Coverage and mutants on the 2.1 RTL came later, in the sign-off run of the ECO (run eco2-2, ``runs/19_eco_2_1.rst``): 100% of lines and branches, 28 of 30 mutants and 20 of 20 control mutants caught, and the run passed on the ECO's netlist in gate-level simulation. No run places a clear start in t+3 or t+4 of a block with a weak provider. A trace cannot time an AHB clear to the core cycle, and the window traffic trains its block on every retire, so the counter cannot be held at 3 or 4 across the clear (review E3 is still open).
