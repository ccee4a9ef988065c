Compact derivative of release 3.0
=================================

Release 3.0 is the logic of 2.1, built as RTL from ``build/vbp_eco2/src`` with the grade's and the spare base's settings, in the compact outline of ``flow/config_compact.mk`` (``make compact``, into ``build/vbp_compact``). The outline is derived in ``doc/plan.rst`` (Compact outline) from ``make region-study`` on the routed spare base of 2.1. Every run below kept the same synthesis (12,482 cells, 8,290.9 um2 with the macros) and the same arrangement: six macro columns in the south arm and a west arm of logic only. Runs compact-1 to compact-5 were judged at placement, clock tree or global route and stopped there.

Run compact-1
-------------

The first floorplan had a value strip of 2.16 um of rows and a notch target of 25%: a box of 156.60 x 114.48 um (17,928 um2), the notch corner at (39.96, 76.14), 24.94% notch and 62.63% utilization. Placement was better than 2.1's at the same stage, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - After detailed placement, SS, ideal clocks
     - Spare base of 2.1
     - compact-1
   * - Worst clk_core slack
     - -6.1 ps (select to counters)
     - +9.9 ps (training to counters)
   * - Worst slack into the macro inputs
     - +64.8 ps
     - +112.9 ps

The floorplan check found the rows at 53.9% in the west arm, 48.6% in the channels, 69.8% in the value strip and 38.6% in the strip under the notch edge, and failed once because the scan strip east of the tables has no rows (the check now reports only the regions that have them, and fails on cells in a region without rows).

The clock tree kept 2.1's three regions, split at the notch corner. The south one then held every macro column east of the corner, 116 um wide, under one tap, and the compare operands' clock gates hung deep in it, their flops 25 ps behind the mean. The tree ended at 55.7 ps of skew and 309.2 ps of insertion at SS, and global route read 84.0 and 359.6 ps. Hold repair after the tree put 918 buffers on the value inputs, whose capture flops were late, and legalising them moved cells up to 38 um (HPWL +11%):

.. code-block:: text

   TIMING cts_repair SS: setup WNS -44.1 ps, TNS -140.3 ps, worst hold 30.0 ps
   Startpoint: value_load_valid[0] (input port clocked by clk_core)
   Endpoint: u_history.g_load[0].u_gate.u_icg
     1    6.7  128.7  164.8 1078.7 v hold4749/Y (HB4xp67_ASAP7_75t_R)

Global route had no overflow (209,033 um of wire) and setup +9.0 ps after its repair.

Runs compact-2 and compact-3
----------------------------

The south arm's sinks were split into the value strip and three pairs of macro columns, each with its own tap, and a register clock gate whose flops lag the mean by more than 10 ps now moves to its region's tap, the existing delay-buffer step then bringing its flops just ahead of the mean. The tree ended at 47.8 ps of skew and 280.2 ps of insertion. The repair after it still failed the value valids by 34.8 ps, behind the same 161 ps hold buffer. The repair reads the constraints before the parasitics, so the port budgets took a register of the value strip that was at the mean without wires and 46 ps after it with them. Its hold check then asked for a delay that sign-off, which times with wires, does not need (a later session on the same cells, with the constraints read after the parasitics, read +84.5 ps of hold at FF on that input, of which the buffer gave 64.6 ps).

Run compact-3 read the constraints after the parasitics in the repair after the tree, in global route and in the stage reports (``LATE_CONSTRAINTS``, compact only). The budgets then counted from a register at the mean, the value inputs needed 63 ps of hold delay against flops of the load operands that lagged by 8 ps, and the 2.16 um value strip could not hold the buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 906 endpoints with hold violations.
   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  u_history.g_load\[2\].value\[56\]$_DFF_P_

Run compact-4
-------------

The value strip became 4.32 um of rows and the notch target 24.5%, so that the west arm keeps as much of its width as it can: notch corner (35.64, 78.30), notch 24.41%, utilization 62.19%, the box unchanged. Repair after the tree inserted 1,082 hold buffers and legalised them within 33 um. Global route had no overflow (22.99% of the resources used) and setup +6.3 ps at SS, hold +9.4 ps at FF, but the clock tree had grown to 358.9 ps of insertion and 62.5 ps of skew, over the specification's 350 ps.

Two things made it late. The tree step's wire estimate, calibrated on 2.1, read 40 ps early against global route here. And the region balance added delay buffers in rounds: each buffer is about 25 ps, more than twice the 10 ps tolerance, so a region that got one became the latest and the former latest got one in the next round. The west region and the eastern pair of columns each ended with three delay buffers (76 ps) in front of their trees:

