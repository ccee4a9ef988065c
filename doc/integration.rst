Integration
===========

VBP reaches core assembly as one flat hard block, ``vbp``, in ASAP7. Its outline is an L that wraps the north-east notch where TAGE sits, and it holds 24 fakeregfile_128x64 macros. Signals use M1 to M7, and the supply comes in on M8 and M9. Its ports and registers are specified in the interface specification (``interface.rst``) and its structure in the plan (``plan.rst``). These notes give what the core needs to place, connect, clock and time the block.

The block comes in two speed grades with one abstract: clk_core at 900 MHz (releases 1.0, 1.1 and 1.2) and at 1.0 GHz (releases 2.0, 2.1 and 2.2). Releases 1.2, 2.2, 3.1 and 4.1 are 1.1, 2.1, 3.0 and 4.0 with the write-enable mend, described first below, and each drops into the place of the release it mends. Release 4.0 is 2.1 with three tables in place of five, in a smaller outline with an abstract of its own, described first below, and release 3.0 is 2.1 in the compact outline with an abstract of its own. Release 2.1 is the 1.0 GHz grade with spare cells and one more rule at the ports, described below. Release 1.1 changed one rule at the ports: when tage_valid is low in t+4, every valid branch with a provider takes VBP's direction with final_override set, where 1.0 fell back to not taken (``interface.rst``, Prediction). tage_valid may therefore be low in t+4 of a block in 1.1. Nothing else changes at the ports. The change was made as an ECO on the routed 1.0 layout (``runs/12_eco_1_1.rst``): 39 cells added, 16 removed, no cell moved, pins, outline and clock tree unchanged, and the abstract is the same file as 1.0's. The 1.1 views also fix three faults of the 1.0 views (H1 to H3 in ``design_review.rst``), described below.

Releases 1.2, 2.2, 3.1 and 4.1
------------------------------

Releases 1.0 to 4.0 can write a value computed for an invalid branch into the chooser counter of the valid branch of the same block, when the invalid branch's offset has the same bits [5:1] (M1 in ``design_review.rst``). The core may present any offset for an invalid branch, so this breaks the rule that an invalid branch trains nothing (``interface.rst``, Retire and training). Releases 1.2, 2.2, 3.1 and 4.1 carry the mend, and 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0 do not.

2.2, 3.1 and 4.1 are metal-only ECOs on the routed databases of the releases they mend, so each keeps that release's abstract (``vbp.lef``, the same file, which make checks by a diff), pins, outline, supply straps, clock tree, scan chains and register map, and drops into its place with no change at the core. Only the wiring to the write data of the chooser and table macros changes. 1.2 is a new layout of the mended 1.1 sources by the flow of 1.0, with the pins, outline, supply and abstract of 1.0 and 1.1, so it drops into their place too, but its cells, clock tree and scan chains are its own. The views are built by the same rules as every other release's, into ``build/vbp_1_2/views/``, ``build/vbp_2_2/views/``, ``build/vbp_3_1/views/`` and ``build/vbp_4_1/views/``, and the timing models of each follow its own layout.

.. list-table::
   :header-rows: 1

   * - Release
     - Mends
     - Grade and tables
     - ECO
     - Directory
   * - 1.2
     - 1.1
     - 900 MHz, five tables
     - none, a new run of the 1.0 flow
     - ``build/vbp_1_2``
   * - 2.2
     - 2.1
     - 1.0 GHz, five tables
     - 46 spares, metal only
     - ``build/vbp_2_2``
   * - 3.1
     - 3.0
     - 1.0 GHz, five tables, compact outline
     - 45 spares, metal only
     - ``build/vbp_3_1``
   * - 4.1
     - 4.0
     - 1.0 GHz, three tables
     - 29 spares, metal only
     - ``build/vbp_4_1``

The mux adds two gates to the write data of each table and the chooser, whose paths have slack to spare. The worst setup and hold in the views of 2.2, 3.1 and 4.1 (``summary.txt``) are within 0.2 ps of their bases', and their clock tree, supply and scan chains are their bases' (``runs/25_write_enable.rst``). The figures of the four below are from their sign-off runs and views.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.2
     - 3.1
     - 4.1
   * - Setup at SS (period)
     - +37.2 ps (1.111 ns)
     - +40.3 ps (1.000 ns)
     - +4.4 ps
     - +20.1 ps
   * - Hold at FF, and under the model's constraints (estimate)
     - +8.1 ps, 7.6 ps
     - +8.2 ps, 8.2 ps
     - +9.1 ps, 8.2 ps
     - +8.0 ps, 7.7 ps
   * - clk_core insertion and skew at SS (estimate)
     - 263.1 ps, 33.0 ps
     - those of 2.1
     - those of 3.0
     - those of 4.0
   * - Static IR drop, VDD and VSS (estimate)
     - 1.40%, 1.41%
     - 1.37%, 1.23%
     - 1.55%, 1.29%
     - 1.74%, 1.42%
   * - Power at TT (estimate)
     - 81.16 mW
     - 89.65 mW
     - 89.83 mW
     - 62.75 mW
   * - Scan chains
     - 12, 2,099 stages, its own order
     - those of 2.1
     - those of 3.0
     - those of 4.0

Release 4.0
-----------

