# Baikonur-VBP

Baikonur-VBP is a value-correlated branch predictor that sits beside a server core's TAGE predictor. Every clk_core cycle it looks up one 64-byte fetch block with up to two conditional branches in five tagged tables (three in release 4.0), indexed by hashes of the block address and a 48-bit history of load and compare values, and a chooser takes its direction or TAGE's at the override stage. Every cycle it trains on one retired block. It comes in two speed grades: clk_core at 900 MHz (releases 1.0 to 1.2) and at 1.0 GHz (releases 2.0 to 4.1). It is one flat ASAP7 block, `vbp`, with 24 fakeregfile_128x64 two-port macros (16 in release 4.0) in an L-shaped outline around TAGE, and an AHB-Lite port on a 400 MHz hclk for its enable, hash seeds, table clear and event counters. Releases 1.0 to 2.1 share one outline, 147.42 x 146.34 um with the notch corner at (68.04, 73.98) um. Release 3.0 is 2.1 in a compact outline of 156.60 x 114.48 um with the notch corner at (35.64, 78.30) um, 16.9% smaller, for a die with 64 of them. Release 4.0 is 2.1 with three tables in place of five, for a smaller core, in an outline of 105.84 x 122.58 um with the notch corner at (31.86, 80.46) um, 27.6% smaller than 3.0. Releases 1.2, 2.2, 3.1 and 4.1 are 1.1, 2.1, 3.0 and 4.0 with the write-enable mend, and are the ones to use.

![Routed layout of release 4.0 (run small-1): the three-table L with the notch for TAGE, the four macro columns labelled by table and bank, the value strip under them, the west arm of logic, the standard cells coloured by the unit of the registers they feed, the clock tree and hold buffers in their own colours, and the 18 spare-cell clusters in green; wires, taps and fill are not drawn](runs/layout_small.png)

![Routed layout of release 3.0 (run compact-8): the compact L with the notch for TAGE, the six macro columns labelled by table and bank, the value strip under them, the west arm of logic, the standard cells coloured by the unit of the registers they feed, the clock tree and hold buffers in their own colours, and the 20 spare-cell clusters in green; wires, taps and fill are not drawn](runs/layout_compact.png)

![Routed layout of the spare base of release 2.1 (run spare-3), whose cells release 2.1 keeps: the L outline with the notch for TAGE, the 24 macros labelled by table and bank, the standard cells coloured by the unit of the registers they feed, the clock tree and hold buffers in their own colours, and the 21 spare-cell clusters in green, drawn a micron larger than the cells; wires, taps and fill are not drawn](runs/layout_spare.png)

The pictures of release 2.0 (run grade-2), release 1.1 (run eco1-dev) and release 1.2 (run mend12-run) are `runs/layout_1000.png`, `runs/layout.png` and `runs/layout_1_2.png`. The ECOs of 2.2, 3.1 and 4.1 draw as their bases do. All are written by `flow/layout_picture.py` in the GDS step.

Releases 1.2, 2.2, 3.1 and 4.1 are the current ones: 1.1, 2.1, 3.0 and 4.0 with the write-enable mend (below), each with the abstract of the release it mends. On a build of the seven earlier configurations from an empty folder on this machine, `make mend` and `signoff run` gave SIGNOFF PASS for `vbp_1_2`, `vbp_2_2`, `vbp_3_1` and `vbp_4_1`, and the own checks passed on all four (`runs/25_write_enable.rst`). `signoff run --release` then passed on all four, each into its own folder, with the record check against `runs/signoff.csv`. No clean `make signoff` of the whole tree was run for them. CI passed on commit e66f544 in 901 s.

Release 4.0 is the logic and ports of 2.1 at three tables in the smallest outline, with an abstract of its own. `make signoff` from a clean checkout of its release commit 203354e gave SIGNOFF PASS for all seven configurations, `vbp` (1.0), `vbp_eco1` (1.1), `vbp_1000` (2.0), `vbp_1000_spare` (the spare base), `vbp_eco2` (2.1), `vbp_compact` (3.0) and `vbp_small` (4.0), with the project's own checks passing on every database, and `signoff run --release` passed on all seven (`runs/24_release_4_0.rst`). The same run rebuilt 1.0 to 3.0 with the DEF and netlist of a clean build of 3.0's record commit 7e3eb88 on this machine (run ref-3.0). Nothing is open in `signoff/pending`.

Release 3.0 is the logic and ports of 2.1 in the compact outline, with an abstract of its own. `make signoff` from a clean checkout of its release commit d71bcdb gave SIGNOFF PASS for all six configurations, `vbp` (1.0), `vbp_eco1` (1.1), `vbp_1000` (2.0), `vbp_1000_spare` (the spare base), `vbp_eco2` (2.1) and `vbp_compact` (3.0), with the project's own checks passing on every database, and `signoff run --release` passed on all six (`runs/22_release_3_0.rst`). The same run rebuilt 1.0 to 2.1 with the DEF and netlist of a clean build of 2.1's record commit on this machine. Nothing is open in `signoff/pending`.

Release 2.1 is the 1.0 GHz grade built again with spare-cell clusters, and one more rule at the ports made on that base by a metal-only ECO. While TAGE answers, a branch whose provider counter is 3 or 4 now takes TAGE's direction. Release 2.1 is signed off: `make signoff` from a clean checkout of its release commit 8eda800 gave SIGNOFF PASS for all five configurations, `vbp` (1.0), `vbp_eco1` (1.1), `vbp_1000` (2.0), `vbp_1000_spare` (the spare base) and `vbp_eco2` (2.1), with the project's own checks passing on every database, and `signoff run --release` passed on all five (`runs/20_release_2_1.rst`). The same run rebuilt 1.0, 1.1 and 2.0 with the DEF and netlist of the 2.0 release run.

Release 2.0 is the function of release 1.1 with clk_core at 1.000 GHz, the DDR5-8000 memory clock divided by four, laid out anew in the outline, pins and supply straps of 1.0. `make signoff` from a clean checkout of its release commit 4150091 gave SIGNOFF PASS for `vbp`, `vbp_eco1` and `vbp_1000` (`runs/16_release_2_0.rst`).

Release 1.1 changed one rule at the ports: when TAGE gives no answer for a block (tage_valid low in t+4), every valid branch with a provider takes VBP's direction with final_override set, where 1.0 fell back to not taken. It was made as an ECO on the signed-off 1.0 layout, and its hand-off views fix three faults of 1.0's. `make signoff` from a clean checkout of its release commit d420e3f gave SIGNOFF PASS for `vbp` (1.0) and `vbp_eco1` (1.1), and `signoff run --release` passed on both (`runs/13_release_1_1.rst`).

## Releases 1.2, 2.2, 3.1 and 4.1

Releases 1.0 to 4.0 can write into the chooser counter of a block's valid branch the value computed for its invalid branch, when the two offsets have the same bits [5:1] (M1 in `doc/design_review.rst`). `eco/07_write_enable.patch` mends the chooser's write expansion and the tables' one of the same form, so that a counter or an entry bit takes its value only from the branch whose write is enabled for it. The released sources stay as they are: make applies the patch to copies in `build/vbp_1_2/src`, `build/vbp_2_2/src` (which 3.1 shares) and `build/vbp_4_1/src`, with the patches of the release each one mends. 1.2, 2.2, 3.1 and 4.1 carry the mend, and 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0, which make still builds, do not.

