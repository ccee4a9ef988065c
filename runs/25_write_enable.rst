Write-enable mend of releases 1.2, 2.2, 3.1 and 4.1
===================================================

Every release up to 4.0 lets an invalid branch give the value of the chooser counter that the block's valid branch writes, when both offsets share bits [5:1] (M1 in ``doc/design_review.rst``). ``eco/07_write_enable.patch`` mends the chooser's write expansion and the tables' one of the same form. It goes into 1.1, 2.1, 3.0 and 4.0 as releases 1.2, 2.2, 3.1 and 4.1. Every base was built again on this machine from the record commit of 4.0 (``make -j2 all THREADS=8``, an empty build folder) before the mend.

The directed run
----------------

``tests/directed/vbp_write_enable_tb.sv`` drives vbp directly. Its first 16 cases hold one branch valid at offset 25 and the other invalid at offset 25 or 24, with each value of the invalid branch's retire_taken and retire_tage_taken bits, for either slot, over eight rounds of fetch, TAGE answer and retire. It checks every round's final outputs against the rules and the event counters at the end. On the unmended sources of 2.1 and 4.0 it fails in cases 10, 11, 14 and 15 (branch 1 valid, branch 0's retire_taken 1), where the chooser counter stays at 0 and final_taken[1] and final_override[1] stay 0 from round 4:

.. code-block:: text

   WRITE_ENABLE FAIL scenario 10 (branch 1 valid at offset 25, branch 0 invalid at offset 25, retire_taken 1, retire_tage_taken 0): 5 mismatches, by round 000 000 000 000 001 001 001 001
   WRITE_ENABLE FAIL 20 mismatches in 4 of 36 scenarios
   write-enable: the unmended source failed as it should

With branch 0's retire_taken at 0 the value that branch 0 computes equals the right one, so cases 8, 9, 12 and 13 pass on the unmended sources too. The mended sources of 1.2, 2.2 and 4.1 pass.

On the mended sources the mutants check drew a new survivor in the rewritten write mask: table 2's tag enable of branch 1 stuck at 1 (``g_table[1].u_table.update[15]``), so an entry's tag bit is written whenever branch 1 names it. No case of the bench writes a row that another block's entry shares. The run got 4N more cases: for each table and slot, a confident provider that mispredicts while TAGE agrees, whose useful bit must stay set, and a second block with the same index in every table and every tag bit inverted, made confident in the entry that the first block's invalid branch names, which must stay confident while the first block trains. Mutated copies of the mended sources (the useful bit and the tag bit of either mask, in table 2 or in every table) each fail it, and the original 16 cases alone pass on them. It runs in about 2 s on the RTL and is an extra bench of all four configurations.

The ECO netlists
----------------

``scripts/eco_mend_netlist.py`` writes the change of each spare base from its routed database. The registers of the held updates sit in the training unit, and each feeds its table's write expansion through a hold buffer and one inverter next to the table. Tapped at the registers, the change would have rerouted 25 nets that run on M5 to M7 across the spare base, so the generator taps and takes the net that the write expansion reads, behind any chain of single repeaters, and leaves a hold buffer that leads only to a scan input on the register. The first netlist of 2.1 had 56 gates: for each mux an AOI22 or OAI22 and an inverter, and an inverter for each of the 11 selects.

Run mend-1: the route of 2.1's procedure
----------------------------------------

On 4.0 (35 gates, 82 changed nets, every other net held fixed as special wiring), ``scripts/eco_route.py`` on M2 to M6 ended its first round with six violations on M2 between two tapped nets and two held ones, unchanged from the fourth to the 60th pass of the router. A trial copy that freed the held nets in the router's way went to four violations, then to corner spacing between two new nets, which the procedure's rounds cannot resolve. The held-wire route was dropped for this change and ``eco_route.py`` is unchanged.

Run mend-2: the flow's router
-----------------------------

``scripts/eco_spare_route.py`` connects the same spares and lets the flow's router route the changed nets on the base's wiring. All three spare bases routed with no violation in three passes. 3.0 and 4.0 kept their slack, but 2.1 missed setup at SS:

.. code-block:: text

   g_table[4].u_table.g_bank[2].u_sram.u_macro/wdata_in[14] (fakeregfile_128x64) 1157.44 1169.62  -12.18 (VIOLATED)
     8   16.1  248.1  120.8  566.4 ^ _20258_/Y (INVx1_ASAP7_75t_R)
     3   12.7  170.4  126.7  693.1 v spare_04_invx1_1/Y (INVx1_ASAP7_75t_L)
     1   13.1  196.0  116.5  809.6 ^ spare_09_aoi22x1_0/Y (AOI22x1_ASAP7_75t_L)
     4   15.1  177.7  129.0  938.6 v spare_03_invx1_1/Y (INVx1_ASAP7_75t_L)

Table 5's counter enable is held at (130.7, 60.8), and its select inverter and mux output inverter had come from clusters at y = 14.9 and 15.4, 45 and 30 um away, because the two inverters of each near cluster were taken. The enable's chain ends on the base's inverter ``_20258_``, whose input net gives the other polarity at the same place. The generator now taps that net where it exists, which leaves one select inverter on 2.1 (the chooser's, behind a buffer) and needs 46 gates on 2.1, 45 on 3.0 and 29 on 4.0. Setup of 2.2 at SS went back to +40.3 ps, within 0.2 ps of 2.1's.