.. code-block:: text

   clock_tap_west4052/Y (BUFx16f_ASAP7_75t_L)         163.9
   tap_delay_buffer4084/Y (BUFx4_ASAP7_75t_L)          189.6
   tap_delay_buffer4079/Y (BUFx4_ASAP7_75t_L)          215.6
   tap_delay_buffer4075/Y (BUFx4_ASAP7_75t_L)          242.9

Run compact-5 dropped the separate value region, so that the value strip is clocked with the columns above it. Its tree still ended with the regions between 297 and 310 ps after up to three delay buffers each, which showed that the balance, not the value region, caused the climb. It was stopped after the tree.

Run compact-6
-------------

The tree step now estimates clock wires with M5's own capacitance (0.1716 fF/um against 0.120) and balances the regions within 13 ps, more than half a delay buffer, so a region that gets a buffer cannot overtake the latest by more than the tolerance.

.. list-table::
   :header-rows: 1

   * - clk_core at SS
     - compact-4
     - compact-6
   * - Tree step's estimate: skew, insertion
     - 46.3, 318.7 ps
     - 43.3, 299.5 ps
   * - After the repair: skew, insertion
     - 55.7, 347.4 ps
     - 44.0, 304.2 ps
   * - Global route: skew, insertion
     - 62.5, 358.9 ps
     - 41.4, 315.3 ps
   * - Delay buffers at the region taps (west, three column pairs)
     - 3, 3, 0, 3 (and 1 at the value tap)
     - 2, 1, 0, 0
   * - Global route: setup at SS, hold at FF
     - +6.3, +9.4 ps
     - +14.2, +8.3 ps
   * - Hold buffers
     - 5.1% of cell area
     - 4.7%

Runs compact-7 and compact-8
----------------------------

The failing path of compact-6 carried two HB4xp67 delay cells in series, one from the repair after the tree and one from the routed ECO:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 37 s
           fail setup/func/SS: -0.001242 ns (at least 0), value_load2[49] to u_history.g_load[2].value[49]$_DFF_P_/D
   value_load2[49] (in)                    0.0086    0.8616
   hold5529/Y (HB4xp67_ASAP7_75t_R)        0.1620    1.0236
   hold4419/Y (HB4xp67_ASAP7_75t_R)        0.1590    1.1825

Timed alone at FF on the routed database before the ECO, the value inputs of the load operands missed hold by at most 2.4 ps under the model's constraints (0.2 ps of slack under sign-off's). The ECO mended each with an HB4xp67, 57 ps at FF but 160 ps at SS. Run compact-7 gave the ECO's hold repair a setup margin of 20 ps. The repair made the same 97 insertions, because at the moment of each insertion the path still had more than 20 ps of setup slack, and it was stopped after the ECO. Run compact-8 keeps that margin and lets the ECO's hold repair take only HB1xp67 and HB2xp67. It inserted 97 HB2xp67, and the routed ECO ended at +4.3 ps of setup at SS and +7.8 ps of hold at FF under the model's constraints, with 194 nets routed again and no router violation.

``signoff run signoff/vbp_compact.toml --record`` then ended ``SIGNOFF PASS vbp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, at +4.3 ps of setup at SS and +9.1 ps of hold. ``make compact-checks`` passed: the four-state run, the scan shift of the 12 chains (2,121 stages), the clock report, the cell report, the floorplan check, the read-back and its self-test, the SDC check of each mode and corner and its self-test, and the clear run against a weak provider on the routed netlist. The views have no SDC for every corner, since the best register for every corner is 1.502 ps off sign-off's reference (``SDC func clk_core`` in ``summary.txt``), so the check of that file, which fails on its absence, is not among the compact's checks, as on 1.0.

Clear against a weak provider
-----------------------------

``tests/directed/vbp_weak_clear_tb.sv`` drives vbp directly at 1.0 ns and 2.5 ns, whose edges repeat every 5 ns, so that a CLEAR written at the same point of that pattern starts after a fixed number of core cycles. It trains block A over the ports until branch 0 has a weak provider (table 2, counter 4, chooser counter 2) and branch 1 a strong one (table 1), measures the clear's first cycle C from the COUNT_TRAINED increase of retired probe blocks around it, and places block A so that C falls in its t+2, t+3, t+4 and t+5, with tage_valid high and low. It checks final_* against the interface's rules for every case and that nothing trains after the clear. ``make weak-clear-rtl`` passed on the 2.1 sources, and ``make weak-clear-gates`` passed on the routed netlists of 2.1 (rebuild ref-2.1) and of 3.0 (run compact-8). On the spare base's netlist, which has 2.0's rule, it failed 27 checks, every one a tage_valid-high lookup with a hit.

Copies of the 2.1 sources with one change each failed it: overriding only without a clear in progress (E3's reading, 8 errors, the t+3 and t+4 blocks), testing the cleared counter in t+3 and t+4 (W3's reading, 8 errors), masking the hits only for a clear in t+1 (4 errors) and leaving COUNT_TRAINED unmasked (4 errors).