Release 4.0 (``vbp_small``) is the function, clocks, budgets and ports of release 2.1 with NUM_TABLES = 3 (``interface.rst``, Three-table configuration), for a smaller core. It has 16 fakeregfile_128x64 macros: three tables of four banks, the chooser pair and the two checkpoint copies. The register map is that of 2.1 at N = 3: STATUS reads N = 3, SEED_1 to SEED_3 sit at 0x10 to 0x18, and 0x1C and 0x20 are unmapped (reads return 0, writes are ignored, both with OKAY). It does not drop into the place of 3.0 or the earlier releases: the outline, the notch, the pin positions and the clock entry change, and it has a ``vbp.lef`` of its own. ``make small`` writes its views into ``build/vbp_small/views/``, with the same files as 3.0's, read back in the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - 3.0
     - 4.0
   * - Box
     - 156.60 x 114.48 um, 17,928 um\ :sup:`2`
     - 105.84 x 122.58 um, 12,974 um\ :sup:`2`
   * - Notch corner and notch for TAGE
     - (35.64, 78.30), 120.96 x 36.18 um, 24.4% of the box
     - (31.86, 80.46), 73.98 x 42.12 um, 24.0% of the box
   * - Area of the L
     - 13,551 um\ :sup:`2`
     - 9,858 um\ :sup:`2`
   * - West edge (M4): ahb_*, core_rst_n, hresetn, retire_* and the clock pins
     - y = 76.76 to 113.48 um, five tracks apart, the clock pins at the top
     - y = 81.90 to 118.62 um, five tracks apart, the clock pins at the foot
   * - North edge (M5): fetch_*
     - x = 3.23 to 33.47 um, ten tracks apart
     - x = 2.89 to 30.11 um, nine tracks apart
   * - Notch's vertical edge (M4): tage_*, packed against the corner
     - y = 78.83 to 79.12 um at x = 35.64
     - y = 80.99 to 81.28 um at x = 31.86
   * - Notch's horizontal edge (M5): final_*, packed against the corner
     - x = 36.16 to 38.03 um at y = 78.30
     - x = 32.36 to 34.24 um at y = 80.46
   * - South edge (M5): value_*, flush_*
     - x = 1.02 to 155.58 um, seven tracks apart
     - x = 8.80 to 97.12 um, four tracks apart
   * - East edge of the south arm (M4): scan_en, test_mode, scan_in, scan_out
     - y = 2.56 to 75.76 um
     - y = 2.46 to 78.06 um

Every port keeps its layer, its edge and its order along the edge, except that the clock entry pins are the two lowest west pins, clk_core at y = 81.90 um and hclk at y = 82.14 um, where 3.0 has them at the top. The clock root lies over the chooser pair at (35.0, 59.1), near the notch corner, whose edges abut TAGE, and the foot of the west pins is the nearest point of an edge that the core can reach (``plan.rst``, Three-table outline). The core must bring clk_core and hclk to that point. The supply comes in on the same M8 and M9 straps (1.6 um wide, 21.6 um pitch, VSS from 2.28 um and VDD from 4.68 um) drawn over the new outline: six VDD and six VSS straps on M8, five of each on M9. The SDC files are those of 2.1, with the same periods and budgets. The chains hold 1,895 flops: 146 in chains 0 to 5 and 7 to 9, 151 in chain 6, 143 in chain 10 and 287 in chain 11. The 18 spare flops are clocked from clk_core and lie on no chain.

The clock figures of 4.0 at SS and FF (``summary.txt`` and ``make small-checks`` of run small-1) are in the table below. The trunk from the clock pin to the root is 56.7 um, against 117.2 um in 3.0, and insertion is 37.6 ps lower at SS. As on 1.0 and 3.0, no register follows sign-off's reference register within 1 ps at all three corners (1.429 ps at best), so the views have the SDC of each mode and corner and no file that serves every corner.

.. list-table::
   :header-rows: 1

   * - clk_core
     - 3.0 (run compact-8)
     - 4.0 (run small-1)
   * - Insertion at SS, FF
     - 306.0, 205.1 ps
     - 268.4, 168.1 ps
   * - Skew over flops and macro clock pins at SS, FF (estimate)
     - 54.8, 44.8 ps
     - 51.0, 41.9 ps
   * - Hold at FF under the model's constraints
     - 8.2 ps
     - 7.7 ps
   * - Worst setup at SS under the model's constraints
     - 4.3 ps, the value fold into the history
     - 27.8 ps

