Release 3.0
===========

Release 3.0 is commit d71bcdb. It was cloned into an empty folder with an empty build folder, and ``make -j2 signoff THREADS=8`` rebuilt releases 1.0, 1.1, 2.0, the spare base and 2.1, built the compact derivative from synthesis to its views, diffed the four abstracts that must equal 1.0's, and ran ``signoff run`` and the own checks on the six configurations. It took 102 minutes 37 seconds (6,157 s) and ended with no make error. ``signoff run --release`` then ran on the same build for each configuration, into folders of their own.

.. code-block:: text

   signoff run signoff/vbp.toml:              SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml:         SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000.toml:         SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000_spare.toml:   SIGNOFF PASS vbp_1000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco2.toml:         SIGNOFF PASS vbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_compact.toml:      SIGNOFF PASS vbp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/vbp.toml --release:             SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco1.toml --release:        SIGNOFF PASS vbp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000.toml --release:        SIGNOFF PASS vbp_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_1000_spare.toml --release:  SIGNOFF PASS vbp_1000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vbp_eco2.toml --release:        SIGNOFF PASS vbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vbp_compact.toml --release:     SIGNOFF PASS vbp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME on a fresh clone of commit 2b08764, which has the release's flow) passed in 646 s, with the compact derivative's placement, its early sign-off and its floorplan check, and the clear run on the 2.1 sources.

The own checks passed on all six databases: the four-state run (six times), the scan shift of the 12 chains (2,099 stages on 1.0, 1.1 and 2.0, 2,121 on the base, 2.1 and 3.0), the clock report and the cell report (six times each), the floorplan check on 1.0, the grade and 3.0 with the spare section of the base and its self-test, the read-back self-test and the per-corner SDC check with its self-test on all six, the SDC check of each mode on the configurations that have that file, the ECO self-test of 2.1, and the clear run against a weak provider on 3.0's routed netlist. The abstracts of 1.1, 2.0, the base and 2.1 equal 1.0's.

Releases 1.0, 1.1, 2.0, the spare base and 2.1 are unchanged: ``6_final.def`` and ``6_final.v`` of ``build/vbp``, ``build/vbp_eco1``, ``build/vbp_1000``, ``build/vbp_1000_spare`` and ``build/vbp_eco2`` are byte-identical to those of run ref-2.1, the clean build of commit 6cc7469 on this machine (``sha256sum -c`` of its ten files: all OK). The build folders of the 2.1 release run were not kept, so the comparison is with that rebuild. Its spare base's sign-off gave the release record's figures to the last digit (``runs/21_compact.rst``), which the byte-identical files then carry to this build, and the ``record`` checks of the six configurations, which compare every figure with ``runs/signoff.csv``, passed.

3.0's ``6_final.def`` and ``6_final.v`` are byte-identical to those of run compact-8, so every figure of ``runs/21_compact.rst`` and of the README's targets of 3.0 holds for the release.