Weaknesses of the run, from the interface as written:

- No latency from the CLEAR write to the clear's first cycle is specified, so C is measured through training. A fault that moved the hit mask and the training mask by the same cycle would pass.
- While TAGE answers, a weak provider gives the same outputs as no provider, so the weak branch's timing shows at final_* only through the strong branch or with tage_valid low.
- For a clear in t+4 the checkpoint write meets the valid-vector reset in the clear's first cycle, and the interface does not say which wins, so the run checks only that nothing trains.
- The run is timed for 1.0 ns and would report its cases as misplaced at 1.111 ns.

2.1 against 3.0
---------------

2.1 is its spare base, whose cells 2.1 keeps, from the rebuild of commit 6cc7469 on this machine (run ref-2.1). Its ``signoff run signoff/vbp_1000_spare.toml`` gave SIGNOFF PASS with the release record's figures (setup 40.47 ps, hold 8.189 ps, 2,214.82 um2 of cells, 147,813 um of wire, 89.6217 mW). 3.0 is run compact-8. Rows from ``scripts/compare_builds.py`` unless named. Figures that rest on the macro's typical-only view (power, IR drop, skew) are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (spare base)
     - 3.0
   * - Box, L
     - 21,573.4 um2, 15,829.5 um2
     - 17,927.6 um2 (-16.9%), 13,551.2 um2 (-14.4%)
   * - Notch share of the box
     - 26.63%
     - 24.41%
   * - Utilization of the L at the floorplan, placed
     - 53.24%, 56.58%
     - 62.19%, 66.49%
   * - Standard-cell density by region, routed (``scripts/check_floorplan.py`` for 3.0, ``make region-study`` for 2.1)
     - corner square 48%, channels 35%, chooser channel 39%, fetch column 7%
     - west arm 59%, channels 51%, value strip 77%, strip under the notch edge 45%
   * - Standard cells and area, without spares
     - 14,978, 2,168.6 um2
     - 15,545, 2,224.0 um2
   * - Spare cells
     - 378 in 21 clusters, 46.2 um2
     - 360 in 20 clusters, 44.0 um2
   * - Wire on M2, M3, M4, M5, M6, M7
     - 26,553, 56,784, 22,498, 22,643, 15,657, 3,678 um
     - 28,107, 50,574, 29,824, 27,832, 23,861, 4,855 um
   * - Wire in all
     - 147,813 um
     - 165,053 um (+11.7%)
   * - Setup at SS: sign-off, reset fan-out, counters, value feed into the history, hashes to the macro address, compare to select, retire to training (``make spare-compare``, ``make compact-compare``)
     - +40.5, +42.5, +53.7, +38.7, +62.2, +182.0, +140.8 ps
     - +4.3, +46.5, +28.6, +4.3, +70.2, +115.9, +84.5 ps
   * - Hold at SS and FF (sign-off)
     - +26.6, +8.2 ps
     - +25.1, +9.1 ps
   * - Hold buffers, share of standard-cell area
     - 3.73%
     - 5.09%
   * - SLVT cells
     - 3.41%
     - 3.55%
   * - clk_core skew at SS, FF (``scripts/clock_report.py``)
     - 29.1, 25.5 ps
     - 54.8, 44.8 ps
   * - clk_core insertion at SS, FF
     - 262.9, 163.5 ps
     - 306.0, 205.1 ps
   * - Static IR drop VDD, VSS, 2.22 mW per macro
     - 1.37%, 1.23%
     - 1.55%, 1.29%
   * - Power at TT (sign-off): total, clock tree, standard cells
     - 89.62, 2.61, 8.34 mW
     - 89.81, 2.71, 8.50 mW
   * - Leakage at TT: macros, standard cells, of which spares (``make leakage``)
     - 3,093.6, 17.1, 0.4 uW
     - 3,093.6, 18.3, 0.4 uW
   * - Box area on a die of 64 blocks
     - 1.381 mm2
     - 1.147 mm2, 0.233 mm2 saved

The compact outline saves 3,646 um2 a block, 0.233 mm2 on a die of 64, for 11.7% more wire, mostly on M4 to M6 across the row of macro columns, 1.4 points more hold buffers (the value inputs sit 4.32 um from their pins, behind flops that the tree clocks later than the port budgets' reference), 43 ps more clock insertion from the longer trunk and 36 ps less setup slack. The value feed into the history is the worst class, at +4.3 ps: its fold spans the whole south edge before the six bits reach the history register in the west arm.

Not run on 3.0: DRC beyond the sign-off run's own draw of 39 of the 192 windows of the smaller die.