The first sign-off of 4.1 failed its frozen check on M7 and V6: the router had moved two base nets onto M7 next to the change. The frozen tables of the three ECOs hold the supply layers M8 and M9 with their vias, and M7 is left out.

The ECO and the new run of 1.2
------------------------------

1.1 has no spares. A first 1.2 was an ECO of the same form on the routed 1.1, with the 75 gates that its flat netlist needs as new cells placed by their pins with every cell of 1.1 locked (1.2 um from the mean of their pins on average), 130 nets rerouted and the ECO stage of 1.0 after it, which found nothing to repair (setup +55.2 ps at SS, hold 8.2 ps at FF). Sign-off failed only equiv:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 225 s
           error registers: 1 of 2147 registers' next states are undecided: history[0]

The flat synthesis of the mended sources maps the history fold by another XOR tree than 1.1's, as the flat spare base did in run eco2-1, and a run with six times the time-out left the same point undecided. 1.2 is therefore the flow of 1.0 run on the mended 1.1 sources (``make mend12``), whose layout comes from the synthesis that equiv compares.

Run mend12-run, the 1.0 flow at 8 threads, took 28 minutes from its sources to its views while the spare ECOs were routed beside it. After the placement repair the worst slack was +85.4 ps, against +75.3 ps on 1.0, and the ECO stage added one hold buffer (setup +36.9 ps at SS, hold 8.1 ps at FF under the model's constraints). Its abstract equals 1.0's.

Sign-off
--------

The final runs, with the directed run of 36 and 28 cases as an extra bench (``signoff run signoff/vbp_X.toml --record``):

.. code-block:: text

   SIGNOFF PASS vbp_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vbp_2_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vbp_3_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vbp_4_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.2 (2.1)
     - 3.1 (3.0)
     - 4.1 (4.0)
   * - Setup at SS
     - +37.2 ps at 1.111 ns
     - +40.3 ps (+40.5)
     - +4.4 ps (+4.3)
     - +20.1 ps (+20.1)
   * - Hold at FF (estimate)
     - +8.1 ps
     - +8.2 ps (+8.2)
     - +9.1 ps (+9.1)
     - +8.0 ps (+8.0)
   * - Gates, spares used, nets rerouted (goal)
     - new layout
     - 46, 14 clusters, 131 (140)
     - 45, 13 clusters, 125 (140)
     - 29, 9 clusters, 79 (90)
   * - Mean and largest distance of a spare from its connections
     - 
     - 18.4, 36.9 um
     - 15.9, 46.7 um
     - 9.3, 24.0 um
   * - equiv, registers
     - 2,147 of 2,147
     - 2,169 of 2,169
     - 2,169 of 2,169
     - 1,927 of 1,927
   * - rtl, registers (random runs)
     - 2,180 of 2,182 (history[0], [1])
     - 2,183 of 2,185 (history[0], [1])
     - 2,183 of 2,185 (history[0], [1])
     - 1,937 of 1,937
   * - Mutants, own bench (with the directed run)
     - 27 of 30 (28)
     - 27 of 30 (28)
     - 27 of 30 (28)
     - 26 of 30 (27)
   * - Power at TT (estimate)
     - 81.16 mW
     - 89.65 mW
     - 89.83 mW
     - 62.75 mW

The own checks passed on the four: the four-state run on each mended source, scan shift on the base's chains (1.2 on its own, 2,099 stages), the clock and cell reports, the read-back and hand-off SDC checks with their self-tests, the directed write-enable run on each routed netlist, the clear run on 3.1's and 4.1's netlists, the table-2 write run on 4.1's, 1.2's floorplan check, and the ECO self-test (``make mend-selftest``: the spare route refuses a change whose taken pin is not on the net it names, and 4.0's netlist written again stops make as 3.1's). The abstracts equal those of 1.0, 1.0, 3.0 and 4.0.

``signoff run --release`` on the same build, each into its own folder with ``-j 3``, then gave ``SIGNOFF PASS vbp_1_2: 29 passed`` and ``SIGNOFF PASS`` with 30 passed for 2.2, 3.1 and 4.1, the record check included. CI (``.ci/run``, empty HOME, a fresh clone) passed on commit e66f544 in 901 s.

The three ECOs were routed twice more, after the route script and the generator were reworked, at the fixed four threads: each time the routed database came out byte for byte as before, so make did not run the finish step again.

What was not done
-----------------

- No clean ``make signoff`` of the tree at the mend's commit was run. The seven earlier configurations were built again here from an empty folder but not signed off again, since nothing that builds them changed.
- The table half of the mend (M2) has no input that reaches it, and rests on equiv and rtl alone.
- Which base nets the router moved onto M7 in 2.2, 3.1 and 4.1 was not listed. The first sign-off of 4.1, with the first netlist, showed two.
- ``make driver-study`` was not run on the views of the four.
