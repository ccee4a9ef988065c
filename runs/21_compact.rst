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

The south arm's sinks were split into the value strip and three pairs of macro columns, each with its own tap, and a register clock gate whose flops lag the mean by more than 10 ps now moves to its region's tap, the existing delay-buffer step then bringing its flops just ahead of the mean. The tree ended at 47.8 ps of skew and 280.2 ps of insertion. The repair after it still failed the value valids by 34.8 ps, behind the same 161 ps hold buffer. The repair reads the constraints before the parasitics, so the port budgets took a register of the value strip that was at the mean without wires and 46 ps after it with them. Its hold check then asked for a delay that sign-off, which times with wires, does not need (a later session with the same cells read +84.5 ps of hold at FF without that buffer).

Run compact-3 read the constraints after the parasitics in the repair after the tree, in global route and in the stage reports (``LATE_CONSTRAINTS``, compact only). The budgets then counted from a register at the mean, the value inputs needed 63 ps of hold delay against flops of the load operands that lagged by 8 ps, and the 2.16 um value strip could not hold the buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 906 endpoints with hold violations.
   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  u_history.g_load\[2\].value\[56\]$_DFF_P_

Run compact-4
-------------

The value strip became 4.32 um of rows and the notch target 24.5%, so that the west arm keeps as much of its width as it can: notch corner (35.64, 78.30), notch 24.43%, utilization 62.19%, the box unchanged. Repair after the tree inserted 1,082 hold buffers and legalised them within 33 um. Global route had no overflow (22.99% of the resources used) and setup +6.3 ps at SS, hold +9.4 ps at FF, but the clock tree had grown to 358.9 ps of insertion and 62.5 ps of skew, over the specification's 350 ps.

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
