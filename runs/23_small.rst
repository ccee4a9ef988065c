Three-table derivative of release 4.0
=====================================

Release 4.0 is the logic of 2.1 with NUM_TABLES = 3, built as RTL from ``build/vbp_small/src`` with the grade's, the spare base's and the compact outline's settings, in the outline of ``flow/config_small.mk`` (``make small``, into ``build/vbp_small``). The outline is derived in ``doc/plan.rst`` (Three-table outline) from ``make compact-region-study`` on the 3.0 release build and from the first synthesis at three tables. All runs were made at 8 threads.

Sources and bench data
----------------------

``make small-source`` copies the sources with the patches of 1.1 and 2.1 (``scripts/eco_source.py``), adds ``eco/06_value_fold.patch`` (below), and ``scripts/table_count.py`` changes one line in each of four files and prints it:

.. code-block:: text

   TABLES rtl/vbp_pkg.sv:5: 'localparam int NUM_TABLES = 5;' -> 'localparam int NUM_TABLES = 3;'
   TABLES tb/vbp_tb.sv:27: 'localparam int NUM_TABLES = 5;' -> 'localparam int NUM_TABLES = 3;'
   TABLES tests/directed/vbp_weak_clear_tb.sv:13: 'localparam int NUM_TABLES = 5;' -> 'localparam int NUM_TABLES = 3;'
   TABLES model/vbp_model.py:8: 'NUM_TABLES = 5' -> 'NUM_TABLES = 3'

The copy's generator made the 15 case files of ``tests/cases_small`` (``make small-cases``), whose step records are 15 words long. ``make cases-regen`` regenerates every case set from the generator that wrote it and compares byte for byte: the 11 files of ``tests/cases`` from the committed generator, the 13 and 15 files of the 1.1 and 2.1 patched copies, and the 15 files of ``tests/cases_small`` from a fresh copy at N = 3. All four sets matched. A copy with one changed byte and one with a missing file each failed it.