`make mend` builds the four, each with its own sign-off configuration (`signoff/vbp_1_2.toml` to `signoff/vbp_4_1.toml`) under the limits of the release it mends. 2.2, 3.1 and 4.1 are metal-only ECOs on the spares of the routed 2.1, 3.0 and 4.0 databases, with a frozen table on the base: `scripts/eco_mend_netlist.py` writes the change from the base as a gate-level netlist, one AOI22 or OAI22 mux and an inverter for each branch-0 bit that a write expansion reads, on its enable (`doc/plan.rst`, Write-enable mend), and `scripts/eco_spare_route.py` maps it onto the nearest spares and routes it. The netlists stand in `eco/09_write_enable_2_2.v` to `eco/11_write_enable_4_1.v`, and make writes each again from its base and stops where it differs. They keep the base's abstract, pins, clock tree and scan chains, so each drops into its base's place. 1.1 has no spares, and an ECO on it was not proved equal to the resynthesized sources (M6), so 1.2 is a new run of the 1.0 flow on the mended 1.1 sources, with the pins, outline and abstract of 1.0 (`doc/integration.rst`).

The directed run `tests/directed/vbp_write_enable_tb.sv` drives one valid branch and one invalid branch on the same chooser counter in 16 cases, and in 4N more a confident provider whose useful bit must stay and a second block whose entry shares the row (36 cases at N = 5, 28 at N = 3). It fails on the sources of 2.1 and 4.0 (`make mend-write-enable-rtl`), passes on the mended sources and on each mended netlist, and is an extra bench of the four configurations. The table half of the mend has no input that reaches it, so only sign-off's equivalence checks cover it (M2). The runs are in `runs/25_write_enable.rst`.

## Release 4.0

Release 4.0 (`vbp_small`) is the function, clocks, budgets and ports of 2.1 with NUM_TABLES = 3: 16 macros, three tables of four banks with history lengths of 12, 24 and 48 bits, the chooser pair and the two checkpoint copies (`make small`, into `build/vbp_small/`, configuration `signoff/vbp_small.toml` with the locked `signoff/vbp_small.limits.toml`). make builds it from a copy of the 2.1 sources in which `scripts/table_count.py` changes only the NUM_TABLES line of the package, the bench, the model and the directed clear run's bench, so the released sources and the six earlier configurations build as before. The bench data at N = 3 are made by the copy's generator into `tests/cases_small` (`make small-cases`), and `make cases-regen` shows that they and the locked `tests/cases` regenerate byte for byte (review T1). The interface specification states the derivative as a configuration of the same rules (`doc/interface.rst`, Three-table configuration).

