Release 2.0
===========

Release 2.0 is commit 4150091. It was cloned into an empty folder with an empty build folder, and ``make -j2 signoff THREADS=8`` rebuilt release 1.0 from synthesis to its views, made the 1.1 ECO on the routed 1.0 database, built the 1.0 GHz grade from synthesis to its views beside them, diffed both abstracts against 1.0's, and ran ``signoff run`` and the own checks on the three configurations. It took 52 minutes 17 seconds and ended with no make error. ``signoff run --release`` then ran on the same build for each configuration.

.. code-block:: text

   SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp.toml --release:       SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml --release:  SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000.toml --release:  SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on the three databases:

.. code-block:: text

   XCHECK PASS                                   (1.0 RTL, then the patched RTL on 1.1 and on the grade)
   SCAN PASS: 12 chains, 2099 stages             (all three; the grade against its own chain list)
   CLOCK_REPORT PASS                             (all three)
   CELL_REPORT PASS                              (all three)
   CHECK_FLOORPLAN PASS                          (the grade, with its fixed outline)
   readback-selftest: failed as it should        (all three)
   HANDOFF ... PASS                              (30 sessions: 6 per-corner SDC on 1.0; 6 per-corner and 6 per-mode on 1.1 and on the grade)
   handoff-sdc-selftest: failed as it should     (all three)
   ECO abstract: build/vbp_eco1/views/vbp.lef equals build/vbp/views/vbp.lef
   Grade abstract: build/vbp_1000/views/vbp.lef equals build/vbp/views/vbp.lef

Releases 1.0 and 1.1 are unchanged: ``6_final.def`` and ``6_final.v`` of ``build/vbp`` and ``build/vbp_eco1`` are byte-identical to those of the 1.1 release run (commit d420e3f), and their ``record`` checks passed. The grade's ``6_final.def``, ``6_final.v``, synthesized netlist, abstract and per-mode SDC are byte-identical to those of run grade-2 (``runs/15_grade_1000.rst``), so every figure of that record holds for the release, and its ``record`` check passed 19 of 19 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (vbp)
     - 1.1 (vbp_eco1)
     - 2.0 (vbp_1000)
   * - clk_core period
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - Setup, func, SS
     - +35.5 ps
     - +53.2 ps
     - +32.5 ps
   * - Hold, func, SS / FF
     - +12.9 / +2.7 ps
     - +24.6 / +8.2 ps
     - +13.7 / +7.2 ps
   * - IR drop VDD / VSS (estimate)
     - 1.16 / 1.29%
     - 1.16 / 1.29%
     - 1.30 / 1.45%
   * - clk_core skew SS / FF (estimate)
     - 31.3 / 24.5 ps
     - 31.2 / 24.6 ps
     - 31.0 / 27.9 ps
   * - clk_core insertion SS / FF
     - 261.8 / 161.6 ps
     - 261.9 / 161.9 ps
     - 265.9 / 166.5 ps
   * - Standard cells, area
     - 13,122, 1,971.2 um2
     - 13,145, 1,973.2 um2
     - 13,149, 1,976.7 um2
   * - Hold buffers, SLVT
     - 3.74%, 3.66%
     - 3.76%, 3.73%
     - 3.75%, 3.38%

Sign-off's ``rtl`` check proved 10,001 of 10,002 compare points on 1.0 and 1.1, with the next state of history[4] on 64 random runs of 20,000 cycles, and every point on the grade. Not run: the DRC deck covered the 45 of 225 windows that sign-off draws, on each configuration. Two further draws on the grade's identical layout of run grade-2 passed (``runs/15_grade_1000.rst``).
