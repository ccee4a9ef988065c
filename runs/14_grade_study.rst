Study: release 1.1 at 1.000 GHz
===============================

Before the 1.0 GHz grade was laid out, we timed the routed 1.1 database (``build/vbp_eco1/6_final.odb`` with its extracted SS SPEF from the views) under the grade's constraints: ``flow/func.sdc`` with ``VBP_GRADE=1000``, so a 1.000 ns clk_core and the budgets of 350, 400, 500 and 550 ps, with 5% OCV and the same uncertainty. ``make grade-study`` runs ``scripts/grade_study.py``, which lists the worst paths from up to 20 distinct starts to every setup endpoint within 300 ps of failing, puts each path in the first class whose rule matches, and reports the worst path of each class stage by stage. A cell stage's delay is counted at its output pin and a wire's at the input pin it drives.

Setup at SS, func mode
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 at 1.111 ns, WNS
     - 1.1 at 1.000 ns, WNS
     - Endpoints below 0
     - TNS
     - Worst path at 1.000 ns (cells, wires)
   * - event counters
     - +55.4
     - -55.6
     - 3
     - -111.5
     - clear_active to live_counts[126]: 13 cells 974 ps, wires 9 ps
   * - reset fan-out from core_rst_n
     - +55.0
     - +4.0
     - 0
     - 0
     - core_rst_n to the first stage of the config request synchronizer: 550 ps budget, 7 cells 314 ps, wires 35 ps
   * - history through the hashes to the macro address
     - +116.5
     - +5.5
     - 0
     - 0
     - lookup_addr[22] to the read clock gate of table 4 bank 1: 9 cells 681 ps, wires 58 ps
   * - compare to select and the final registers
     - +177.4
     - +66.4
     - 0
     - 0
     - read_bank[1] to hit[0] in table 4: 16 cells 827 ps, wires 17 ps
   * - value feed into the history
     - +123.0
     - +72.0
     - 0
     - 0
     - value_cmp_valid[0] to the capture clock gate: 550 ps budget, 2 cells 158 ps
   * - configuration, status and AHB
     - +222.9
     - +111.9
     - 0
     - 0
     - clear_active to hit[1] in table 4: 11 cells 721 ps, wires 85 ps
   * - port paths
     - +228.6
     - +177.6
     - 0
     - 0
     - flush_id[4] to flush_slot[4]: 550 ps budget, 2 cells 163 ps
   * - retire to training and masked writes
     - +298.2
     - +187.2
     - 0
     - 0
     - retire copy read to field_data[0] of table 4: macro 240 ps, 9 cells 505 ps
   * - macro read to the tag compare
     - over +300
     - +204.5
     - 0
     - 0
     - table 1 bank 2 read to hit[1]: macro 240 ps, 8 cells 471 ps
   * - checkpoint write data
     - over +300
     - over +300
     - 0
     - 0
     -
   * - crossings
     - over +300
     - over +300
     - 0
     - 0
     -

The design-wide figures were WNS -55.6 ps and TNS -111.5 ps on three endpoints at 1.000 ns, against +55.0 ps at 1.111 ns. The 111 ps of the shorter period come off every register path in full, and off an input path by the period less the budget's cut (51 ps for reset, value feed and flush, 56 ps for retire, 66 ps for fetch, 71 ps for TAGE). In shift mode the grade changes nothing: the worst setup path is the crossing bound of 1000 ps at +796.5 ps, and every other path has over 7.2 ns.

Cause
-----

Only one class fails. The three failing endpoints are bits 125 to 127 of the event counters, the top of a 32-bit increment that synthesis built as a ripple of eight AND5x1 gates (89 ps each) behind the clear term. The launching register's clock also arrives 34 ps after the capturing one's. Two classes sit within 6 ps of failing. The reset fan-out from core_rst_n reaches about 560 registers through a buffer tree of 7 stages, and the read clock gate's enable of table 4, the farthest cluster from the fetch registers, takes the longest hash.

The synthesis of 1.1 was set for 1.111 ns. ABC's own estimate of the counter path is 761 ps, because it sees no wires, slews from real fanout or the 5% derate, so the target alone does not restructure the chain. The netlist synthesized with a target of 800 ps has the same 10,561 cells and 8,091 um2 as 1.1's, a few of them in another threshold voltage, and ABC reports the chain at 761 ps against that target.

Plan
----

- Synthesis aims at 800 ps, the period less the 200 ps that clock to output, setup, uncertainty and derate take at SS. As shown above, this moves little, and the repair after placement has to do the rest.
- The flow repairs setup at 1.000 ns from placement on. The counter chain needs about 60 ps, which sizing and SLVT cells on its eight AND5 stages can give (an SLVT AND5x1 is about a third faster), within the 25% SLVT cap.
- The reset fan-out and the read-gate enable keep their structure, since the study shows them meeting with a few ps to spare on a layout timed for 1.111 ns.
- Macros, pins, outline and straps stay those of 1.0, since no class is limited by a wire between clusters (58 ps at most).
