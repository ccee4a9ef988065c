Release 2.1
===========

Release 2.1 is commit 8eda800. It was cloned into an empty folder with an empty build folder, and ``make -j2 signoff THREADS=8`` rebuilt releases 1.0, 1.1 and 2.0, built the spare base from synthesis to its views, made the metal-only ECO of 2.1 on the routed base and wrote its views, diffed all four abstracts against 1.0's, and ran ``signoff run`` and the own checks on the five configurations. It took 102 minutes 4 seconds and ended with no make error. ``signoff run --release`` then ran on the same build for each configuration, into folders of their own.

.. code-block:: text

   SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_1000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp.toml --release:             SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml --release:        SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000.toml --release:        SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000_spare.toml --release:  SIGNOFF PASS vbp_1000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco2.toml --release:        SIGNOFF PASS vbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on the five databases:

.. code-block:: text

   XCHECK PASS                                   (1.0 RTL, the 1.1 RTL on 1.1, the grade and the base, the 2.1 RTL on 2.1)
   SCAN PASS: 12 chains, 2099 stages             (1.0, 1.1 and the grade)
   SCAN PASS: 12 chains, 2121 stages             (the base and 2.1, the 21 spare flops on no chain as planned)
   CLOCK_REPORT PASS                             (all five)
   CELL_REPORT PASS                              (all five; spares apart, 0 in use on the base and 8 on 2.1)
   CHECK_FLOORPLAN PASS                          (the grade, and the base with 21 clusters, 2.46%, 31.6 um)
   check_floorplan_spare: failed as it should    (the base, on a plan of three inverters a cluster)
   eco2-selftest: failed as it should            (2.1, a faulty change and a short net list)
   readback-selftest: failed as it should        (all five)
   HANDOFF ... PASS                              (54 sessions: 6 per-corner SDC on 1.0; 6 per-corner and 6 per-mode on the others)
   handoff-sdc-selftest: failed as it should     (all five)
   ECO abstract: build/vbp_eco1/views/vbp.lef equals build/vbp/views/vbp.lef
   Grade abstract: build/vbp_1000/views/vbp.lef equals build/vbp/views/vbp.lef
   Spare base abstract: build/vbp_1000_spare/views/vbp.lef equals build/vbp/views/vbp.lef
   ECO abstract: build/vbp_eco2/views/vbp.lef equals build/vbp/views/vbp.lef

Releases 1.0, 1.1 and 2.0 are unchanged: ``6_final.def`` and ``6_final.v`` of ``build/vbp``, ``build/vbp_eco1`` and ``build/vbp_1000`` are byte-identical to those of the 2.0 release run (commit 4150091). The base's and the ECO's ``6_final.def`` and ``6_final.v`` are byte-identical to those of runs spare-3 and eco2-2, so every figure of ``runs/18_spare_base.rst`` and ``runs/19_eco_2_1.rst`` holds for the release, and the ``record`` checks of all five configurations passed 19 of 19 items. The ECO mapped the same eight spares and rerouted the same 18 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (vbp_1000)
     - Spare base (vbp_1000_spare)
     - 2.1 (vbp_eco2)
   * - Setup, func, SS
     - +32.5 ps
     - +40.5 ps
     - +40.5 ps
   * - Hold, func, SS / FF
     - +13.7 / +7.2 ps
     - +26.6 / +8.2 ps
     - +26.6 / +8.2 ps
   * - Hold at FF under the model's constraints
     - 5.1 ps
     - 8.2 ps
     - 8.2 ps
   * - Cells added, removed, moved, resized; nets rerouted
     -
     -
     - 0, 0, 0, 0; 18
   * - Standard cells, of which spares
     - 13,149
     - 15,356, 378
     - 15,356, 378 (8 in use)

Sign-off's ``rtl`` check proved 10,001 of 10,002 compare points on 1.0 and 1.1 (history[4] on 64 random runs of 20,000 cycles), every point on the grade, and 10,009 of 10,011 on the base and on 2.1 (history[0] and [1] on such runs). Not run: the DRC deck covered the 45 of 225 windows that sign-off draws, on each configuration. Two further draws on the ECO's identical layout of run eco2-2 passed (``runs/19_eco_2_1.rst``).
