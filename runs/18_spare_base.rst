Spare base of the 1.0 GHz grade
===============================

The spare base is the grade of 2.0 built again by ``make spare`` into ``build/vbp_1000_spare``, with ``VBP_GRADE=1000`` and ``VBP_SPARES=1``. ``flow/config_spare.mk`` adds, on top of the grade's settings, 21 clusters of 18 tied spare cells placed after the repair that follows global placement (``scripts/spares.py``, derived in ``doc/plan.rst``), per-module mapping in synthesis, and a routed ECO that reads the model's constraints after its parasitics. Its configuration, ``signoff/vbp_1000_spare.toml``, includes the locked ``signoff/vbp_1000.limits.toml`` and ``signoff/vbp.common.toml``.

Run spare-1
-----------

The first run took the grade's flat synthesis and stages up to global placement from run grade-2 and added the clusters. It met timing through detailed routing (clock tree and repair +17.8 ps at SS, global route +16.3 ps with no overflow, 0 router violations) and stopped in the ECO stage's measure step:

.. code-block:: text

   [WARNING STA-1652] build/vbp_1000_spare/5_3_eco_before.spef line 588492, pin spare_02_tie:144 not found.
   build/vbp_1000_spare/eco_before.log: an SDC name matches nothing

The tie cell and its net were both named ``spare_02_tie``. The SPEF name map then gives one index two meanings, and OpenSTA reads the net's internal node ``spare_02_tie:144`` as pin 144 of the tie cell, so the tie nets' parasitics were dropped with a warning, which the flow's check stops on. The tie cell is now ``spare_NN_tielo`` and its net ``spare_NN_tie``.

Run spare-2
-----------

With that fixed, the base routed and its views were written. The routed ECO, reading the model's constraints after the parasitics, ended at 8.0 ps of hold at FF and the views read 8.0 ps, where the grade's ECO ended at 8.3 ps and its views read 5.1 ps. Setup at SS under the model's constraints was +43.0 ps, 13,554 cells in all.

The metal-only ECO on this base (run eco2-1, ``runs/19_eco_2_1.rst``) then failed sign-off's equivalence check on three registers that the change does not touch:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 58 s
           error registers: 3 of 2147 registers' next states are undecided: history[1], history[3], history[5]

The check compares the ECO's netlist with the synthesis of the patched RTL. Both syntheses were flat, and ABC mapped the value fold of the history register differently in each, although ``vbp_history`` is the same in both. The cone of history[1] has 88 leaves and about 180 cells in each netlist, 54 against 62 of them XNOR2. With no internal points in common, the proof of two such XOR trees did not end within the check's conflict limit, and a larger ``patience`` does not raise that limit.

Run spare-3
-----------

The base now maps each module on its own and flattens after (``SYNTH_KEEP_MODULES``, read_slang with ``--keep-hierarchy``). Synthesized separately, the sources of 2.0 and of 2.1 then give the same cells for the history cones (183 cells each for history[1] and history[3], of the same types). The cost is 18% more cells at synthesis (12,482 against 10,537, mostly inverters and AND2 gates that flat mapping folded across module ports), 2.5% more synthesized area (8,290 against 8,091 um2) and 22 more registers, which flat synthesis had merged across modules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at FF
     - Cells
     - Notes
   * - synthesis
     -
     -
     - 12,482
     - 8,290 um2, 2,121 registers
   * - spares
     -
     -
     - 378 added
     - 21 clusters, 2.78% of the 13,608 cells at that stage
   * - clock tree and repair
     - +15.4 ps
     - +9.7 ps
     - 15,085
     - skew 33.9 ps, insertion 266.5 ps at SS
   * - global route and repair
     - +17.4 ps
     - +10.0 ps
     - 15,351
     - no overflow, SLVT 3.3%, hold buffers 3.7%
   * - detailed route
     -
     -
     -
     - 0 violations
   * - routed ECO, model's constraints
     - +49.2 ps
     - +8.2 ps
     - 15,356
     - 5 hold buffers, 10 nets rerouted
   * - sign-off
     - +40.5 ps
     - +8.2 ps
     - 15,356
     - SIGNOFF PASS, 28 passed

