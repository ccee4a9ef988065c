Release 1.1
===========

Release 1.1 is commit d420e3f. It was cloned into an empty folder with an empty build folder, and ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to its views, made the 1.1 ECO on the routed 1.0 database, built the 1.1 views, and ran ``signoff run`` and the own checks on both configurations. It took 73 minutes 55 seconds and ended with exit status 0. ``signoff run --release`` then ran on the same build for both configurations.

.. code-block:: text

   SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp.toml --release:       SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml --release:  SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both databases:

.. code-block:: text

   XCHECK PASS                                   (1.0 RTL, then the patched RTL)
   SCAN PASS: 12 chains, 2099 stages             (both)
   CLOCK_REPORT PASS                             (both)
   CELL_REPORT PASS                              (both)
   readback-selftest: failed as it should        (both)
   HANDOFF ... PASS                              (6 per-corner SDC sessions on 1.0; 6 per-corner and 6 per-mode on 1.1)
   handoff-sdc-selftest: failed as it should     (both)
   ECO abstract: build/vbp_eco1/views/vbp.lef equals build/vbp/views/vbp.lef

The abstract diff (``build/vbp_eco1/views/lef.diff``) is empty. The 1.1 figures repeat those of run eco1-dev (``runs/12_eco_1_1.rst``): its ``6_final.def``, ``6_final.v``, synthesized netlist, abstract and per-mode SDC are byte-identical, and the ``record`` check passed its 19 items for vbp_eco1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (vbp)
     - 1.1 (vbp_eco1)
   * - Setup, func, SS
     - +35.5 ps
     - +53.2 ps
   * - Hold, func, SS / FF
     - +12.9 / +2.7 ps
     - +24.6 / +8.2 ps
   * - Hold, shift, FF
     - +2.7 ps
     - +9.1 ps
   * - IR drop VDD / VSS (estimate)
     - 1.16 / 1.29%
     - 1.16 / 1.29%
   * - clk_core skew SS / FF (estimate)
     - 31.3 / 24.5 ps
     - 31.2 / 24.6 ps
   * - clk_core insertion SS / FF
     - 261.8 / 161.6 ps
     - 261.9 / 161.9 ps
   * - Standard cells, area
     - 13,122, 1,971.2 um2
     - 13,145, 1,973.2 um2
   * - Hold buffers, SLVT
     - 3.74%, 3.66%
     - 3.76%, 3.73%
   * - ECO cells added, removed, moved, nets rerouted
     - 
     - 39, 16, 0, 87
   * - Hand-off SDC against sign-off, largest difference
     - 0.001 ps (per corner)
     - 0.001 ps per corner, 0.148 ps per mode

The 1.0 layout rebuilt the same as in its own release: ``6_final.def`` and ``6_final.v`` are byte-identical to those of the 1.0 release run and every sign-off figure is the same. The database files from global route on are not byte-identical to that run's, although the DEF written from them is. We did not find which stored data differs.

Not run: DRC on windows other than the 45 that each run draws (``runs/12_eco_1_1.rst`` lists four more draws on eco1-dev); a clear start exactly in t+3 of a block in the bench.
