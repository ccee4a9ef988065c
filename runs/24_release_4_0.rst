Release 4.0
===========

Release 4.0 is commit 203354e. It was cloned into an empty folder with an empty build folder, and ``make -j2 signoff THREADS=8`` rebuilt releases 1.0, 1.1, 2.0, the spare base, 2.1 and 3.0, built the three-table derivative from its sources to its views, diffed the four abstracts that must equal 1.0's, and ran ``signoff run`` and the own checks on the seven configurations. It took 2 hours 9 minutes 28 seconds (7,768 s) and ended with no make error. For most of that time the reference rebuild of 3.0 (run ref-3.0, below) ran beside it at a lower priority, so the duration is not comparable with the 102 minutes of the 3.0 release run. ``signoff run --release`` then ran on the same build for each configuration, into folders of their own, with ``-j 4``.

.. code-block:: text

   signoff run signoff/vbp.toml:              SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml:         SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000.toml:         SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000_spare.toml:   SIGNOFF PASS vbp_1000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco2.toml:         SIGNOFF PASS vbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_compact.toml:      SIGNOFF PASS vbp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_small.toml:        SIGNOFF PASS vbp_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/vbp.toml --release:             SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml --release:        SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000.toml --release:        SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000_spare.toml --release:  SIGNOFF PASS vbp_1000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco2.toml --release:        SIGNOFF PASS vbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_compact.toml --release:     SIGNOFF PASS vbp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_small.toml --release:       SIGNOFF PASS vbp_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME on a fresh clone of commit f599511, which has the release's flow and the clock-driver study below) passed in 729 s, with the derivative's case regeneration, bench at N = 3, clear, table-2 and fold-equivalence runs, its placement with ``signoff run --early``, its floorplan check and that check's self-test.

Own checks
----------

The own checks passed on all seven databases:

- the four-state run (seven times; on 4.0, 716 clk_core and 318 hclk cycles, 579 predictions, 23 overrides);
- the scan shift of the 12 chains: 2,099 stages on 1.0, 1.1 and 2.0, 2,121 on the spare base, 2.1 and 3.0, and 1,895 on 4.0 (146 stages on chains 0 to 5 and 7 to 9, 151 on chain 6, 143 on chain 10, 287 on chain 11), with the 18 spare flops of 4.0 on no chain;
- the clock report and the cell report, seven times each (4.0: skew 51.0 ps and insertion 268.4 ps at SS, 41.9 ps and 168.1 ps at FF; hold buffers 4.37% of standard-cell area, SLVT 3.74% of standard cells, 324 spare cells apart, 2.52%);
- the floorplan check on the grade, the spare base (with its spare section and that section's self-test), 3.0 and 4.0 (box 12,974 um2, notch 24.02%, value strip 74.4%, west arm 56.3%, channels 49.2%, notch strip 39.0%, spares 18 clusters, 24.1 um at most from a register), and the derivative's self-test (box, notch share and a 55% density limit), which failed as it should;
- the read-back self-test and the per-corner SDC check with its self-test on all seven, which failed as they should, and the SDC check of each mode on the configurations that have that file;
- the ECO self-test of 2.1;
- the clear run against a weak provider on 3.0's and on 4.0's routed netlists (4.0 at N = 3: ten cases, WEAK_CLEAR PASS), and the directed table-2 write run on 4.0's netlist (two passes of 40 lookups each, TABLE_WRITE PASS);
- the fold equivalence of 4.0: the folded history against 2.1's, 1,037 of 1,037 points proved, with the faulty copy (a load valid of another operand) failing as it should.

The abstracts of 1.1, 2.0, the spare base and 2.1 equal 1.0's.

Earlier releases unchanged
--------------------------

The build folders of the 3.0 release run were not kept, so the reference is run ref-3.0: a clean checkout of 3.0's record commit 7e3eb88, built by ``make -j1 all THREADS=8`` on this machine into an empty build folder, at the same thread count as the release run. ``6_final.def`` and ``6_final.v`` of ``build/vbp``, ``build/vbp_eco1``, ``build/vbp_1000``, ``build/vbp_1000_spare``, ``build/vbp_eco2`` and ``build/vbp_compact`` of the release run were compared with those of ref-3.0 by ``sha256sum``:

.. code-block:: text

   $ sha256sum -c ref-3.0.sha256   (the twelve files of ref-3.0, checked in the release run's build folder)
   vbp/6_final.def: OK
   vbp/6_final.v: OK
   vbp_eco1/6_final.def: OK
   vbp_eco1/6_final.v: OK
   vbp_1000/6_final.def: OK
   vbp_1000/6_final.v: OK
   vbp_1000_spare/6_final.def: OK
   vbp_1000_spare/6_final.v: OK
   vbp_eco2/6_final.def: OK
   vbp_eco2/6_final.v: OK
   vbp_compact/6_final.def: OK
   vbp_compact/6_final.v: OK

All twelve are byte-identical, so releases 1.0 to 3.0 are unchanged by 4.0. ref-3.0 itself ended with no make error.

The ``record`` checks of the six configurations, which compare every figure with ``runs/signoff.csv``, passed.

Release 4.0 as signed off
-------------------------

The figures of ``vbp_small`` equal those of run small-1 (``runs/23_small.rst``): setup +20.1 ps at SS, hold +8.0 ps at FF, power 62.74 mW at TT with 56.05 mW in the macros (an estimate), IR drop 1.74%, 115,676 um of wire, 1,864.3 um2 of standard cells, box 12,973.9 um2, and the ``record`` check passed 19 of 19 items against the figures of small-1. The build folder of small-1 was not kept, so its DEF and netlist were not compared byte for byte.

Clock drivers in the timing models
----------------------------------

The timing models are written from the mode's constraints with the drive-4 buffer of the SDC on the clock ports only (``doc/integration.rst``, Port timing), so that the tree inside the model sees the clock slew of sign-off. ``write_timing_model`` then also counts that buffer's own delay into the clock insertion of the model, where a core's tree that drives the pin directly has no such buffer. ``make driver-study`` (``flow/driver_study.tcl``, ``scripts/driver_study.py``) measures it on each configuration's views: it reads the slew that the buffer gives each clock port, writes the func model again with that slew on the port and no driving cell, and compares the rising-edge clock tree paths with those of the delivered model. On the views of this release run (``make driver-study`` of commit f599511, run on the release run's build folder), the max clock tree path of the rising edge in ps, delivered against written without the driver, and the difference of the unrounded values:

.. list-table::
   :header-rows: 1

   * - Configuration
     - clk_core at SS
     - hclk at SS
     - clk_core at FF
     - hclk at FF
   * - 1.0 (vbp)
     - 269.9 against 266.9: 2.9
     - 136.8 against 134.0: 2.8
     - 165.1 against 163.6: 1.5
     - 82.8 against 81.4: 1.4
   * - 1.1 (vbp_eco1)
     - 269.9 against 267.0: 2.9
     - 136.8 against 134.0: 2.8
     - 165.3 against 163.9: 1.5
     - 82.8 against 81.4: 1.4
   * - 2.0 (vbp_1000)
     - 272.1 against 269.5: 2.6
     - 135.1 against 132.1: 3.0
     - 170.3 against 168.9: 1.3
     - 81.9 against 80.4: 1.5
   * - spare base (vbp_1000_spare)
     - 270.9 against 268.3: 2.6
     - 134.9 against 132.3: 2.6
     - 166.9 against 165.6: 1.3
     - 81.5 against 80.2: 1.3
   * - 2.1 (vbp_eco2)
     - 270.9 against 268.3: 2.6
     - 134.9 against 132.3: 2.6
     - 166.9 against 165.6: 1.3
     - 81.5 against 80.2: 1.3
   * - 3.0 (vbp_compact)
     - 315.0 against 312.3: 2.6
     - 234.8 against 232.2: 2.6
     - 210.6 against 209.3: 1.3
     - 159.4 against 158.1: 1.3
   * - 4.0 (vbp_small)
     - 275.3 against 272.7: 2.6
     - 148.8 against 146.3: 2.6
     - 172.1 against 170.7: 1.3
     - 93.0 against 91.6: 1.3

The delivered models state the insertion 1.3 to 1.5 ps too long at FF and 2.6 to 3.0 ps too long at SS (max clock tree path). A core that balances its tree to the models sees the block's registers that much earlier than the models state: hold at the core's registers that capture the block's outputs is that much smaller than the models read, and setup at the block's inputs likewise. Against the models' hold slacks at FF on the block's outputs (``final_*`` 53.8 ps, ``ahb_*`` 52.2 ps and ``scan_out`` 68.1 ps on 4.0) this is small, and the models are not written again for the release: the item is listed in the README's limits and in the integration notes. A test of ``scripts/driver_study.py`` on small Liberty files (``tests/test_driver_study.py``) shows that it fails on a missing clock pin, a missing model and a model without the driver whose insertion is longer.