The bench at N = 3 passed its 10 runs on the derivative's RTL (``make bench-small``). Coverage reached 421 of 421 lines and 152 of 152 branches. The mutants check caught 26 of 30 by the design's bench and 20 of 20 in control logic, against 28 of 30 for 2.1 and 3.0. Survivors 7 (a high counter bit) and 9 (the flush copy's read enable) are those known since 1.0, and 30 holds one bank's read enable of table 3 high, which gives extra reads only. Survivor 22 holds bit 14 of table 2's counter write mask for branch 0 at 0, and is a real gap: no case at N = 3 reads back a counter that table 2 wrote, while the 2.1 bench at N = 5 catches the same mutant. The locked bench and its generator cannot change, so a directed run of our own, ``tests/directed/vbp_table_write_tb.sv`` (``make table-write-small-rtl``), writes every entry of one row of table 2 from both branch slots and reads each counter value back with table 2 as the provider. It fails on the mutant for each of the four entries and passes on the RTL and the routed netlist. As an extra bench of ``vbp_small`` it raises the mutants check to 27 of 30, but an extra bench does not count at a release, where the score stays 26 of 30 (the bar is 26).

The clear run against a weak provider (``make weak-clear-small-rtl``) passed its 36 checks at N = 3.

Run place-1: the value fold at placement
----------------------------------------

The first placement used 2.1's RTL at N = 3 in the derived outline. At detailed placement with ideal clocks, the worst clk_core path was the reset fan-out (+18.8 ps), and the fold into the history had the structure of 3.0's worst class:

.. code-block:: text

   FOLD 125.8 u_history.compare_valid[0]$_SDFF_PN0_/QN -> u_history.history[3]$_SDFF_PN0_/D
        63   67.2  198.8 v place1858/Y (BUFx10_ASAP7_75t_L)
         1   61.2  260.0 ^ _15894_/Y (NAND2x1_ASAP7_75t_R)
         1   64.3  324.3 v _15897_/Y (XNOR2x2_ASAP7_75t_R)      (then six more XNOR2 levels)

3.0 gave +122.5 ps on the same class at the same stage, and routed at +4.3 ps, its worst path. Each valid bit masks 64 operand bits before the fold, so it fans out to 64 gates along the strip and seven XNOR levels follow. ``eco/06_value_fold.patch`` masks each operand's folded six bits instead, which is the same function because the fold is an XOR. ``make small-fold-equiv`` proves the patched history unit equal to 2.1's with Yosys's equivalence passes (1,037 equivalence cells proven), and fails on a copy that masks the first operand with the second valid. The placement was stopped there and the flow restarted from synthesis.

The first floorplan also stopped on its own check: with the box fixed, the L came out at 59.91% against a first plan of 62%, so the plan's utilization is 60% (it follows from the box). A 5 x 5 spare grid gave 22 clusters, 3.44% of the placed cells, over the plan's 3%, and 4 x 5 gives 18.

Run small-1
-----------

The same outline with the fold patch: 10,068 cells from synthesis, 1,386.8 um2, utilization 59.66% of the L. Pins and tree came out as planned:

.. code-block:: text

   PINS west: 154 pins on M4, 5 tracks apart, 81.90 to 118.62 um
   PINS south: 461 pins on M5, 4 tracks apart, 8.80 to 97.12 um
   SPARE 18 clusters of 18 cells, 324 cells, 2.91% of 11152 placed cells
   CTS trunk: port at (1.1, 81.9), root at (35.0, 59.1), 56.7 um from the port
   CLOCK clk_core SS: 1626 flops, mean 248.5 ps, flops 223.9 to 263.1 ps, skew 42.2 ps over flops and macro pins, insertion 263.1 ps
   TIMING cts_repair SS: setup WNS 11.6 ps, TNS 0.0 ps, worst hold 29.2 ps
   Total           962700        198635           20.63%             0 /  0 /  0
   TIMING global_route SS: setup WNS 14.6 ps, TNS 0.0 ps, worst hold 28.9 ps
   ECO edits: 101 cells added, 0 resized, 0 removed, 0 moved, 202 nets touched
   ECO after: setup WNS 27.9 ps, TNS 0.0 ps at SS, worst hold 22.4 ps at SS, 7.4 ps at FF

Global route had no overflow, detailed route ended with 0 violations, and the routed ECO added 101 hold buffers and rerouted their nets without a violation. ``signoff run signoff/vbp_small.toml`` gave SIGNOFF PASS (28 passed, then the run with ``--record`` wrote the sign-off figures to ``runs/signoff.csv``): setup +20.1 ps at SS (value_cmp_valid[0] into its operand register's clock gate), hold +8.0 ps at FF, IR drop 1.74% and 1.42%, 62.74 mW at TT, box 12,974 um2. ``make small-checks`` passed: four-state run, scan shift (12 chains, 1,895 stages, 0 mismatches, 18 spare flops on no chain), clock report, cell report, floorplan check with its self-test, read-back and hand-off SDC check with their self-tests, the clear run and the table-2 write run on the routed netlist, and the fold equivalence.

.. code-block:: text

   CLOCK SS clk_core: 1626 flops at 222.8 to 268.4 ps, 32 macro clock pins at 217.4 to 235.9 ps, insertion 268.4 ps (limit 350, late 289.0), skew 51.0 ps (limit 80)
   CELLS hold buffers: 811 cells, 79.8 um2, 4.37% of standard-cell area (limit 10%)
   CELLS SLVT: 469 cells, 3.74% of standard cells (limit 25%), 2.64% of their area
   spare cells: 18 clusters, 324 cells, 0 in use, 2.52% of 12867 standard cells in 6_final.odb (plan 2 to 3%)
   spare cells: largest distance from a register to the nearest cluster 24.1 um (limit 40 um)
   region density: value strip, 500.1 um2 of cells in 671.8 um2 of rows, 74.4% in 6_final.odb (limit 80%)
   region density: west arm, 704.5 um2 of cells in 1252.1 um2 of rows, 56.3% in 6_final.odb (limit 80%)

The chains hold 146 flops in chains 0 to 5 and 7 to 9, 151 in chain 6, 143 in chain 10 and 287 in chain 11. No register follows sign-off's reference within 1 ps at all three corners (1.429 ps at best), so the views have the SDC of each mode and corner only, as 3.0's, and ``small-checks`` leave out the check of a file for every corner.

The value fold after the change (``make compact-region-study`` on each build):

.. list-table::
   :header-rows: 1

   * - Step, setup at SS
     - 3.0
     - 4.0
   * - Value valid bits to the history register
     - +4.3 ps, up to 138.6 um
     - +352.4 ps, up to 65.8 um
   * - Operand registers to the history register
     - +128.2 ps, up to 141.2 um
     - +276.7 ps, up to 76.5 um
   * - Value pins to the capture registers and their clock gates
     - +32.4 ps
     - +20.1 ps, the design's worst path

The worst path of 4.0 is now a port budget: value_cmp_valid[0] reaches the enable of its operand register's clock gate through two cells (159 ps) after its 550 ps input delay, with the gate's clock at the mean arrival. The study first read the constraints before the parasitics, which gave -3.0 ps on this path, and now reads them after, as sign-off does (+20.1 ps). ``make small-compare`` reads the path classes of both builds the same way, so 3.0's reset fan-out reads +38.1 ps there, against +46.5 ps in ``runs/21_compact.rst``.

3.0 against 4.0
---------------

3.0 is its release build (run compact-8, rebuilt in the release run of 3.0), 4.0 is run small-1. Rows from ``scripts/compare_builds.py`` unless named. Figures that rest on the macro's typical-only view (power, IR drop, skew, macro paths) are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 4.0
   * - Box, L
     - 156.60 x 114.48 um, 17,927.6 um2; 13,551.2 um2
     - 105.84 x 122.58 um, 12,973.9 um2 (-27.6%); 9,857.8 um2 (-27.3%)
   * - Notch share of the box
     - 24.41%
     - 24.02%
   * - Macros and their area
     - 24, 6,741.5 um2
     - 16, 4,494.3 um2
   * - Utilization of the L at the floorplan, placed
     - 62.19%, 66.49%
     - 59.66%, 64.50%
   * - Standard-cell density by region, routed (``scripts/check_floorplan.py``)
     - west arm 59%, channels 51%, value strip 77%, strip under the notch edge 45%
     - west arm 56%, channels 49%, value strip 74%, strip under the notch edge 39%
   * - Standard cells and area, without spares
     - 15,545, 2,224.0 um2
     - 12,543, 1,824.7 um2 (-18.0%)
   * - Spare cells
     - 360 in 20 clusters, 44.0 um2
     - 324 in 18 clusters, 39.6 um2
   * - Wire on M2, M3, M4, M5, M6, M7
     - 28,107, 50,574, 29,824, 27,832, 23,861, 4,855 um
     - 19,349, 41,044, 18,694, 20,888, 11,312, 4,388 um
   * - Wire in all
     - 165,053 um
     - 115,676 um (-29.9%)
   * - Setup at SS: sign-off, reset fan-out, counters, value feed into the history, hashes to the macro address, compare to select, retire to training (``make small-compare``)
     - +4.3, +38.1, +28.6, +4.3, +70.2, +115.9, +84.5 ps
     - +20.1, +26.6, +39.5, +20.1, +122.9, +173.7, +181.3 ps
   * - Value fold from the valid bits, from the operand registers (``make compact-region-study``)
     - +4.3, +128.2 ps
     - +352.4, +276.7 ps
   * - Hold at SS and FF (sign-off)
     - +25.1, +9.1 ps
     - +25.8, +8.0 ps
   * - Hold buffers, share of standard-cell area
     - 5.09%
     - 4.37%
   * - SLVT cells
     - 3.55%
     - 3.74%
   * - Trunk from the clock pin to the root (``cts.log``)
     - 117.2 um
     - 56.7 um
   * - clk_core skew at SS, FF (``scripts/clock_report.py``)
     - 54.8, 44.8 ps
     - 51.0, 41.9 ps
   * - clk_core insertion at SS, FF
     - 306.0, 205.1 ps
     - 268.4, 168.1 ps
   * - Static IR drop VDD, VSS, 2.22 mW per macro
     - 1.55%, 1.29%
     - 1.74%, 1.42%
   * - Power at TT (sign-off): total, macros, clock tree, standard cells
     - 89.81, 81.31, 2.71, 5.79 mW
     - 62.74, 56.05, 2.26, 4.42 mW
   * - Leakage at TT: macros, standard cells, of which spares (``scripts/leakage_split.py``)
     - 3,093.6, 18.3, 0.4 uW
     - 2,062.4, 15.0, 0.4 uW
   * - Box area on a die of 64 blocks
     - 1.147 mm2
     - 0.830 mm2, 0.317 mm2 saved
   * - Mispredictions per 1,000 conditional branches, workload trace: TAGE, VBP direction, final (``make prediction-cost``)
     - 326.9, 222.0, 245.0
     - 326.9, 315.6, 325.4
   * - The same on a longer model-only run of the generator (61,722 cycles, 101,979 branches)
     - 335.9, 216.9, 231.2
     - 335.9, 312.4, 326.5

The three-table outline saves 4,954 um2 a block, 0.317 mm2 on a die of 64, with 30% less wire, 27 mW less power at TT (two thirds of the macros) and 37.6 ps less clock insertion from the shorter trunk. Setup slack grows by 15.8 ps, because the fold change removes 3.0's worst class. The standard-cell power excludes the clock tree, as the sign-off check's groups give it.

The prediction cost is large. At N = 3 the tables provide for 4.5% of the workload's branches (40.5% at N = 5), and the final direction is 1.5 mispredictions per 1,000 better than TAGE's alone, against 81.9 at N = 5. In the generator a value branch follows a bit of the last loaded value, which one 6-bit chunk of the history carries. At N = 5 table 1 hashes the 6 newest history bits, and at N = 3 the 12 newest (the specification's lengths 12, 24 and 48), which mixes in the value before it and spreads one pattern over many entries. The model runs show the cost on this generator's workload only, and no other workload was measured.

Weaknesses and what was not run
-------------------------------

- The mutants score of the design's own bench at N = 3 is 26 of 30, exactly on the release bar. Survivor 22 is caught only by the directed table-2 run, which does not count at a release.
- A write to the unmapped SEED_4 and SEED_5 offsets at N = 3 is checked for its response and for CTRL keeping its value. That it starts no configuration transfer and leaves PENDING low comes from the RTL only.
- The value inputs' port budget into their clock gates is the worst path (+20.1 ps), with 27.8 ps of setup for the value_* class with OCV in the flat block.
- DRC ran on 36 of the die's 143 windows, as drawn by the sign-off run.
- The macro figures rest on the typical-only view and are estimates.