``signoff run signoff/vbp_1000_spare.toml --record`` ended ``SIGNOFF PASS vbp_1000_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The first such run failed ``crossings`` alone, because per-module synthesis names the two reset synchronisers' outputs inside their ``vbp_sync`` instances (``u_cdc.u_core_reset_sync.q``) where flat synthesis named them after their nets (``status_core_reset``). Those two names now stand in ``signoff/vbp.flat.toml`` and ``signoff/vbp.modules.toml``, and the other nine of that entry stay in the common file.

The own checks on the base (``make spare-checks``) passed: the four-state run (716 clk_core and 318 hclk cycles), the scan shift of the 12 chains (2,121 stages, the 21 spare flops on no chain as planned), the clock report, the cell report with the spares apart (378 cells, 46.2 um2, none in use), the floorplan check with the spare figures (21 clusters, 2.46% of 15,356 standard cells, every register within 31.6 um of a cluster), the read-back and hand-off SDC checks and their self-tests, and the floorplan check's spare section failing on a plan with three inverters a cluster. The LEF abstract equals 1.0's (``make spare-abstract``).

Cost of the spares
------------------

2.0 is run grade-2, the base is run spare-3. Timing by path class at SS in func mode comes from ``make grade-compare`` and ``make spare-compare`` on the views' SPEF, so it reads 36.9 ps where sign-off reads 32.5 ps for 2.0. The counters' class has 46 paths on the base where the grade had 41, since their register names now carry the module.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - Spare base
   * - Reset fan-out from core_rst_n
     - +36.9 ps
     - +42.5 ps
   * - Event counters
     - +62.7 ps
     - +53.7 ps
   * - Value feed into the history
     - +77.7 ps
     - +38.7 ps
   * - History through the hashes to the macro address
     - +71.3 ps
     - +62.2 ps
   * - Compare to select and the final registers
     - +107.1 ps
     - +182.0 ps
   * - Retire to training and masked writes
     - +164.8 ps
     - +140.8 ps
   * - Macro read to the tag compare
     - +174.3 ps
     - +229.9 ps
   * - Port paths
     - +190.4 ps
     - +174.1 ps
   * - Sign-off setup at SS, hold at SS and FF
     - +32.5, +13.7, +7.2 ps
     - +40.5, +26.6, +8.2 ps
   * - Placed standard cells
     - 13,149
     - 15,356, of which 378 spares
   * - Standard-cell area
     - 1,976.7 um2
     - 2,214.8 um2, of which 46.2 um2 spares
   * - Utilization of the L, floorplan and placed
     - 51.98%, 55.08%
     - 53.24%, 56.58%
   * - Hold buffers
     - 3.75% of cell area
     - 3.73%
   * - SLVT cells
     - 3.38%
     - 3.41%
   * - Static IR drop VDD, VSS (estimate)
     - 1.30%, 1.45%
     - 1.37%, 1.23%
   * - clk_core skew at SS, FF (estimate)
     - 31.0, 27.9 ps
     - 29.1, 25.5 ps
   * - clk_core insertion at SS, FF
     - 265.9, 166.5 ps
     - 262.9, 163.5 ps
   * - Leakage at TT: macros (estimate), standard cells, spares
     - 3093.6, 14.9, 0 uW
     - 3093.6, 17.1, 0.4 uW

The spares themselves cost 378 cells, 46.2 um2 and 0.4 uW of leakage. Most of the other differences come from per-module mapping: 1,829 more logic cells, 192 um2 more area and 66 more SLVT cells (511 against 445), which take 1.9 uW more leakage. The worst class, the value feed into the clock gates of the history's operand registers, lost 39 ps and keeps 38.7 ps. Every class keeps more than 38 ps.

Not run on the base: DRC beyond the sign-off run's own draw of 45 of the 225 windows.
