# Baikonur-VBP

Baikonur-VBP is a value-correlated branch predictor that sits beside a server core's TAGE predictor. Every 900 MHz clk_core cycle it looks up one 64-byte fetch block with up to two conditional branches in five tagged tables, indexed by hashes of the block address and a 48-bit history of load and compare values, and a chooser takes its direction or TAGE's at the override stage. Every cycle it trains on one retired block. It is one flat ASAP7 block, `vbp`, with 24 fakeregfile_128x64 two-port macros in an L-shaped outline of 147.42 x 146.34 um around TAGE, and an AHB-Lite port on a 400 MHz hclk for its enable, hash seeds, table clear and event counters.

![Routed layout of release 1.1 (run eco1-dev): the L outline with the notch for TAGE, the 24 macros labelled by table and bank, and the standard cells coloured by the unit of the registers they feed, with the clock tree and hold buffers in their own colours; wires, taps and fill are not drawn](runs/layout.png)

Release 1.1 is the current one. When TAGE gives no answer for a block (tage_valid low in t+4), every valid branch with a provider takes VBP's direction with final_override set, where 1.0 fell back to not taken. It was made as an ECO on the signed-off 1.0 layout, and its hand-off views fix three faults of 1.0's. Release 1.1 is signed off: `make signoff` from a clean checkout of its release commit d420e3f gave SIGNOFF PASS for both configurations, `vbp` (1.0) and `vbp_eco1` (1.1), with the project's own checks passing on both databases, and `signoff run --release` passed on both (`runs/13_release_1_1.rst`). Nothing is open in `signoff/pending`.

## Release 1.1

The change is a patch in `eco/` (`01_tage_fallback.patch` for the RTL, `02_tage_fallback_bench.patch` for model, bench, the new bench run `notage` with its vectors and generator, and tests), which `make` applies to a copy in `build/vbp_eco1/src`. The RTL and scripts of 1.0 are unchanged, so `make` still builds the 1.0 database. `scripts/eco_cones.py` copies the fan-in cones of the four changed registers (final_taken and final_override) from the resynthesized netlist into the routed 1.0 database, sweeps the 16 gates that then drive nothing, places the 32 new cells near their pins with every start cell locked and routes their 50 nets. The ECO stage of 1.0 (`flow/eco.tcl`) then repairs against the timing model's constraints and routes what it touched (7 hold buffers). The ECO has its own sign-off configuration, `signoff/vbp_eco1.toml`, with the same limits, a `[frozen]` table on the 1.0 database and goals on the frozen figures (`runs/12_eco_1_1.rst`). The bench run `notage` failed on the 1.0 RTL as it should (`runs/11_notage_on_1_0.rst`). The change was reviewed before the patch (E1 to E9 in `doc/design_review.rst`), and the interface specification states the 1.1 rule with the 1.0 rule beside it.

The 1.1 views fix H1 to H3: self-contained SDC files that reproduce sign-off's port slacks without the sign-off command's Tcl (one per mode for every corner, and one per mode and corner), a hold margin of at least 5 ps at FF under the model's constraints, and shift-mode models. The model writer cannot carry OCV, so the model-against-flat table stays (`doc/integration.rst`). The LEF abstract of 1.1 is the same file as that of 1.0, which `make` checks by a diff.

## Release 1.0

Release 1.0 is commit fbf8d8f. Its clean `make signoff` ended `SIGNOFF PASS vbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the four-state run, scan shift, clock report, cell report and read-back self-test passing, and `signoff run signoff/vbp.toml --release` on the same build ended with the same line. Every target in its table below was met. The current rules still build its layout unchanged in `build/vbp/` (the same DEF and netlist), and build its views there by the 1.1 view rules (per-corner SDC files only, since no single register serves every corner on that layout). The views as delivered with 1.0 come from a checkout of fbf8d8f.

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

Limits that remain: the macro has a typical-only timing view and states no internal clock delay, so every figure that rests on it is an estimate; the GDS holds empty macro cells, which core assembly must merge or keep as black boxes; the port timing models are nominal, because the model writer drops the OCV derates; DRC runs on 45 of the 225 windows that the sign-off command draws; no bench run places a clear start exactly in t+3 of a block (review E3).

## Tools

The project needs `signoff` (the sign-off command installed on the build machine; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, GNU make, and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the own checks' self-tests |
| `make` | Every result: synthesis to GDS of 1.0, the 1.1 ECO, and the hand-off views of both in `build/vbp/views/` and `build/vbp_eco1/views/` (`doc/integration.rst`) |
| `make place` | Synthesis through detailed placement and the placed timing report, in `build/vbp/` |
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/vbp.toml` with the own checks (`make checks`), and `signoff run signoff/vbp_eco1.toml` with the own checks on the ECO (`make checks-eco1`) |
| `make eco1` | The 1.1 ECO alone from the routed 1.0 database, into `build/vbp_eco1/` (`runs/12_eco_1_1.rst`) |
| `make eco` | The ECO stage alone on the routed database (`runs/06_eco.rst`); `ECO_CLOCK_FIXES` names a Tcl file of clock edits |
| `make bench`, `make bench-eco1` | The bench alone under signoff, on the sources or on the patched copy |

`THREADS` (default 8) sets the thread count of every tool. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `eco/` | Patches of release 1.1 to the RTL and the tests |
| `tb/` | Testbench and the macro's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | Model tests and generated vectors |
| `doc/` | Plan, interface specification, design review |
| `flow/` | Constraints by mode, settings and OpenROAD stages |
| `scripts/` | Floorplan, pins and scan on OpenDB, and the project's own checks |
| `signoff/` | Sign-off configurations of 1.0 and 1.1, their shared part, the specification's limits and the open items |
| `runs/` | Run table and records |