The model against flat timing of the same views (``make small-port-table``, run small-1, func mode, in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS, model
     - Setup slack at SS, flat with OCV
     - Hold slack at FF, model
     - Hold slack at FF, flat with OCV
   * - ``tage_*``
     - 282.8
     - 237.6
     - 41.9
     - 20.3
   * - ``final_*``
     - 381.1
     - 387.8
     - 53.8
     - 40.4
   * - ``fetch_*``
     - 378.7
     - 339.9
     - 35.3
     - 13.6
   * - ``retire_*``
     - 299.6
     - 261.7
     - 32.7
     - 12.5
   * - ``value_*``
     - 59.4
     - 27.8
     - 30.5
     - 7.7
   * - ``flush_*``
     - 210.9
     - 172.3
     - 46.9
     - 25.7
   * - ``core_rst_n``
     - 77.7
     - 31.9
     - 35.0
     - 13.6
   * - ``hresetn``
     - 846.1
     - 801.0
     - 62.0
     - 48.8
   * - ahb_* inputs
     - 1022.1
     - 985.4
     - 24.6
     - 13.1
   * - ahb_* outputs
     - 1287.8
     - 1294.1
     - 52.2
     - 40.9
   * - scan_in 0 to 10
     - 282.7
     - 244.5
     - 29.8
     - 10.0
   * - scan_out 0 to 10
     - 183.9
     - 188.2
     - 68.1
     - 55.5

OCV costs up to 45.8 ps of setup at SS (core_rst_n) and up to 22.8 ps of hold at FF (value_*) in the flat block. The value_* inputs keep 27.8 ps of setup and 7.7 ps of hold with OCV.

Release 3.0
-----------

Release 3.0 (``vbp_compact``) is the function, clocks, budgets, memories and ports of release 2.1 in a smaller L, for a core that places one block per core and 64 per die (``plan.rst``, Compact outline). It does not drop into the place of the earlier releases: the outline, the notch and the pin positions change, and it has a ``vbp.lef`` of its own. ``make compact`` writes its views into ``build/vbp_compact/views/``, with the same files as 2.1's, read back in the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - 2.1 (and 1.0 to 2.0)
     - 3.0
   * - Box
     - 147.42 x 146.34 um, 21,573 um\ :sup:`2`
     - 156.60 x 114.48 um, 17,928 um\ :sup:`2`
   * - Notch corner and notch for TAGE
     - (68.04, 73.98), 79.38 x 72.36 um, 26.6% of the box
     - (35.64, 78.30), 120.96 x 36.18 um, 24.4% of the box
   * - Area of the L
     - 15,830 um\ :sup:`2`
     - 13,551 um\ :sup:`2`
   * - West edge (M4): ahb_*, core_rst_n, hresetn, retire_*, then hclk and clk_core at the top
     - y = 0.83 to 37.55 um
     - y = 76.76 to 113.48 um, five tracks apart
   * - North edge (M5): fetch_*
     - x = 53.87 to 65.96 um
     - x = 3.23 to 33.47 um, ten tracks apart
   * - Notch's vertical edge (M4): tage_*, packed against the corner
     - y = 74.51 to 74.80 um at x = 68.04
     - y = 78.83 to 79.12 um at x = 35.64
   * - Notch's horizontal edge (M5): final_*, packed against the corner
     - x = 68.56 to 70.43 um at y = 73.98
     - x = 36.16 to 38.03 um at y = 78.30
   * - South edge (M5): value_*, flush_*
     - x = 0.92 to 67.16 um, three tracks apart
     - x = 1.02 to 155.58 um, seven tracks apart
   * - East edge of the south arm (M4): scan_en, test_mode, scan_in, scan_out
     - y = 2.22 to 71.82 um
     - y = 2.56 to 75.76 um

Every port keeps its layer, its edge and its order along the edge. The clock entry pins stay the two highest west pins, at y = 113.24 (hclk) and 113.48 um (clk_core). The supply comes in on the same M8 and M9 straps (1.6 um wide, 21.6 um pitch, VSS from 2.28 um and VDD from 4.68 um) drawn over the new outline: five VDD and six VSS straps on M8, seven VDD and eight VSS on M9. The SDC files are those of 2.1, with the same periods and budgets. The chains hold the same 2,121 flops, stitched again on the new placement: 161 in chains 0 to 6, 8 and 9, 166 in chain 7, 155 in chain 10 and 351 in chain 11, where 2.1 has 166 in chain 8. The 20 spare flops are clocked from clk_core and lie on no chain.

The clock figures of 3.0 at SS and FF (``summary.txt`` and ``make compact-checks`` of run compact-8) are in the table below. The clock enters at the same pins, but the trunk from the port to the root is longer, so insertion is 43 ps higher than in 2.1. The models are written and read back as in 2.1, one session a corner. No register follows sign-off's reference register within 1 ps at all three corners (1.502 ps at best), so, as on 1.0, the views have the SDC of each mode and corner and no file that serves every corner.

.. list-table::
   :header-rows: 1

   * - clk_core
     - 2.1 (run eco2-2)
     - 3.0 (run compact-8)
   * - Insertion at SS, FF
     - 262.9, 163.5 ps
     - 306.0, 205.1 ps
   * - Skew over flops and macro clock pins at SS, FF (estimate)
     - 29.1, 25.5 ps
     - 54.8, 44.8 ps
   * - Hold at FF under the model's constraints
     - 8.2 ps
     - 8.2 ps
   * - Worst setup at SS under the model's constraints
     - 49.4 ps (views of the rebuild ref-2.1)
     - 4.3 ps, the value fold into the history

The model against flat timing of the same views (``make compact-port-table``, run compact-8, func mode, in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS, model
     - Setup slack at SS, flat with OCV
     - Hold slack at FF, model
     - Hold slack at FF, flat with OCV
   * - ``tage_*``
     - 250.1
     - 196.0
     - 58.5
     - 30.6
   * - ``final_*``
     - 412.9
     - 423.7
     - 64.3
     - 49.5
   * - ``fetch_*``
     - 294.1
     - 244.9
     - 48.2
     - 21.1
   * - ``retire_*``
     - 184.6
     - 135.2
     - 34.2
     - 9.5
   * - ``value_*``
     - 81.6
     - 38.4
     - 35.8
     - 8.2
   * - ``flush_*``
     - 219.7
     - 174.9
     - 40.5
     - 14.4
   * - ``core_rst_n``
     - 97.1
     - 48.3
     - 34.5
     - 8.2
   * - ``hresetn``
     - 855.3
     - 799.1
     - 61.7
     - 42.7
   * - ahb_* inputs
     - 883.4
     - 832.5
     - 30.3
     - 13.2
   * - ahb_* outputs
     - 1283.3
     - 1288.6
     - 51.2
     - 38.7
   * - scan_in 0 to 10
     - 221.9
     - 173.9
     - 35.7
     - 8.2
   * - scan_out 0 to 10
     - 205.0
     - 211.0
     - 101.0
     - 84.9

As in 2.1, the models are nominal: OCV costs up to 56.2 ps of setup at SS (hresetn) and up to 27.9 ps of hold at FF (tage_*) in the flat block. The value_* inputs keep 38.4 ps of setup and 8.2 ps of hold with OCV.

Release 2.1
-----------

Release 2.1 is the 1.0 GHz grade built again with clusters of spare cells (the spare base, ``runs/18_spare_base.rst``), with one rule changed by a metal-only ECO on that base (``runs/19_eco_2_1.rst``). It drops into the place of 1.0, 1.1 and 2.0: its ``vbp.lef`` is the same file as 1.0's (``make eco2-views`` diffs them). ``make eco2-views`` writes its views into ``build/vbp_eco2/views/``, with the same files as 2.0's, read back in the same way. Only the function at ``final_*`` and timing differ:

- While TAGE answers for a block (tage_valid high in t+4), a branch whose provider counter is 3 or 4 takes TAGE's direction with final_override 0, whatever its chooser counter holds (``interface.rst``, Prediction). final_confident, the checkpoint, training and every cycle bound are those of 2.0.
- The SDC files are those of 2.0, with the same periods and budgets.
- The Liberty models, netlist, SPEF and macro clock arrivals describe the new layout. One register per clock follows sign-off's reference within 0.305 ps at SS, TT and FF, so the file of each mode is written.
- The spare base maps each module on its own, which keeps 22 registers that flat synthesis merged. The chains hold 2,121 flops, 161 in chains 0 to 7 and 9, 166 in chain 8, 155 in chain 10 and 351 in chain 11, so chain lengths differ from 2.0's. The 21 spare flops are clocked from clk_core and lie on no chain.

The clock figures and the port slacks under the model's constraints (``summary.txt`` of run eco2-2, against run grade-2 of 2.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - clk_core mean flop arrival, SS / TT / FF
     - 257.6 / 194.6 / 159.1 ps
     - 256.4 / 193.6 / 158.1 ps
   * - clk_core insertion, SS / TT / FF
     - 265.9 / 202.3 / 166.5 ps
     - 262.9 / 199.4 / 163.5 ps
   * - clk_core skew over flops and macro pins, SS / TT / FF
     - 31.0 / 29.2 / 27.9 ps
     - 29.2 / 27.1 / 25.5 ps
   * - hclk mean arrival, SS / TT / FF
     - 127.5 / 94.9 / 76.3 ps
     - 128.9 / 96.3 / 77.6 ps
   * - Setup slack at SS: tage_*, final_*, fetch_*, retire_*
     - 269.5, 335.8, 349.5, 250.6 ps
     - 353.8, 312.9, 263.4, 249.6 ps
   * - Setup slack at SS: value_*, flush_*, core_rst_n
     - 81.1, 174.4, 42.4 ps
     - 49.4, 182.1, 56.4 ps
   * - Hold slack at FF: tage_*, fetch_*, retire_*, value_*, flush_*
     - 12.7, 5.1, 8.6, 15.9, 16.1 ps
     - 15.3, 13.7, 12.3, 17.7, 16.6 ps
   * - Worst hold slack of the block at FF, func and shift
     - 5.1 and 5.1 ps
     - 8.2 and 8.2 ps

The worst hold at FF under the model's constraints is 8.2 ps in 2.1, the margin that the spare base's routed ECO repaired to. In 2.0 the repair ended at 8.3 ps and the views read 5.1 ps on ``fetch_id[5]`` to ``lookup_id[5]``. The model's constraints put the port budgets after the register nearest the mean clock arrival, and the SDC picks it when it is read. The ECO session read the SDC before the parasitics and took ``decide_branch_valid[0]``, the views' sessions read it after the SPEF and took ``g_table[0].u_table.field_data[14]``, and their early latencies at FF are 151.0 and 147.9 ps. That moved every clk_core input's arrival by 3.2 ps, with the data delay (39.6 ps) the same in both. The spare base's ECO reads the SDC after its parasitics, as the views do. The 2.0 views are unchanged, so their 5.1 ps stands for 2.0.

The select's new gates are fed by the provider counter and chooser registers, and their paths into final_taken and final_override keep 555.9 ps of setup slack or more at SS. The tage_* paths are unchanged by the ECO.

Leakage at TT with each sign-off run's activity (``make leakage``, run eco2-2 and grade-2), in uW:

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0
     - 2.1
   * - 24 macros (typical-only view, estimate)
     - 3093.6
     - 3093.6
   * - Standard cells
     - 14.9
     - 17.1
   * - of which SLVT
     - 4.5 (445 cells)
     - 6.4 (511 cells)
   * - of which spare cells
     - 0
     - 0.4 (378 cells)

Speed grade of 1.0 GHz
----------------------

Release 2.0 is release 1.1 at a clk_core of 1.000 GHz, laid out anew in the same outline (``runs/15_grade_1000.rst``). It drops into the place of 1.0 and 1.1: its ``vbp.lef`` is the same file as 1.0's (``make grade-abstract`` diffs them), so outline, notch, pins, clock entry pins and supply straps are unchanged, and so are the chain lengths and the scan ports. Its function is that of 1.1. Only timing differs. ``make grade`` writes its views into ``build/vbp_1000/views/``, with the same files as 1.1's, and they are read back in the same way.

What differs for the integrator:

- The SDC files give clk_core a period of 1000 ps and the grade's budgets: 350 ps for ``tage_*`` and ``final_*``, 400 ps for ``fetch_*``, 500 ps for ``retire_*`` and the clk_core scan chain ends, 550 ps for ``value_*``, ``flush_*`` and ``core_rst_n``. hclk, the AHB-Lite budgets and shift mode are unchanged.
- The Liberty models, netlist, SPEF and macro clock arrivals describe the new layout. The file of each mode (``vbp_func.sdc``, ``vbp_shift.sdc``) is written, since one register per clock follows sign-off's reference within 0.344 ps at SS, TT and FF.
- The chains have the same lengths, but the flops of each chain are those of the new placement.
- For static IR drop each macro is taken at 2.22 mW, 2 mW scaled to 1.0 GHz.

The clock figures and the port slacks under the model's constraints (``summary.txt`` of run grade-2, against run eco1-dev of 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, 1.111 ns
     - Grade, 1.000 ns
   * - clk_core mean flop arrival, SS / TT / FF
     - 256.4 / 193.2 / 157.6 ps
     - 257.6 / 194.6 / 159.1 ps
   * - clk_core insertion, SS / TT / FF
     - 261.9 / 197.8 / 161.9 ps
     - 265.9 / 202.3 / 166.5 ps
   * - clk_core skew over flops and macro pins, SS / TT / FF
     - 31.2 / 26.6 / 24.6 ps
     - 31.0 / 29.2 / 27.9 ps
   * - hclk mean arrival, SS / TT / FF
     - 130.0 / 96.9 / 78.0 ps
     - 127.5 / 94.9 / 76.3 ps
   * - Setup slack at SS: tage_*, final_*, fetch_*, retire_*
     - 258.8, 503.4, 323.5, 284.7 ps
     - 269.5, 335.8, 349.5, 250.6 ps
   * - Setup slack at SS: value_*, flush_*, core_rst_n
     - 128.4, 229.0, 59.2 ps
     - 81.1, 174.4, 42.4 ps
   * - Hold slack at FF: tage_*, fetch_*, retire_*, value_*, flush_*
     - 31.4, 9.7, 12.2, 14.9, 15.8 ps
     - 12.7, 5.1, 8.6, 15.9, 16.1 ps
   * - Worst hold slack of the block at FF, func and shift
     - 8.2 and 9.1 ps
     - 5.1 and 5.1 ps

The grade's worst hold at FF under the model's constraints is 5.1 ps (``fetch_*``), the flow's own margin, so the core's hold margin on the fetch ports must come from its own side. Sign-off, with the drivers on the inputs, gives 7.2 ps at FF. The cause of the 3.2 ps between the repair's 8.3 ps and the views' 5.1 ps is given under Release 2.1.

Views
-----

``make`` writes the hand-off views of 1.1 into ``build/vbp_eco1/views/`` from the ECO's final database, and those of 1.0 into ``build/vbp/views/`` by the same rules. Each set ends by reading the abstract and the timing models back.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``vbp.gds``
     - The 24 fakeregfile_128x64 instances refer to an empty cell of that name, because the platform ships no layout for the macro. The assembler either merges the memory layout into that cell or keeps it as a black box with the platform's LEF of the macro.
   * - Abstract
     - ``vbp.lef``
     - CLASS BLOCK. SIZE is the bounding box, since LEF gives a macro one rectangle. The obstructions cover the L on M1 to M9 and leave the notch free on every layer. The outline is read from the database, so the abstract follows the floorplan.
   * - Timing models
     - ``vbp_SS.lib``, ``vbp_TT.lib``, ``vbp_FF.lib``; ``vbp_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - func and shift mode, one OpenROAD session per corner and mode, from the mode's SDC with drivers on the clock ports only
   * - Netlists
     - ``vbp.v``, ``vbp_lvs.v``
     - ``vbp.v`` leaves out taps, decaps and fill, for simulation and STA, and is the same as the flow's ``6_final.v``. ``vbp_lvs.v`` keeps them, with every supply connection, for LVS.
   * - Parasitics
     - ``vbp_SS.spef``, ``vbp_TT.spef``, ``vbp_FF.spef``
     - The kit has one set of extraction rules, so the three files differ only in their date line.
   * - Constraints
     - ``vbp_func.sdc``, ``vbp_shift.sdc``; ``vbp_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``; ``vbp_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - Self-contained: the signed-off ``flow/func.sdc`` or ``flow/shift.sdc`` with every port delay given ``-reference_pin`` on one register, so that no Tcl of the sign-off command is needed. ``vbp_<mode>.sdc`` serves every corner, with one register per clock whose early and late arrivals come within 1 ps of those of sign-off's reference register at each corner. ``vbp_<mode>_<corner>.sdc`` uses sign-off's own choice, the register nearest the mean at that corner. The registers are in ``summary.txt`` (``SDC`` lines).
   * - Macro clock arrivals
     - ``macro_clock_arrivals_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - All 48 rclk and wclk pins, each with its arrival and its lead on the mean flop arrival
   * - Summary
     - ``summary.txt``
     - Outline, pins per edge, clock entry pins, supply straps, chain lengths, clock figures and port slacks per corner

The read-back (``flow/readback.tcl``) loads the tech LEF, ``vbp.lef`` and one model in a fresh OpenROAD session per corner, as an assembler would. It checks the size against the database outline, every pin against its interface's edge and layer, the supply pins on M8 and M9, the obstructions over the L and the notch, the match between LEF and Liberty pins, and every port budget against the model. A missing or wrong item fails ``make views``. ``make readback-selftest`` runs it on a copy of the abstract with one pin removed and the bounding box obstructed, and expects both faults to be reported.

``make handoff-sdc-check`` (the per-corner files) and ``make handoff-mode-sdc-check`` (the file of each mode, at every corner) time the delivered SDC with ``vbp.v`` and the SPEF of the corner in a session that never loads the sign-off command's Tcl, and compare the setup and hold slack of every port path with the sign-off run's. They fail above 1 ps, on a path timed in one run only, or on a missing file or report. ``make handoff-sdc-selftest`` shows the check failing on a copy with the fetch budget 5 ps longer and on a missing sign-off run. On 1.1 the register that serves every corner is 0.148 ps off for clk_core and 0.065 ps for hclk (``history[4]`` and ``u_cdc.held_seeds[21]``), and the per-corner files differ from sign-off by at most 0.001 ps. Sign-off picks its reference register at each corner, so a file for every corner exists only where one register follows all three: on the 1.0 layout the best was 1.006 ps off, and its views have the per-corner files alone.

The kit's ICG cells make CLK to GCLK conditional on ``(ENA) + (!ENA * SE)``, so with scan_en held at 1 OpenSTA gives the gated clocks no arrival and 448 flops and the macros go untimed in shift mode. The views sessions and the checks read copies of the sequential libraries without that condition (``build/*/views_lib``). An assembler that times the block flat in shift mode with the kit's libraries meets the same loss.

Figures from the layout
-----------------------

Every figure below comes from ``summary.txt`` of run *eco1-dev*, the views of ``build/vbp_eco1/6_final.odb`` (``runs/12_eco_1_1.rst``), which gave SIGNOFF PASS in ``signoff run signoff/vbp_eco1.toml --record``. Outline, pins, supply straps and chains are those of 1.0 (run *final*), and the clock figures moved by at most 0.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Summary line
     - eco1-dev
   * - Bounding box (SIZE)
     - ``OUTLINE box``
     - 147.42 x 146.34 um
   * - Notch corner
     - ``OUTLINE box``
     - (68.04, 73.98) um
   * - Area of the L
     - ``OUTLINE box``
     - 15,829.5 um2
   * - Signal pins per edge
     - ``PINS``
     - west 154, north 64, notch vertical 3, notch horizontal 14, south 461, east 26
   * - clk_core and hclk pins
     - ``PINS clock``
     - west edge on M4, at y = 37.548 and 37.308 um
   * - VSS straps on M8 (y) and M9 (x)
     - ``SUPPLY VSS``
     - 7 a layer, at 2.28 + k x 21.6 um
   * - VDD straps on M8 (y) and M9 (x)
     - ``SUPPLY VDD``
     - 7 a layer, at 4.68 + k x 21.6 um
   * - Chain lengths
     - ``SCAN``
     - chains 0 to 7 and 9: 159, chain 8: 164, chain 10: 153, chain 11: 351
   * - clk_core mean flop arrival, SS / TT / FF
     - ``CLOCK clk_core``
     - 256.4 / 193.2 / 157.6 ps
   * - clk_core insertion, SS / TT / FF
     - ``CLOCK clk_core``
     - 261.9 / 197.8 / 161.9 ps
   * - clk_core skew over flops and macro pins, SS / TT / FF
     - ``CLOCK clk_core``
     - 31.2 / 26.6 / 24.6 ps
   * - Macro clock pin lead on the mean, SS / TT / FF
     - ``CLOCK clk_core``
     - 4.1 to 25.7 / 4.5 to 22.0 / 4.7 to 20.4 ps
   * - hclk mean arrival and skew, SS / TT / FF
     - ``CLOCK hclk``
     - 130.0, 7.8 / 96.9, 7.5 / 78.0, 7.6 ps
   * - Port slacks
     - ``PORTS`` and the read-back log
     - see Port timing

Ports by interface
------------------

Signal pins are 0.192 um stubs placed wholly inside the L. One end of each lies on the outline, where the core's wire meets it, and no pin reaches outside the L or into the notch. Vertical edges carry M4 pins and horizontal edges M5 pins. Budgets are the specification's and count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Clock
     - Budget (func)
     - Register behind
   * - Fetch
     - ``fetch_*`` (64)
     - north
     - M5
     - clk_core
     - input 445 ps
     - ``lookup_valid``, ``lookup_addr``, ``lookup_id``, ``lookup_branch_valid``, ``lookup_offset0/1``
   * - TAGE
     - ``tage_*`` (3)
     - notch, vertical edge
     - M4
     - clk_core
     - input 390 ps
     - none of its own. The TAGE mux feeds ``u_select.final_taken`` directly.
   * - Final direction
     - ``final_*`` (14)
     - notch, horizontal edge
     - M5
     - clk_core
     - output 390 ps
     - ``u_select.final_valid``, ``final_id``, ``final_taken``, ``final_override``, ``final_confident``
   * - Value feed
     - ``value_*`` (453)
     - south
     - M5
     - clk_core
     - input 610 ps
     - ``u_history.load_valid``, ``compare_valid`` and the operand registers ``u_history.g_load[i].value``, ``g_compare[j].value_a/b``, clock-gated by the valids
   * - Flush
     - ``flush_*`` (8)
     - south
     - M5
     - clk_core
     - input 610 ps
     - ``u_history.flush_pending``, ``flush_slot``
   * - Retire
     - ``retire_*`` (68)
     - west
     - M4
     - clk_core
     - input 555 ps
     - ``u_train.retire_pending``, ``retire_slot``, ``read_addr``, ``read_branch_valid``, ``read_offset0/1``, ``read_taken``, ``read_tage_taken``
   * - AHB-Lite
     - ``ahb_*`` (82)
     - west
     - M4
     - hclk
     - input and output 1.0 ns
     - ``u_ahb`` address-phase registers and register file. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are registers.
   * - Clocks and resets
     - ``clk_core``, ``hclk``, ``core_rst_n``, ``hresetn``
     - west
     - M4
     - 
     - see Resets
     - every register of the domain
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - east edge of the south arm
     - M4
     - see Scan
     - 555 ps in func
     - first and last flop of each chain. ``test_mode`` holds the macro write enables low.

Twenty-three inputs reach no register (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]`` and bit 0 of the four branch offsets), so the models give them no arc.

Port timing
-----------

The models are written with the SDC's port delays, loads and derates set aside, as ``write_timing_model`` does. The model's constraints (``handoff/vbp_model_<mode>.sdc`` in the build folder) have no driving cell on the data inputs, because the writer would count the driver into every arc and hide hold at the level above. The clock ports keep their BUFx4_ASAP7_75t_R driver, so the clock tree inside the model has the slew that sign-off saw. The writer counts that driver's own delay into the model's insertion as well: ``make driver-study`` writes each func model again with the driver's slew on the clock ports and no driving cell, and on the 4.0 release run the delivered models of all seven configurations state the max clock tree path 2.6 to 3.0 ps too long at SS and 1.3 to 1.5 ps too long at FF (``runs/24_release_4_0.rst``). A core that balances its tree to the models sees the block's registers that much earlier than the models state, so hold at its registers that capture the block's outputs, and setup at the block's inputs, are that much smaller than the models read. Each model carries the block's insertion on clk_core and hclk as ``min_clock_tree_path`` and ``max_clock_tree_path``, and its setup, hold and clock-to-output arcs count from the block's pin. The core must therefore time the block with propagated clocks. With ideal clocks OpenSTA moves the clock edge at the pin earlier by that insertion.

``write_timing_model`` leaves the derates out. A model written with the derates set and one written with them unset were the same file apart from the library name, so the models cannot carry OCV (H3). ``summary.txt`` lists beside them, as ``PORTS`` lines, the slack of each budget group in the flat block with the 5% derate, under the model's constraints. The read-back times each model in a shell with the budgets put after the mean clock arrival (``READBACK`` lines of ``readback_<mode>_<corner>.log``). ``make port-table`` (``scripts/port_slack_table.py``) collects both for a build's views. Figures of 2.1 from run eco2-2, func mode, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS, model
     - Setup slack at SS, flat with OCV
     - Hold slack at FF, model
     - Hold slack at FF, flat with OCV
   * - ``tage_*``
     - 394.2
     - 353.8
     - 37.3
     - 15.3
   * - ``final_*``
     - 310.2
     - 312.9
     - 65.4
     - 50.9
   * - ``fetch_*``
     - 305.8
     - 263.4
     - 35.7
     - 13.7
   * - ``retire_*``
     - 288.6
     - 249.6
     - 34.4
     - 12.3
   * - ``value_*``
     - 84.5
     - 49.4
     - 39.8
     - 17.7
   * - ``flush_*``
     - 221.9
     - 182.1
     - 38.8
     - 16.6
   * - ``core_rst_n``
     - 101.6
     - 56.4
     - 42.7
     - 20.3
   * - ``hresetn``
     - 932.5
     - 891.3
     - 29.3
     - 17.5
   * - ``ahb_*`` inputs
     - 955.6
     - 915.3
     - 26.2
     - 14.8
   * - ``ahb_*`` outputs
     - 1278.6
     - 1285.0
     - 57.1
     - 45.1
   * - ``scan_in`` 0 to 10
     - 261.0
     - 221.3
     - 35.8
     - 13.9
   * - ``scan_out`` 0 to 10
     - 186.7
     - 190.1
     - 96.1
     - 78.4

In 2.1 the OCV costs up to 45.2 ps of setup slack at a port and up to 22.4 ps of hold slack, both on ``core_rst_n``. With OCV the smallest hold slacks at FF are 12.3 ps on ``retire_*``, 13.7 ps on ``fetch_*``, 15.3 ps on ``tage_*`` and 16.6 ps on ``flush_*``. The core must not launch these ports earlier than the mean arrival, and should time the block flat (``vbp.v`` with the SPEF and the SDC of the corner) where its own hold margin is thin. The flat scan rows cover chain 11 on hclk as well, the model rows chains 0 to 10 only.

In 1.1 (run eco1-dev) the same table gave up to 48.4 ps of setup lost to OCV (``tage_*``, 307.2 ps in the model against 258.8 ps flat) and up to 22.8 ps of hold (``tage_*`` and ``core_rst_n``), with the smallest flat hold slacks at FF of 9.7 ps on ``fetch_*`` and 12.2 ps on ``retire_*``. The change of 1.1 cost the tage_* group 76 ps of setup slack at SS (258.8 ps, against 334.8 ps in 1.0). On 2.0 (run grade-2) a trial of the same script gave 5.1 ps flat and 26.6 ps in the model for ``fetch_*`` hold at FF, and up to 45.7 ps of setup lost to OCV on ``core_rst_n``.

In 1.0 the views session at FF read -0.7 ps of hold on ``scan_in[8]`` to the scan input of ``live_counts[2]``, because the model's constraints remove the data ports' drivers and the flow had repaired hold with them (H2). The 1.1 ECO repaired against the model's constraints with an 8 ps margin. Under them the worst hold slack of the whole block at FF is now 8.2 ps in func and 9.1 ps in shift (``TIMING views``), and sign-off, with the drivers, gives 8.2 ps in func and 9.1 ps in shift, so every port hold path keeps the flow's 5 ps margin under both.

Clocks
------

clk_core and hclk enter on the west edge on M4, at the positions in the table above. A buffer at the clk_core pin drives a placed trunk to a root between the arms. From the root one leg runs to a tap in each region (west arm, south arm and corner square), and the tree builder makes the tree below each tap. The macro clock gates of each bank pair share one branch buffer on their region's tree (``runs/07_clock_tree.rst``). hclk gets its own tree from the tree builder. The two clocks are asynchronous, and every crossing is inside the block.

The port budgets count from the mean flop arrival (the *clk_core mean flop arrival* row above). The core's registers that drive or take the block's clk_core ports must therefore see their clock edge that much later than the block's clk_core pin sees it. TAGE and the core spine are balanced to that insertion. The specification caps it at 350 ps and holds skew across flops and macro clock pins to 80 ps, and both are met at SS, TT and FF. ``scripts/clock_report.py`` confirmed this in the project's checks on the 1.1 database (``make checks-eco1``), with 31.2 ps of skew and 261.9 ps of insertion at SS and 24.6 and 161.9 ps at FF. The ECO added no clock cell.

Each file ``macro_clock_arrivals_<corner>.txt`` gives every macro clock pin's arrival and lead. The macro's view states no internal clock delay, so a macro pin counts with none and every macro clock figure is an estimate.

Resets
------

Both resets are synchronous and active low, and are sampled by every register of their domain at a rising edge of its clock. The block has no reset synchronizer, so the core must deliver each reset already timed to its clock, and both clocks must run while a reset is asserted. The budgets are in the limits (``signoff/vbp.limits.toml``):

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Input delay (func)
     - Alone, at the ports
   * - core_rst_n
     - clk_core
     - 0.610 ns, as the flush, because the core's reset controller sits across the core
     - fetch, retire, flush and value inputs are ignored and final_valid is low. On release the tables are cleared, during which TAGE's direction passes with no override, and the configuration is sent again. A CLEAR or SNAPSHOT transfer waiting on the AHB-Lite port ends with ERROR. The hclk register file keeps its contents.
   * - hresetn
     - hclk
     - 1.0 ns, as the AHB-Lite inputs
     - ahb_hreadyout is high, ahb_hresp low and ahb_hrdata 0, and no transfer is accepted. The core domain keeps predicting with its configuration. After release the register file is at its reset values, so the predictor is disabled once the configuration is sent again.

The interface specification (section *Resets of one domain*) gives the exact cycles. Leaving test mode needs both resets.

Power
-----

The supply pins are the M8 and M9 straps of the block's mesh (``flow/pdn.tcl``): 1.6 um wide, VDD and VSS 0.8 um apart, at the 21.6 um pitch of ``MESH_PITCH``, horizontal on M8 and vertical on M9, clipped to the L, seven of each supply on each layer. The core's M8 and M9 straps must land on them at the same pitch and at the offsets in the table above, counted from the block's origin. Over the notch the block has no strap.

The block's static IR-drop limit is 3% per rail, counted from its M9 pins at the typical corner, with each macro's power added to the logic. The macro power is assumed (2 mW at 900 MHz, 2.22 mW at 1.0 GHz), so these figures are estimates. The core's drop up to the M9 pins adds to the block's, so the core's own budget must cover it.

.. list-table::
   :header-rows: 1

   * - Release
     - Macros, power each
     - IR drop VDD, VSS
     - Run
   * - 1.0, 1.1
     - 24, 2 mW
     - 1.16%, 1.29%
     - the release run of 3.0 (``runs/22_release_3_0.rst``)
   * - 2.0
     - 24, 2.22 mW
     - 1.30%, 1.45%
     - the release run of 3.0
   * - 2.1 (and its spare base)
     - 24, 2.22 mW
     - 1.37%, 1.23%
     - the release run of 3.0
   * - 3.0
     - 24, 2.22 mW
     - 1.55%, 1.29%
     - the release run of 3.0
   * - 4.0
     - 16, 2.22 mW
     - 1.74%, 1.42%
     - run small-1 (``runs/23_small.rst``)

The figures come from the check ``ir`` in each sign-off run's ``report.json``. In 4.0 the worst drop of both rails lies at the retire checkpoint copy.

Scan
----

There are 12 chains. Chains 0 to 10 hold clk_core registers and chain 11 the hclk registers, so no chain crosses a domain. All scan ports are on the east edge of the south arm. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the chain lengths are in the table above.

In shift mode (``vbp_shift_<corner>.sdc``) scan_en and test_mode are 1, both clocks run at 10 ns from the tester, and the scan ports get 2.5 ns on each side. The functional ports keep their functional delays. test_mode holds every macro write enable low, and scan_en opens every clock gate. ASAP7 scan flops have QN only, so every stage inverts and a chain of odd length returns its data inverted. In func mode scan_en and test_mode are 0 and the scan ports have 555 ps budgets, against clk_core for chains 0 to 10 and hclk for chain 11.

Estimates and limits
--------------------

Nothing is open in the sign-off of either release. Run eco1-dev of 1.1 gave SIGNOFF PASS, and the project's own checks passed on its database (``make checks-eco1``: clock report, cell report, scan shift, four-state run on the patched RTL, read-back and hand-off SDC check with their self-tests). ``runs/13_release_1_1.rst`` records the clean build of the release. What remains are limits of the views and of the macro's data:

- The macro's Liberty is a typical view only, so every figure that rests on a macro, and every macro arc inside the models, is an estimate.
- The macro's internal clock delay is not stated, so the skew, the macro clock leads and the hold margin on the macro inputs count with none.
- The macro power is assumed, so the IR drop is an estimate.
- The models carry no OCV, because the model writer drops the derates, and the flat figures above give the difference.
- The file of each mode rests on one register that follows the mean within 0.148 ps at SS, TT and FF on this layout. Any later layout change must be checked again by ``make handoff-mode-sdc-check``, and the per-corner files are exact.
- The GDS holds empty fakeregfile_128x64 cells, because the platform ships no layout for the macro.