The outline is derived in `doc/plan.rst` (Three-table outline) from `make compact-region-study`, which measures the routed 3.0 database by its own regions (review T4). It keeps 3.0's arrangement with four macro columns in the south arm and a west arm of logic only. The value strip is 6.48 um deep for 3.0's 511 um2 of value-strip cells on the shorter edge (review T2), and the box is the largest under 13,000 um2 at that width (12,974 um2), with the notch corner at its least share (24.02%). The clock ports take the foot of the west pins, the nearest open point to the clock root over the chooser pair, so the trunk is 56.7 um against 117.2 um in 3.0 (review T3). The value fold masks each operand after its fold (`eco/06_value_fold.patch`, proved equal to 2.1's by `make small-fold-equiv`), which removes 3.0's worst class.

One run reached sign-off (`runs/23_small.rst`). A first placement of 2.1's RTL showed the value fold's structure of 3.0 and was stopped for the patch, and run small-1 gave SIGNOFF PASS at +20.1 ps of setup and +8.0 ps of hold. The bench at N = 3 leaves one mutant of table 2's counter writes alive, which the directed run `make table-write-small-rtl` catches. At three tables the predictor gains little on the workload: 325.4 mispredictions per 1,000 conditional branches against TAGE's 326.9, where 2.1 gives 245.0.

## Release 3.0

Release 3.0 (`vbp_compact`) is the function, clocks, budgets, memories and ports of 2.1 laid out anew in a smaller L (`make compact`, into `build/vbp_compact/`, configuration `signoff/vbp_compact.toml` with the locked `signoff/vbp_compact.limits.toml`). It is built as RTL from the 2.1 sources, with the spare plan and per-module synthesis of the spare base, and reads `flow/config_compact.mk` on top of their settings, so the five earlier configurations build as before. The outline is derived in `doc/plan.rst` (Compact outline) from `make region-study`, which measures the routed spare base of 2.1 by region and unit: every table stands in the south arm, six macro columns wide with the checkpoint and chooser pairs under the notch corner, a value strip of 4.32 um under them takes the 461 value and flush pins, and the west arm holds only logic, with the fetch pins on its north edge. The box is the largest under 18,000 um2 at that width (17,928 um2), and the notch corner gives the notch 24.4% of it. The floorplan check stops on the box, the notch share and a region over 80% full (review D1 to D3). The clock tree has four regions with their own taps, and the repair stages read the constraints after the parasitics.

Eight runs came before the release (`runs/21_compact.rst`). They showed the value inputs' hold buffers and the clock tree as the hard parts: a 2.16 um value strip overflowed, region balancing climbed to 359 ps of insertion, and the routed ECO's delay cells left one value input 1.2 ps short at sign-off. Run compact-8, with the routed ECO's hold repair limited to the two smallest delay cells, gave SIGNOFF PASS at +4.3 ps of setup, the value fold into the history being the worst path. The clean build of 2.1's commit on this machine (run ref-2.1) is the reference of the earlier configurations, since the folders of the 2.1 release run were not kept.

The directed run `make weak-clear-rtl` (`tests/directed/vbp_weak_clear_tb.sv`) closes W20 and E3: it starts a table clear in t+2 to t+5 of a block with a weak provider and passes on the 2.1 RTL, and `make weak-clear-gates` runs it on a routed netlist (`make compact-checks` runs it on 3.0's).

## Release 2.1

The spare base is built by `make spare` into `build/vbp_1000_spare/`: the grade with `VBP_SPARES=1`, which reads `flow/config_spare.mk` on top of the grade's settings, so that 2.0 builds as before. `scripts/spares.py` adds 21 clusters of 18 cells (two inverters, two NAND2, two NOR2, AOI21, OAI21, AOI22, OAI22, two XOR2, two XNOR2, a buffer, a hold delay cell, a scan flop on clk_core and a tie-low cell) on a 5 x 5 grid over the L after the placement repair, with every input tied low, the gates dont_touch and the flops left to the tree builder. `doc/plan.rst` derives the cell types, the share and the grid. The base also maps each module on its own before flattening, so that a changed copy of the RTL maps every unchanged module to the same gates and the equivalence check of a metal-only change can end (`runs/18_spare_base.rst`), and its routed ECO reads the model's constraints after its parasitics, so that the delivered models keep the 8 ps hold margin that the repair sets.

The change of 2.1 is `eco/03_weak_override.patch` on the 1.1 sources, with `eco/04_weak_override_bench.patch` for the model, the regenerated traces and the new bench run `weak`, which fails on the 2.0 RTL (`make bench-eco2-on-2-0`, `runs/17_weak_on_2_0.rst`). It was reviewed from the interface specification and the patch before the ECO (W1 to W21 in `doc/design_review.rst`). The metal-only ECO (`make eco2`, into `build/vbp_eco2/`) takes the gates of `eco/05_weak_override_eco.v`, eight of them, maps each onto the nearest free spare of its type (`scripts/eco_spares.py`) and routes only the 18 changed nets on M2 to M4, with every other net held as special wiring (`scripts/eco_route.py`). `signoff/vbp_eco2.toml` freezes base layers, pins, pin order, outline, clock tree and every layer from M5 up against the routed base, with goals set before the first ECO run (`runs/19_eco_2_1.rst`). A later metal-only change reuses the procedure with a new netlist in `ECO2_NETLIST` (`doc/plan.rst`, Metal-only changes).

## Release 2.0

The grade is built by `make grade` into `build/vbp_1000/` from the sources patched as for 1.1, by the same flow scripts. `VBP_GRADE=1000` picks the grade's row of the one table of clk_core periods and port budgets in `flow/func.sdc` (1.000 ns, with 350 ps for TAGE and final, 400 ps for fetch, 500 ps for retire and 550 ps for value feed, flush and reset), for every flow stage and in the configuration's modes, and synthesis takes its period from the same row. `flow/config_1000.mk` holds the grade's own settings: an ABC target of 800 ps, the notch corner of 1.0 in place of a utilization target, and a routed ECO against the timing model's constraints with an 8 ps hold margin. The configuration `signoff/vbp_1000.toml` includes the locked `signoff/vbp_1000.limits.toml` and runs every check as for 1.0. The RTL, the bench and the cycle bounds are those of 1.1, since no path needed an RTL change.

The study of the routed 1.1 layout under the grade's constraints (`runs/14_grade_study.rst`) found one failing class, the event counters' carry chain (-55.6 ps on 3 endpoints), with the reset fan-out from core_rst_n and the hash to the read clock gates within 6 ps of failing. The first run of the grade met timing at every stage, and its view step stopped on a Tcl variable of the SDC. The second, with that fixed and the ECO on the model's constraints, was signed off at +32.5 ps of setup slack at SS, the reset fan-out being the worst path (`runs/15_grade_1000.rst`). Its LEF abstract equals that of 1.0, which `make` checks by a diff, and only timing differs in its views (`doc/integration.rst`).

## Release 1.1

The change is a patch in `eco/` (`01_tage_fallback.patch` for the RTL, `02_tage_fallback_bench.patch` for model, bench, the new bench run `notage` with its vectors and generator, and tests), which `make` applies to a copy in `build/vbp_eco1/src`. The RTL of 1.0 is unchanged, so `make` still builds the 1.0 database. `scripts/eco_cones.py` copies the fan-in cones of the four changed registers (final_taken and final_override) from the resynthesized netlist into the routed 1.0 database, sweeps the 16 gates that then drive nothing, places the 32 new cells near their pins with every start cell locked and routes their 50 nets. The ECO stage of 1.0 (`flow/eco.tcl`) then repairs against the timing model's constraints and routes what it touched (7 hold buffers). The ECO has its own sign-off configuration, `signoff/vbp_eco1.toml`, with the same limits, a `[frozen]` table on the 1.0 database and goals on the frozen figures (`runs/12_eco_1_1.rst`). The bench run `notage` failed on the 1.0 RTL as it should (`runs/11_notage_on_1_0.rst`). The change was reviewed before the patch (E1 to E9 in `doc/design_review.rst`), and the interface specification states the 1.1 rule with the 1.0 rule beside it.

The 1.1 views fix H1 to H3: self-contained SDC files that reproduce sign-off's port slacks without the sign-off command's Tcl (one per mode for every corner, and one per mode and corner), a hold margin of at least 5 ps at FF under the model's constraints, and shift-mode models. The model writer cannot carry OCV, so the model-against-flat table stays (`doc/integration.rst`). The LEF abstract of 1.1 is the same file as that of 1.0, which `make` checks by a diff.

## Release 1.0

Release 1.0 is commit fbf8d8f. Its clean `make signoff` ended `SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the four-state run, scan shift, clock report, cell report and read-back self-test passing, and `signoff run signoff/vbp.toml --release` on the same build ended with the same line. Every target in its table below was met. The current rules still build its layout unchanged in `build/vbp/` (the same DEF and netlist), and build its views there by the 1.1 view rules (per-corner SDC files only, since no single register serves every corner on that layout). The views as delivered with 1.0 come from a checkout of fbf8d8f.

## Targets of releases 1.2, 2.2, 3.1 and 4.1

Figures are from the sign-off runs and own checks of `runs/25_write_enable.rst` (`signoff run signoff/vbp_1_2.toml --record` to `vbp_4_1.toml`, `make mend12-checks` to `make mend41-checks`). Every limit is that of the release each one mends. The three ECOs keep the cells, places and clock tree of their bases, so their box, clock, cell-share and scan figures are those of 2.1, 3.0 and 4.0 below, and their IR drop is within 0.01 point of them. 1.2 is a new layout in the outline of 1.0, and its own figures are in the rows marked 1.2 only. Figures that rest on the macro's typical-only view are estimates.

| Target | Specification | 1.2 | 2.2 | 3.1 | 4.1 | Source |
|---|---|---|---|---|---|---|
| Setup slack, SS, func | at least 0 | +37.2 ps at 1.111 ns | +40.3 ps at 1.000 ns | +4.4 ps | +20.1 ps | signoff slack |
| Hold slack at FF | at least 0 | +8.1 ps (estimate) | +8.2 ps (estimate) | +9.1 ps (estimate) | +8.0 ps (estimate) | signoff slack |
| Hold slack at FF under the model's constraints | at least the flow's 5 ps | 7.6 ps func and shift | 8.2 ps func, 9.4 ps shift | 8.2 ps | 7.7 ps | `TIMING views` in `summary.txt` |
| Equivalence with the resynthesized mended sources | proved | 2,147 of 2,147 registers | 2,169 of 2,169 | 2,169 of 2,169 | 1,927 of 1,927 | signoff equiv |
| Equivalence with the mended RTL | proved | 2,180 of 2,182 registers, history[0] and [1] on 64 random runs of 20,000 cycles | 2,183 of 2,185, the same two | 2,183 of 2,185, the same two | 1,937 of 1,937 | signoff rtl |
| Macro inputs proved equal to the RTL | every one | 3,504 | 3,504 | 3,504 | 2,336 | signoff rtl |
| Directed write-enable run | pass; fails on the unmended sources | 36 cases on the RTL and the routed netlist | 36 | 36 | 28 | `make mend-write-enable-rtl`, `make mend12-checks` to `mend41-checks` |
| Directed configuration-transfer run | pass; fails on each fault of `tests/cases/config_faults` | 27 scenarios on the RTL at 1.111 ns and with clk_core at 4.0 ns | 27 at 1.000 ns and at 4.0 ns | 27 (the sources of 2.2) | 27 at 1.000 ns and at 4.0 ns | `make config-transfer` (`runs/26_config_transfer.rst`) |
| Mutants by the design's own bench, control | at least 26 of 30, 14 of 20 | 27 of 30 (28 with the directed run), 20 of 20 | 27 (28), 20 | 27 (28), 20 | 26 (27), 20 | signoff mutants |
| Cells added, removed, moved, resized | 0, a metal-only change | a new layout | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | signoff frozen, goals |
| Spares used | from the base's clusters | none | 46 of the 370 that 2.1 left | 45 of 360 | 29 of 324 | `scripts/eco_spare_route.py` |
| Nets rerouted | at most 140, 140 and 90, set before the first run | a new layout | 131 | 125 | 79 | signoff goals |
| Abstract | that of the release it mends | equals 1.0's | equals 1.0's | equals 3.0's | equals 4.0's | make's diff of `vbp.lef` |
| Power at TT | reported | 81.16 mW (estimate) | 89.65 mW (estimate) | 89.83 mW (estimate) | 62.75 mW (estimate) | signoff power |
| DRC, LVS | clean | clean | clean | clean | clean | signoff drc, lvs |
| 1.2 only: clk_core skew, insertion | at most 80 ps, 350 ps | 33.0 ps and 263.1 ps at SS, 25.1 ps and 163.1 ps at FF (estimate) | | | | `scripts/clock_report.py` |
| 1.2 only: hold buffers, SLVT cells | under 10% of cell area, at most 25% | 3.59%, 3.67% | | | | `scripts/cell_report.py` |
| 1.2 only: placed standard cells, utilization of the L | about 14,300 planned | 13,553, 55.22% | | | | `scripts/cell_report.py` |
| 1.2 only: static IR drop per rail | at most 3% | VDD 1.40%, VSS 1.41% (estimate) | | | | signoff ir |
| 1.2 only: scan shift | 12 chains pass | 2,099 stages | | | | `scripts/scan_shift.py` |

## Targets of release 4.0

Figures are from run small-1 (`runs/23_small.rst`: `signoff run signoff/vbp_small.toml --record`, `make small-checks` on `build/vbp_small`). The clean build of the release commit 203354e repeated them (`runs/24_release_4_0.rst`). Figures that rest on the macro's typical-only view are estimates.

| Target | Specification | Measured, 4.0 | Source |
|---|---|---|---|
| Bounding box | at most 13,000 um2 | 12,974 um2, 105.84 x 122.58 um (3.0: 17,928 um2) | signoff goals, `scripts/check_floorplan.py` |
| Notch share of the box | 24 to 27% | 24.02% | `scripts/check_floorplan.py` |
| Utilization of the L | within 1 point of the plan's 60% | 59.66% at the floorplan, 64.50% placed | `scripts/check_floorplan.py`, `scripts/cell_report.py` |
| Region density, routed | at most 80%, the plan's | west arm 56.3%, channels 49.2%, value strip 74.4%, strip under the notch edge 39.0% | `scripts/check_floorplan.py` |
| Placed standard cells | at most 22,000 | 12,867, of which 324 spares | `scripts/cell_report.py` |
| Spare cells | 2 to 3% of the placed cells, every register within 40 um of a cluster | 324 in 18 clusters, 2.52%, 24.1 um | `scripts/check_floorplan.py` |
| Setup slack, SS, 1.000 ns, 5% OCV, func and shift | at least 0 | +20.1 ps func, +720.5 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF | at least 0 | +25.8 ps at SS, +8.0 ps at FF (estimate) | signoff slack |
| Hold slack at FF under the model's constraints | at least the flow's 5 ps | 7.7 ps func and shift | `TIMING views` in `summary.txt` |
| clk_core skew over flops and the 32 macro clock pins | at most 80 ps | 51.0 ps at SS, 41.9 ps at FF (estimate) | `scripts/clock_report.py` |
| clk_core insertion delay | at most 350 ps | 268.4 ps at SS, 168.1 ps at FF, with a 56.7 um trunk | `scripts/clock_report.py`, `cts.log` |
| Hold buffers | under 10% of cell area | 4.37% | `scripts/cell_report.py` |
| SLVT cells | at most 25% | 3.74% | `scripts/cell_report.py` |
| Static IR drop per rail, 2.22 mW per macro | at most 3% | VDD 1.74%, VSS 1.42% (estimate) | signoff ir |
| Signals, supply | M1 to M7, straps on M8 and M9 | M2 to M7, M8 and M9 straps over the new outline | signoff routing, `summary.txt` |
| Bench of 2.1 at N = 3 and its cycle goals | pass; 1,000 predictions and trained blocks per kcycle, fetch to final at most 5, flush to prediction at most 4 | 10 of 10 runs; 1,000, 1,000, 5, 2 | signoff bench and goals |
| Bench data at N = 3 | made by the copies, regenerated byte for byte | 15 files, and the locked `tests/cases` | `make cases-regen` |
| Mutants caught, line and branch coverage | at least 85% and 70% control; 90% | 26 of 30 by the bench (27 with the directed table-2 run), 20 of 20; 100%, 100% | signoff mutants, coverage |
| Scan shift at 100 MHz | 12 chains pass | 1,895 stages, spare flops on no chain | `scripts/scan_shift.py` |
| Clear against a weak provider at N = 3 | specified result | pass on the RTL and on the routed netlist | `make weak-clear-small-rtl`, `make small-checks` |
| DRC, LVS | clean | clean (DRC on 36 of the 143 windows of the smaller die) | signoff drc, lvs |
| Power at TT | reported | 62.74 mW, of which macros 56.05 mW (estimate) | signoff power |
| Leakage at TT | reported | macros 2062.4 uW (estimate), standard cells 15.0 uW, of which spares 0.4 uW | `scripts/leakage_split.py` |
| Box area on a die of 64 | reported | 0.830 mm2, 0.317 mm2 less than 3.0 | `scripts/compare_builds.py` |
| Mispredictions per 1,000 conditional branches, final | reported | 325.4 on the workload trace (2.1: 245.0, TAGE alone 326.9) | `make prediction-cost` |

## Targets of release 3.0

Figures are from run compact-8 (`runs/21_compact.rst`: `signoff run signoff/vbp_compact.toml --record`, `make compact-checks` on `build/vbp_compact`). The clean build of the release commit d71bcdb repeated them with the same layout (`runs/22_release_3_0.rst`). Figures that rest on the macro's typical-only view are estimates.

| Target | Specification | Measured, 3.0 | Source |
|---|---|---|---|
| Bounding box | at most 18,000 um2 | 17,928 um2, 156.60 x 114.48 um (2.1: 21,573 um2) | signoff goals, `scripts/check_floorplan.py` |
| Notch share of the box | 24 to 27% | 24.41% | `scripts/check_floorplan.py` |
| Utilization of the L | within 1 point of the plan's 62.2% | 62.19% at the floorplan, 66.49% placed | `scripts/check_floorplan.py`, `scripts/cell_report.py` |
| Region density, routed | at most 80%, the plan's | west arm 59.3%, channels 51.4%, value strip 76.6%, strip under the notch edge 44.9% | `scripts/check_floorplan.py` |
| Placed standard cells | at most 26,000 | 15,905, of which 360 spares | `scripts/cell_report.py` |
| Spare cells | 2 to 3% of the placed cells, every register within 40 um of a cluster | 360 in 20 clusters, 2.26%, 26.9 um | `scripts/check_floorplan.py` |
| Setup slack, SS, 1.000 ns, 5% OCV, func and shift | at least 0 | +4.3 ps func, +745.8 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF | at least 0 | +25.1 ps at SS, +9.1 ps at FF (estimate) | signoff slack |
| Hold slack at FF under the model's constraints | at least the flow's 5 ps | 8.2 ps func and shift | `TIMING views` in `summary.txt` |
| clk_core skew over flops and the 48 macro clock pins | at most 80 ps | 54.8 ps at SS, 44.8 ps at FF (estimate) | `scripts/clock_report.py` |
| clk_core insertion delay | at most 350 ps | 306.0 ps at SS, 205.1 ps at FF | `scripts/clock_report.py` |
| Hold buffers | under 10% of cell area | 5.09% | `scripts/cell_report.py` |
| SLVT cells | at most 25% | 3.55% | `scripts/cell_report.py` |
| Static IR drop per rail, 2.22 mW per macro | at most 3% | VDD 1.55%, VSS 1.29% (estimate) | signoff ir |
| Signals, supply | M1 to M7, straps on M8 and M9 | M2 to M7, M8 and M9 straps over the new outline | signoff routing, `summary.txt` |
| Bench of 2.1 and its cycle goals | pass; 1,000 predictions and trained blocks per kcycle, fetch to final at most 5, flush to prediction at most 4 | 10 of 10 runs; 1,000, 1,000, 5, 2 | signoff bench and goals |
| Equivalence with the synthesis, with the 2.1 RTL | proved | 2,169 of 2,169 registers; 2,183 of 2,185 registers, history[0] and [1] on 64 random runs of 20,000 cycles | signoff equiv, rtl |
| Mutants caught, line and branch coverage | at least 85% and 70% control; 90% | 28 of 30, 20 of 20; 100%, 100% | signoff mutants, coverage |
| Scan shift at 100 MHz | 12 chains pass | 2,121 stages, spare flops on no chain | `scripts/scan_shift.py` |
| Clear against a weak provider in t+3 and t+4 | specified result | pass on the 2.1 RTL and on the routed netlist | `make weak-clear-rtl`, `make weak-clear-gates` |
| DRC, LVS | clean | clean (DRC on 39 of the 192 windows of the smaller die) | signoff drc, lvs |
| Leakage at TT | reported | macros 3093.6 uW (estimate), standard cells 18.3 uW, of which spares 0.4 uW | `make leakage` |
| Box area on a die of 64 | reported | 1.147 mm2, 0.233 mm2 less than 2.1 | `scripts/compare_builds.py` |

## Targets of release 2.1

Figures of the ECO are from run eco2-2 (`runs/19_eco_2_1.rst`: `signoff run signoff/vbp_eco2.toml --record`, `make eco2-checks` on `build/vbp_eco2`), and those of the base from run spare-3 (`runs/18_spare_base.rst`: `signoff run signoff/vbp_1000_spare.toml --record`, `make spare-checks` on `build/vbp_1000_spare`). The clean build of the release commit repeated them (`runs/20_release_2_1.rst`). Figures that rest on the macro's typical-only view are estimates.

The metal-only ECO, release 2.1:

| Target | Specification | Measured, 2.1 | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 each, a metal-only change | 0, 0, 0, 0 | signoff frozen and goals |
| Nets rerouted | the change's 24 nets and a margin of 6, at most 30 | 18 | signoff goals |
| Base layers, pins, pin order, outline, clock tree | unchanged | unchanged | signoff frozen |
| Masks changed | M1 to M4 and V1 to V3 at most | M1 (V1 enclosures only), V1, M2, V2, M3, V3, M4; M5 to M9, V4 to V9 and Pad unchanged | signoff frozen, `scripts/eco_route.py` |
| Spares used | from the base's clusters | 8 of 378, in clusters 06 and 11 | `scripts/eco_spares.py`, `scripts/cell_report.py` |
| Equivalence with the resynthesized patched RTL | proved | 2,169 of 2,169 registers | signoff equiv |
| Equivalence with the patched RTL | proved | 10,009 of 10,011 points; history[0] and [1] on 64 random runs of 20,000 cycles | signoff rtl |
| Bench of 2.1, and run weak on the 2.0 RTL | pass, and fail | 14 of 14 pass; weak fails at trace cycle 473 | signoff bench, `make bench-eco2-on-2-0` |
| Setup slack, SS, 1.000 ns, 5% OCV, func and shift | at least 0 | +40.5 ps func, +788.3 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF | at least 0 | +26.6 ps at SS, +8.2 ps at FF (estimate) | signoff slack |
| Hold slack at FF under the model's constraints | at least the flow's 5 ps | 8.2 ps func and shift | `TIMING views` in `summary.txt` |
| DRC, LVS, routing | clean | clean (DRC on 45 of 225 windows) | signoff drc, lvs, routing |
| Abstract | equal to 1.0's | equal | `make eco2-views` |
| Mutants caught, line and branch coverage of the patched RTL | 26 of 30, 14 of 20 control; 90% | 28 of 30, 20 of 20; 100%, 100% | signoff mutants, coverage |

The spare base:

| Target | Specification | Measured, base | Source |
|---|---|---|---|
| Spare cells | about 2 to 3% of the placed cells | 378 in 21 clusters of 18, 2.46% of 15,356 | `scripts/check_floorplan.py`, `scripts/cell_report.py` |
| Largest distance from a register to its nearest cluster | at most 40 um, the plan's | 31.6 um, along the axes | `scripts/check_floorplan.py` |
| Setup slack, SS, 1.000 ns, 5% OCV, func and shift | at least 0 | +40.5 ps func, +788.3 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF | at least 0 | +26.6 ps at SS, +8.2 ps at FF (estimate) | signoff slack |
| clk_core skew over flops and the 48 macro clock pins | at most 80 ps | 29.1 ps at SS, 25.5 ps at FF (estimate) | `scripts/clock_report.py` |
| clk_core insertion delay | at most 350 ps | 262.9 ps at SS, 163.5 ps at FF | `scripts/clock_report.py` |
| Hold buffers | under 10% of cell area | 3.73% | `scripts/cell_report.py` |
| SLVT cells | at most 25% | 3.41% | `scripts/cell_report.py` |
| Leakage at TT | reported | macros 3093.6 uW (estimate), standard cells 17.1 uW, of which spares 0.4 uW | `make leakage` |
| Static IR drop per rail, 2.22 mW per macro | at most 3% | VDD 1.37%, VSS 1.23% (estimate) | signoff ir |
| Utilization over the L | reported, not held | 53.24% at the floorplan, 56.58% placed | `scripts/check_floorplan.py`, `scripts/cell_report.py` |
| Placed standard cells | at most 24,000 | 15,356, of which 378 spares | `scripts/cell_report.py` |
| Bounding box and abstract | the outline of 1.0 | 21,573 um2, LEF equal to 1.0's | signoff goals, `make spare-abstract` |
| Mutants caught, line and branch coverage | 26 of 30, 14 of 20 control; 90% | 28 of 30, 20 of 20; 100%, 100% | signoff mutants, coverage |

## Targets of release 2.0

Figures are from run grade-2 (`runs/15_grade_1000.rst`: `signoff run signoff/vbp_1000.toml --record` and `make grade-checks` on `build/vbp_1000`). The clean build of the release commit 4150091 repeated every one of them with the same layout (`runs/16_release_2_0.rst`). Figures that rest on the macro's typical-only view are estimates.

| Target | Specification | Measured, 2.0 | Source |
|---|---|---|---|
| Predictions per 1000 cycles | at least 1000 | 1000 | bench `workload` at 1.000 ns |
| Trained blocks per 1000 cycles | at least 1000 | 1000 | bench `workload` |
| Fetch to final direction | at most 5 cycles | 5 | bench `workload` |
| Flush to first prediction with the restored history | at most 4 cycles | 2 | bench `workload` |
| Setup slack, SS, 1.000 ns, 5% OCV, func and shift | at least 0 | +32.5 ps func, +822.2 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF, func and shift | at least 0 | +13.7 ps at SS, +7.2 ps at FF (estimate) | signoff slack |
| Hold slack at FF under the model's constraints | at least the flow's 5 ps | 5.1 ps func and shift, 3.2 ps under the repair's 8.3 ps (cause in `doc/integration.rst`) | `TIMING views` in `summary.txt` |
| Hand-off SDC port slacks against sign-off | within 1 ps | 0.001 ps per corner, 0.344 ps for the file of each mode | `make handoff-sdc-check`, `make handoff-mode-sdc-check` |
| clk_core skew over flops and the 48 macro clock pins | at most 80 ps | 31.0 ps at SS, 27.9 ps at FF (estimate) | `scripts/clock_report.py` |
| clk_core insertion delay | at most 350 ps | 265.9 ps at SS, 166.5 ps at FF | `scripts/clock_report.py` |
| Hold buffers | under 10% of cell area | 3.75% | `scripts/cell_report.py` |
| SLVT cells | at most 25% | 3.38% | `scripts/cell_report.py` |
| Leakage at TT | reported | 3.108 mW: macros 3093.6 uW (estimate), standard cells 14.9 uW against 15.3 uW in 1.1 | signoff power, `make leakage` |
| Static IR drop per rail, 2.22 mW per macro | at most 3% | VDD 1.30%, VSS 1.45% (estimate) | signoff ir |
| Slew, capacitance, fanout | Liberty limits | met, worst slew 0.189 ns against 0.32 | signoff electrical |
| DRC, LVS, routing | clean | clean (DRC on 45 of 225 windows) | signoff drc, lvs, routing |
| Bounding box | at most 22,000 um2, the outline of 1.0 | 21,573 um2, LEF equal to 1.0's | signoff goals, `make grade-abstract` |
| Utilization over the L | reported, not held | 51.98% at the floorplan, 55.08% placed | `scripts/check_floorplan.py`, `scripts/cell_report.py` |
| Placed standard cells | at most 24,000 | 13,149 | `scripts/cell_report.py` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100%, 100% | signoff coverage |

## Targets of release 1.1

Figures are from run eco1-dev (`runs/12_eco_1_1.rst`, `signoff run signoff/vbp_eco1.toml --record` and `make checks-eco1` on `build/vbp_eco1`). The clean build of the release commit d420e3f repeated every one of them, with the same ECO layout (`runs/13_release_1_1.rst`). Figures that rest on the macro's typical-only view are estimates.

| Target | Specification | Measured, 1.1 | Source |
|---|---|---|---|
| Predictions per 1000 cycles | at least 1000 | 1000 | bench `workload` |
| Trained blocks per 1000 cycles | at least 1000 | 1000 | bench `workload` |
| Fetch to final direction | at most 5 cycles | 5 | bench `workload` |
| Flush to first prediction with the restored history | at most 4 cycles | 2 | bench `workload` |
| Setup slack, SS, 1.111 ns, 5% OCV, func and shift | at least 0 | +53.2 ps func, +796.5 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF, func and shift | at least 0 | +24.6 ps at SS, +8.2 ps at FF (estimate) | signoff slack |
| Hold slack at FF under the model's constraints | at least the flow's 5 ps | 8.2 ps func, 9.1 ps shift | `TIMING views` in `summary.txt` |
| Hand-off SDC port slacks against sign-off | within 1 ps | 0.001 ps, both modes, SS, TT, FF | `make handoff-sdc-check`, `make handoff-mode-sdc-check` |
| clk_core skew over flops and the 48 macro clock pins | at most 80 ps | 31.2 ps at SS, 24.6 ps at FF (estimate) | `scripts/clock_report.py` |
| clk_core insertion delay | at most 350 ps | 261.9 ps at SS, 161.9 ps at FF | `scripts/clock_report.py` |
| Hold buffers | under 10% of cell area | 3.76% | `scripts/cell_report.py` |
| SLVT cells | at most 25% | 3.73% | `scripts/cell_report.py` |
| Static IR drop per rail, 2 mW per macro | at most 3% | VDD 1.16%, VSS 1.29% (estimate) | signoff ir |
| Slew, capacitance, fanout | Liberty limits | met, worst slew 0.211 ns against 0.32 | signoff electrical |
| DRC, LVS, routing | clean | clean (DRC on 45 of 225 windows) | signoff drc, lvs, routing |
| Bounding box | at most 22,000 um2 | 21,573 um2, unchanged | signoff goals |
| ECO cells added, removed, moved | at most 48, 16, 0 | 39, 16, 0 | signoff frozen, goals |
| ECO nets rerouted | at most 200 | 87 | signoff frozen, goals |
| Placed standard cells | about 14,300 planned | 13,145 | `scripts/cell_report.py` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100%, 100% | signoff coverage |

## Targets of release 1.0

Figures are from the release run on commit fbf8d8f (`runs/10_release.rst`), which repeated those of run `final` on commit 8a4fd3e (`runs/09_final.rst`) exactly. Figures that rest on the macro's typical-only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Predictions per 1000 cycles | at least 1000 | 1000 | bench `workload` |
| Trained blocks per 1000 cycles | at least 1000 | 1000 | bench `workload` |
| Fetch to final direction | at most 5 cycles | 5 | bench `workload` |
| Flush to first prediction with the restored history | at most 4 cycles | 2 | bench `workload` |
| Setup slack, SS, 1.111 ns, 5% OCV, func and shift | at least 0 | +35.5 ps func, +796 ps shift (estimate) | signoff slack |
| Hold slack, SS and FF, func and shift | at least 0 | +12.9 ps at SS, +2.7 ps at FF (estimate) | signoff slack |
| clk_core skew over flops and the 48 macro clock pins | at most 80 ps | 31.3 ps at SS, 24.5 ps at FF (estimate) | `scripts/clock_report.py` |
| clk_core insertion delay | at most 350 ps | 261.8 ps at SS, 161.6 ps at FF | `scripts/clock_report.py` |
| Hold buffers | under 10% of cell area | 3.74% | `scripts/cell_report.py` |
| SLVT cells | at most 25% | 3.66% | `scripts/cell_report.py` |
| Static IR drop per rail, 2 mW per macro | at most 3% | VDD 1.16%, VSS 1.29% (estimate) | signoff ir |
| Slew, capacitance, fanout | Liberty limits | met, worst slew 0.207 ns against 0.32 | signoff electrical |
| DRC, LVS, routing | clean | clean (DRC on 45 of 225 windows) | signoff drc, lvs, routing |
| Utilization over the L at the floorplan | 52% plus or minus 1 | 51.98% | `scripts/check_floorplan.py` |
| Bounding box | at most 22,000 um2 | 21,573 um2, notch 26.6% of it | signoff goals |
| Placed standard cells | about 14,300 planned | 13,122 (no logic added to reach a size) | `scripts/cell_report.py` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100%, 100% | signoff coverage |

## Status

RTL freeze is at commit b9c9f60 (NUM_TABLES = 5). The outline fixed at freeze (177.12 x 162.00 um, 40.6%) was replaced, with the RTL unchanged, by bank pairs with 6.48 um channels in an outline solved for 52% (`doc/plan.rst`, `runs/08_floorplan.rst`, review rows R19 to R26 in `doc/design_review.rst`).

Closed: the specification, reference model, RTL and self-checking testbench; mutants and coverage; constraints for func and shift; synthesis, floorplan at 52%, power grid, scan (12 chains, flushed in simulation), a clock trunk with one tap per region and a calibrated CTS estimate (`runs/07_clock_tree.rst`), routing, the ECO stage on the routed database (`runs/06_eco.rst`), GDS and the hand-off views with their read-back (`runs/05_hand_off.rst`, `doc/integration.rst`); every signoff check; the four-state run.

Closed for 1.1: the change request with its review (E1 to E9), the RTL and test patches, the cone-copy ECO with its own sign-off configuration, and the hand-off faults H1 to H3.

Closed for 2.0: the study of 1.1 at 1.000 ns, the grade's constraints from the same table as 1.0's, its full implementation in the outline of 1.0 with its own sign-off configuration and views, and the grade in `make signoff` and CI.

Closed for 2.1: the spare plan and the spare base, the weak-provider change with its review (W1 to W21), bench and patches, the metal-only ECO procedure and its run with frozen figures and goals, the views of 2.1, the cause of 2.0's hold gap under the model's constraints, the leakage split and the model-against-flat table on the 2.1 views.

Closed for the mend: the write-enable fault (M1 to M6), the patch and the directed write-enable run with its survivor cases, the ECO netlists of 2.1, 3.0 and 4.0 and their metal-only ECOs, the new run of 1.2, and sign-off and own checks of the four.

Closed for 4.0: the bench data and sources at N = 3 (T1), the study of 3.0 by its own regions (T4), the three-table outline (T2), the clock entry at the foot of the west pins (T3), the value-fold change, the directed table-2 write run, the comparison with 3.0 with the prediction cost, and each release's macro power and IR drop in the integration notes.

Closed for 3.0: the study of 2.1 by region, the compact outline with its review (D1 to D3), its floorplan, clock tree, supply, spares and scan on the new placement, its views with their own abstract, the comparison with 2.1, and the directed clear run against a weak provider (W20, E3).

Limits that remain, for every configuration unless named:

- Releases 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0, which make still builds, carry the write-enable fault (M1 in `doc/design_review.rst`). 1.2, 2.2, 3.1 and 4.1 replace them.
- The table half of the mend changes no port behaviour, since the two entries of a block always differ, so no run shows it and only sign-off's equivalence checks cover it (M2).
- The metal-only ECOs of 2.2, 3.1 and 4.1 let the router move base wiring next to the changed nets, up to M7, so their masks from M1 to M7 and V1 to V6 may change. Only M8, M9 and their vias are frozen against the base.
- At N = 3, 4.1's own bench catches 26 of 30 mutants, exactly the bar, as 4.0's did.
- The directed configuration-transfer run is not an extra bench of any sign-off configuration, so sign-off's mutants and coverage checks do not count it, and it has run on the RTL only. At the specified periods it catches the held-copy fault in 8 of its 27 scenarios at 1.111 ns and 2 of 27 at 1.000 ns, only where the two writes are two hclk cycles apart. The run with clk_core at 4.0 ns catches it in all 27 (`runs/26_config_transfer.rst`).
- The mend was signed off on a development build, with `signoff run --release` passing on the four. No clean `make signoff` of the tree at the mend's commit was run.
- The macro has a typical-only timing view and states no internal clock delay, so every figure that rests on it is an estimate.
- The GDS holds empty macro cells, which core assembly must merge or keep as black boxes.
- The port timing models are nominal, because the model writer drops the OCV derates.
- The port timing models count the drive-4 buffer that the SDC puts on the clock ports into their clock insertion: 2.6 to 3.0 ps too long at SS and 1.3 to 1.5 ps at FF on the seven configurations up to 4.0 (`make driver-study`, `runs/24_release_4_0.rst`). The views of 1.2 to 4.1 are written the same way, and the study was not run on them. Hold at the core's registers that capture the block's outputs is that much smaller than the models read.
- DRC runs on the windows that the sign-off command draws: 45 of 225 for the outline of 1.0 to 2.1, 39 of 192 for 3.0 and 36 of 143 for 4.0.
- Sign-off's `rtl` check is not a full proof on 1.0, 1.1, the spare base and 2.1. On 1.0 and 1.1 it proved 10,001 of its 10,002 compare points, and the next state of history[4] rests on 64 random runs of 20,000 cycles with no difference. On the spare base and 2.1 (per-module synthesis) history[0] and history[1] rest on such runs, 10,009 of 10,011 points being proved. On the grade's netlist (run grade-2) it proved every point, but a proof of one netlist says nothing of another.
- The clear run of 3.0 finds the clear's first cycle through COUNT_TRAINED, since the interface fixes no latency from the CLEAR write to it, so a fault that moved the hit mask and the training mask by the same cycle would pass it.
- The metal-only ECO routes every changed net again whole. A change that taps a net wired above M4 would change those layers too, and should tap a local copy of the signal instead.
- The spare base's per-module synthesis costs 1,829 logic cells and 192 um2 over the flat synthesis of 2.0, and 22 registers that flat synthesis merges (`runs/18_spare_base.rst`).
- At three tables the VBP gains 1.5 mispredictions per 1,000 conditional branches over TAGE on the workload trace (4.5% of branches provided), against 81.9 at five. The specification's lengths of 12, 24 and 48 bits give table 1 two value chunks where the workload's value branches follow one (`runs/23_small.rst`).
- At N = 3 the design's own bench catches 26 of 30 mutants, exactly the bar. The counter-mask mutant of table 2 is caught only by the directed table-2 run, which is an extra bench and does not count at a release.
- Release 4.0 has its own abstract, pin positions and clock entry (the foot of the west pins), so it does not drop into the place of 3.0, and its notch for TAGE is 73.98 x 42.12 um.
- Release 3.0 has its own abstract and pin positions, so it does not drop into the place of the earlier releases, and its notch for TAGE is 120.96 x 36.18 um where theirs is 79.38 x 72.36 um.

## Tools

The project needs `signoff` (the sign-off command installed on the build machine; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, GNU make, and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the own checks' self-tests, the bench of 1.1, of the grade and of 2.1, the clear run on the 2.1 sources, the grade's flow through global placement with `signoff run --early` and the floorplan check on it, the compact derivative through detailed placement with `signoff run --early` and its floorplan check, for 4.0 the case regeneration, the bench at N = 3, the clear, table-2 and fold-equivalence runs, and its placement with `signoff run --early`, the floorplan check and its self-test, for the mend the bench of the 1.2, 2.2 and 4.1 sources and the directed write-enable run on them and on the unmended 2.1 and 4.0 sources, and the directed configuration-transfer run on `rtl/` and the 1.2, 2.2 and 4.1 sources, on its two faults and its self-test |
| `make` | Every result: synthesis to GDS of 1.0, the 1.1 ECO, the grade, the spare base, the 2.1 ECO, the compact derivative, the three-table derivative, release 1.2 and the write-enable ECOs of 2.2, 3.1 and 4.1, the hand-off views of all eleven in `build/vbp/views/`, `build/vbp_eco1/views/`, `build/vbp_1000/views/`, `build/vbp_1000_spare/views/`, `build/vbp_eco2/views/`, `build/vbp_compact/views/`, `build/vbp_small/views/` and `build/vbp_1_2/views/` to `build/vbp_4_1/views/` (`doc/integration.rst`), and the diffs of the abstracts that must equal 1.0's, 3.0's or 4.0's |
| `make place` | Synthesis through detailed placement and the placed timing report, in `build/vbp/` |
| `make signoff` | Everything from a clean checkout, then `signoff run` on `signoff/vbp.toml`, `signoff/vbp_eco1.toml`, `signoff/vbp_1000.toml`, `signoff/vbp_1000_spare.toml`, `signoff/vbp_eco2.toml`, `signoff/vbp_compact.toml`, `signoff/vbp_small.toml` and `signoff/vbp_1_2.toml` to `signoff/vbp_4_1.toml`, each followed by the own checks on its database (`make checks`, `make checks-eco1`, `make grade-checks`, `make spare-checks`, `make eco2-checks`, `make compact-checks`, `make small-checks`, `make mend12-checks` to `make mend41-checks`) |
| `make eco1` | The 1.1 ECO alone from the routed 1.0 database, into `build/vbp_eco1/` (`runs/12_eco_1_1.rst`) |
| `make grade` | The 1.0 GHz grade alone, from synthesis to its views, in `build/vbp_1000/`; `make grade-STAGE` runs the grade to one stage, such as `grade-place` or `grade-global_route` |
| `make grade-study`, `make grade-compare` | Setup paths by class at SS: the routed 1.1 database under the grade's constraints and its own, and the grade's database (`runs/14_grade_study.rst`) |
| `make eco` | The ECO stage alone on the routed database (`runs/06_eco.rst`); `ECO_CLOCK_FIXES` names a Tcl file of clock edits |
| `make spare` | The spare base alone, from synthesis to its views, in `build/vbp_1000_spare/`; `make spare-STAGE` runs it to one stage; `make spare-abstract` diffs its LEF against 1.0's |
| `make eco2` | The metal-only ECO of 2.1 on the routed spare base, into `build/vbp_eco2/`; `make eco2-views` writes its views and diffs its LEF against 1.0's (`runs/19_eco_2_1.rst`) |
| `make spare-checks`, `make eco2-checks` | The own checks on the spare base and on the ECO, the ECO's self-test included |
| `make spare-compare`, `make leakage`, `make port-table` | Setup paths by class on the spare base and the ECO, leakage split into macros, flavours and spares for 1.1 to 2.1 after their sign-off runs, and the model-against-flat table of the 2.1 views |
| `make driver-study` | On the views as they stand, the delay of the clock ports' drive-4 buffer that each configuration's func model counts into its clock insertion, at SS and FF (`runs/24_release_4_0.rst`) |
| `make bench`, `make bench-eco1`, `make bench-grade`, `make bench-eco2` | The bench alone under signoff, on the sources, on the 1.1 copy, on the grade's copy at 1.000 ns, or on the 2.1 copy |
| `make bench-eco2-on-2-0` | The bench of 2.1 on the RTL of 2.0, which must fail in run weak (`runs/17_weak_on_2_0.rst`) |
| `make compact` | Release 3.0 alone, from synthesis to its views, in `build/vbp_compact/`; `make compact-STAGE` runs it to one stage; `make compact-checks` runs the own checks and the clear run on its netlist |
| `make region-study`, `make compact-port-table` | The routed spare base of 2.1 measured by region, unit, routing demand and pipeline step, and the model-against-flat table of the 3.0 views |
| `make weak-clear-rtl`, `make weak-clear-gates NETLIST=...` | The directed clear run against a weak provider, on the 2.1 sources or on a routed netlist |
| `make small` | Release 4.0 alone, from synthesis to its views, in `build/vbp_small/`; `make small-STAGE` runs it to one stage; `make small-checks` runs the own checks, the clear and table-2 runs on its netlist, the fold equivalence and the floorplan check's self-test |
| `make bench-small`, `make small-cases`, `make cases-regen` | The bench at N = 3 under signoff, the bench data at N = 3 made again by the copy's generator, and the regeneration of every case set compared byte for byte |
| `make weak-clear-small-rtl`, `make table-write-small-rtl`, `make small-fold-equiv` | The clear run and the directed table-2 write run at N = 3 (each also `-gates NETLIST=...`), and the proof of the fold change |
| `make mend`, `make mend12`, `make mend22`, `make mend31`, `make mend41` | Release 1.2 from the mended 1.1 sources by the flow of 1.0 (`make mend12-STAGE` runs one stage), and the metal-only ECOs of 2.2, 3.1 and 4.1 on the routed databases of 2.1, 3.0 and 4.0, with their views, into `build/vbp_1_2/` to `build/vbp_4_1/`; `make mend12-checks` to `make mend41-checks` run the own checks on each |
| `make bench-mend`, `make bench-mend-small`, `make mend-write-enable-rtl` | The bench of the mended sources of 1.2 and 2.2 (3.1 has those of 2.2) and of 4.1 under signoff, and the directed write-enable run on the three mended sources and on the unmended sources of 2.1 and 4.0, where it must fail |
| `make write-enable-rtl SOURCE=...`, `make write-enable-gates NETLIST=...` | The directed write-enable run on any source copy or routed netlist |
| `make config-transfer`, `make config-transfer-rtl SOURCE=...` | The directed configuration-transfer run at the source's periods and with clk_core at 4.0 ns, on `rtl/` and the sources of 1.2, 2.2 and 4.1 or on any source copy, and on copies of `rtl/` with each one-line fault of `tests/cases/config_faults`, where both runs must fail (`runs/26_config_transfer.rst`) |
| `make compact-region-study`, `make small-compare`, `make small-port-table`, `make prediction-cost` | 3.0 (or `BUILD=...`) measured by its own regions, units and steps; path classes at SS of 3.0 and 4.0; the model-against-flat table of the 4.0 views; mispredictions per 1,000 branches at five and three tables |

`THREADS` (default 8) sets the thread count of every tool. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `eco/` | Patches of release 1.1 to the RTL and the tests, which the grade takes too, those of release 2.1, the gate-level change of the 2.1 ECO, the value-fold patch of 4.0, the write-enable patch and the gate-level changes of 2.2, 3.1 and 4.1, which `scripts/eco_mend_netlist.py` writes from each base |
| `tb/` | Testbench and the macro's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | Model tests, generated vectors, those at three tables (`tests/cases_small/`), the directed clear, table-2, write-enable and configuration-transfer runs (`tests/directed/`) and the faults that the last must catch (`tests/cases/config_faults/`) |
| `doc/` | Plan, interface specification, design review |
| `flow/` | Constraints by mode with the grade table, settings (`config.mk`, `config_1000.mk` for the grade, `config_spare.mk` for the spare base, `config_compact.mk` for 3.0 and `config_small.mk` for 4.0) and OpenROAD stages |
| `scripts/` | Floorplan, pins, scan, spare cells and the metal-only ECO on OpenDB, and the project's own checks and reports |
| `signoff/` | Sign-off configurations of 1.0, 1.1, the grade, the spare base, 2.1, 3.0, 4.0, 1.2, 2.2, 3.1 and 4.1, their shared parts, the specification's limits of each grade, of 3.0 and of 4.0, and the open items |
| `runs/` | Run table and records |
