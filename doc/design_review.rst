Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, a second time later from the same two documents, and the floorplan that replaced the first outline was reviewed once more from the requirements and its section of the plan (R19 to R26). The functional change of release 1.1 was reviewed before its patch from the requirements, the change request and the affected sections of the plan and the interface (E1 to E9). H1 to H3 are faults of the 1.0 hand-off views, fixed in 1.1. D1 to D3 are faults found in the first plan of the compact derivative (release 3.0). T1 to T4 are faults found in the first plan of the three-table derivative (release 4.0). M1 to M6 are the write-expansion fault of every release up to 4.0 and the findings of its mend in releases 1.2, 2.2, 3.1 and 4.1. Each finding below was shown with a failing case, except M2, which was found by reading the RTL and which no input reaches. The table keeps the case, its severity, what was changed (or why nothing was), and the test or run that covers it. Bench runs are the plusargs entries of ``tb/vbp_tb.sv``, and flow reports are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 32 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macro registers its own read address. A flop between the hash and the macro moved the read to t+3 and the final direction to t+6, against the limit of 5.
     - high
     - The hash drives the read address and the read clock-gate enable of every bank directly. Only tag, entries and bank are registered beside the table.
     - Bench ``workload`` (FIGURE fetch_to_final_cycles), placed timing report of the fetch-to-macro paths.
   * - R2
     - The flush copy's data appears at F+2. Blocks presented at F and F+1 hashed with wrong-path history and were checkpointed with it.
     - high
     - Restore at the end of F+2. Blocks presented at F-3 to F are killed. The block at F+1 gets TAGE's direction and is checkpointed with the restored history and provider code 7. Flush to prediction is 2 cycles.
     - Bench ``flush`` (fetches at F to F+3 against the model), FIGURE flush_to_prediction_cycles.
   * - R3
     - Both branches of a block in one 16-byte entry class (offsets 0x04 and 0x0C) made one masked write merge two updates.
     - high
     - The shared hash inverts bit 0 of branch 1's entry where it equals branch 0's. Chooser counters use offset bits 5 to 1.
     - Bench ``tables`` (update and update, update and allocate, allocate and allocate, against the model).
   * - R4
     - A rotate-and-XOR history never forgot a value, so no table had a short history.
     - high
     - Valid operands are folded to a 6-bit chunk that is shifted in only in cycles with a valid value. Invalid operands are masked.
     - ``tests/test_model.py`` (a value has no effect after 8 value cycles), bench ``tables``.
   * - R5
     - With a rule that a weak provider yields to the alternate, the predicted direction could not be recovered at retire.
     - high
     - The provider is always the longest hit and the direction is its counter's top bit. The useful bit feeds final_confident only.
     - Bench ``tables`` (weak new entry in a longer table over a strong shorter hit).
   * - R6
     - Never-written checkpoint rows restored X or random history and trained with random provider codes.
     - high
     - A 128-bit checkpoint-valid vector, reset by core reset and by every clear. Invalid slots train nothing and restore a zero history. Hits miss during a clear.
     - Bench ``tables`` and ``resets`` (flush and retire of never-written slots from the first cycle after reset), four-state Icarus run.
   * - R7
     - Toggle handshakes went out of step when one domain was reset alone.
     - high
     - Four-phase request and acknowledge levels that reset to 0 on both sides. Each reset reaches the other domain as a synchronized status. Pending clear and snapshot requests end with ERROR.
     - Bench ``resets`` (each reset alone in mid-traffic, CLEAR and SNAPSHOT right after core_rst_n falls and rises).
   * - R8
     - Reset synchronizers kept the logic in reset two cycles after the port released, so a transfer in the first cycle was lost.
     - high
     - Both resets are synchronous to their own clocks with no reset synchronizer.
     - Bench ``resets`` (fetch, retire, flush and value in the first clk_core cycle, AHB write and read-back in the first hclk cycle).
   * - R9
     - Back-to-back configuration writes changed the held register while the core sampled it.
     - medium
     - The held register is loaded only when a transfer starts and is stable until the acknowledge returns. Register file writes never stall, and a write during a transfer is sent by the next one.
     - Bench ``ahb`` (back-to-back seed writes with the hclk phase stepped).
   * - R10
     - 48,000 cells do not fit the plan's first area estimate.
     - medium
     - The outline follows the synthesized netlist (10,560 cells, not 48,000). The first outline kept 2 x 2 clusters with 16.2 um channels and reached only 40.6%. The present one is built from bank pairs with 6.48 um channels and solved for 52% (51.98%, box 21,573 um2).
     - ``scripts/check_floorplan.py`` in CI (52% plus or minus 1 point, box at most 22,000 um2), ``runs/01_size_and_floorplan.rst``, ``runs/08_floorplan.rst``.
   * - R11
     - At N = 5 a third cluster does not fit across an 80 um arm.
     - medium
     - The south arm is as long as its tables need, so tables 3 to N stand side by side on it, and the corner square keeps the chooser and checkpoint banks. The floorplan script builds the outline for N = 3, 4 and 5.
     - Floorplan runs at NUM_TABLES = 3, 4 and 5 (``runs/01_size_and_floorplan.rst``).
   * - R12
     - A 40 ps macro clock lead made of cell delay is about 20 ps at FF, where the macro needs 50 ps of hold.
     - medium
     - Lead at most 40 ps at SS. Hold repair on the shared write data and mask nets at their drivers, with the HB delay cells allowed.
     - FF hold report on every macro pin after the clock tree, hold-buffer area script.
   * - R13
     - Feeding IR from the block's own M9 pins leaves out the core's mesh.
     - low
     - None. The block is one flat level and the 3% is its own. The core's mesh and bumps are the core's budget.
     - signoff ir (ir_drop_pct).
   * - R14
     - After a clear, a branch that misses every table had a provider code that named no table and never trained, so the tables never filled.
     - high
     - Provider code 0 is an ordinary miss and allocates in table 1 on a misprediction. Code 7 trains nothing.
     - Bench ``tables`` (miss, mispredict, allocate in table 1, later hit), model tests.
   * - R15
     - A core reset shorter than an hclk period was not seen by the hclk side, which did not send the configuration again.
     - high
     - The core domain keeps a LOADED level, cleared only by its reset and set by a completed transfer. The hclk side sends whenever it reads LOADED as 0.
     - Bench ``resets`` (two-cycle core reset pulse, then predictions with the configuration restored).
   * - R16
     - The reset ports had no arrival budget although they must reach every register in one cycle.
     - medium
     - core_rst_n is constrained with the flush budget (610 ps) and hresetn with the AHB-Lite budget (1.0 ns) in ``flow/func.sdc``. The specification's limits now carry both budgets.
     - Placed and signoff timing of the reset paths.
   * - R17
     - The block fetched one cycle after a flush kept the provider of its old-history lookup, and its retire wrote a counter into a row it never read.
     - high
     - That block is checkpointed with provider code 7 for both branches.
     - Bench ``flush`` and ``tables`` (the block at F+1 trains nothing).
   * - R18
     - A reset of one domain changed held crossing data while the other domain captured it.
     - high
     - Held data registers of every crossing have no reset. Only request and acknowledge levels are reset.
     - Bench ``resets`` (each reset in mid-transfer), signoff crossings.
   * - R19
     - The first floorplan's clusters had 16.2 um channels with rows of 14.04 um. The tap stage removed every row piece under 14 um, so the channels held no cells, the table logic sat outside, and three outlines at 52% failed because they all kept that cluster.
     - high
     - Bank pairs with 6.48 um channels (4.32 um of rows, kept by the tap stage with endcap taps), sized from the table logic's synthesized area and the routed wire over the old channels. M5 to M7 run over the macros.
     - ``scripts/check_floorplan.py`` (rows in every channel), ``runs/08_floorplan.rst``.
   * - R20
     - The plan counted the t+1 path from the fetch registers only (about 200 um). Every index hash also mixes the history register near the value strip, and the worst placed path ran about 375 um (history[0] to table 5, bank 3), before skew and routed parasitics.
     - medium
     - The plan states the longer launch. No change to the placement, since the path had 204.7 ps of slack at placement.
     - Placed timing report (macro inputs) and signoff slack.
   * - R21
     - The integration notes and README still gave the old 177.12 x 162.00 um outline, which fails the specification's 22,000 um2 box, while the floorplan builds another.
     - medium
     - Both documents and the abstract follow the built outline, taken from the views of the final layout.
     - ``runs/05_hand_off.rst`` (size read back from the LEF).
   * - R22
     - The plan's outline figures (147.36 x 145.92 um) were on a 1.08 um grid that the script does not use, and left out the core margin inside the notch edges.
     - low
     - The plan quotes the script's figures on its 0.54 um grid, with the margins.
     - ``floorplan.json`` of each run, ``runs/08_floorplan.rst``.
   * - R23
     - The t+4 distances were given as at most 60 um. They are 63 to 91 um.
     - low
     - Plan corrected. The paths had at least 481 ps of slack at placement.
     - Placed timing report.
   * - R24
     - Pins were centred on the die edge, so half of each shape lay outside the die, and the ``tage_`` and ``final_`` pins reached 0.096 um into the notch that the abstract promises empty.
     - low
     - Each pin shape is moved half its length inside the die.
     - ``scripts/check_floorplan.py`` (every pin shape inside the L), the abstract's read-back in ``runs/05_hand_off.rst``.
   * - R25
     - No placement region holds a unit's logic, so table 5's hit registers were placed by the select logic, 62 um from their channel, and the column was 7% full.
     - low
     - None. Timing-driven placement splits t+2 and t+3 as their slack allows, and both are timed. The plan says so.
     - Placed and signoff timing.
   * - R26
     - Utilization had three readings: over the die's L (51.98%), over the core's L (54.1%) and over the core's box (the placer's own report).
     - low
     - The plan defines it as the synthesized cells and macros over the die's L, as the floorplan check computes it.
     - ``scripts/check_floorplan.py``.
   * - E1
     - The obligation that tage_valid is high in t+4 of every block made the changed case (tage_valid low in t+4) a broken obligation, and the bench stopped on it.
     - high
     - The 1.1 obligation: tage_valid is high only in t+4 of a block, and may be low there. The bench asserts that form.
     - Bench ``notage``, and the bench's obligation check.
   * - E2
     - The block presented at F+1 could read as having a provider, so that 1.1 would override it while the flush rule says override 0.
     - medium
     - None in the design: that block's lookup is masked, so it has no provider. The interface now says so.
     - Bench ``notage`` (a block at F+1 with tage_valid low whose entry would provide).
   * - E3
     - "Provider (code 1 to N)" read as the checkpointed code differs from the table hit when a clear starts in t+3 or t+4: the block hits but is checkpointed with code 7.
     - medium
     - The provider is the table hit, as in 1.0. The interface states the case. The reviewer's second case, a fetch in a clear's last cycle reading a tag of 0, cannot occur, since tag 0 is never looked up.
     - Interface text, and since 3.0 the directed run ``make weak-clear-rtl``, whose blocks with a clear start in t+3 and t+4 must keep their hits. A copy of the RTL that drops the hits there fails it.
   * - E4
     - "TAGE's direction" for a clear, the F+1 block and a branch without a provider read as tage_taken alone when tage_valid is low (11 against 00).
     - medium
     - TAGE's direction is defined once, as tage_valid and tage_taken.
     - Bench ``notage`` (no provider, tage_taken high, tage_valid low: not taken).
   * - E5
     - retire_tage_taken (G) has no meaning for a block that TAGE did not answer, and allocation, the useful bit and the chooser update all read it.
     - medium
     - Training uses G as presented, unchanged. The interface says so and notes that presenting 0 has allocation follow the predicted direction.
     - Bench ``notage`` retires such blocks with G of 0 and of 1 against the model.
   * - E6
     - f is called the final direction at prediction, which it no longer is in 1.1.
     - low
     - Renamed the direction for training, with a sentence that it enters only the allocation with p = 0.
     - Interface text, ``tests/test_model.py``.
   * - E7
     - What final_override and OVERRIDDEN show while final_valid is low was not in the sections reviewed.
     - medium
     - None: the interface already makes every ``final_`` output 0 while final_valid is low, and the counter counts those bits. The counter row now repeats it.
     - Bench check of the outputs while final_valid is low; ``notage`` reads OVERRIDDEN by SNAPSHOT.
   * - E8
     - The plan's 686 ps for tage_* to the final registers leaves out the register's setup and the derate on the capture clock, and the new path from tage_valid into final_override had no figure.
     - low
     - The plan's budget line names both. The 1.1 path is timed in the ECO's sign-off run and the figure is in the interface's port timing section.
     - ECO sign-off, ``runs/12_eco_1_1.rst``.
   * - E9
     - A bench could pass a wrong 1.1 implementation: one keyed on tage_taken, one that sets final_override without final_taken, one that writes the override into the checkpoint, or one that samples tage_valid a cycle off.
     - medium
     - Bench ``notage``: every provider code, chooser counters 0 to 2, providers on one branch, checkpoint contents checked through training, random traffic with 30% of blocks unanswered.
     - Bench ``notage``; it fails on 1.0 (``runs/11_notage_on_1_0.rst``); mutants on the patched RTL.
   * - H1
     - The delivered func.sdc and shift.sdc source the sign-off command's own Tcl file (sdc.tcl) for the mean clock arrival, which core assembly does not have.
     - high
     - The views carry self-contained SDC files with each port delay referred to one register: one file per mode for every corner, on a register that follows sign-off's reference at SS, TT and FF within 0.148 ps on 1.1, and one per mode and corner on sign-off's own choice. On 1.0 no register came within 1 ps (1.006 ps), so its views have the per-corner files alone.
     - ``make handoff-sdc-check`` and ``make handoff-mode-sdc-check``: each SDC in a session without sdc.tcl against the sign-off run's port slacks, within 1 ps. ``make handoff-sdc-selftest``.
   * - H2
     - The func model at FF read -0.7 ps of hold from scan_in[8] to live_counts[2], since the model's constraints drop the data ports' drivers that sign-off keeps.
     - high
     - The 1.1 ECO repairs against the model's constraints (drivers on the clock ports only) with an 8 ps margin, so both constraint sets keep the 5 ps margin at FF.
     - Views read-back at FF and ECO sign-off, ``runs/12_eco_1_1.rst``.
   * - H3
     - The models carry no OCV, so their port slacks are up to 48 ps kinder than the signed-off block.
     - medium
     - write_timing_model was run with and without the derates and wrote the same arcs, so it cannot carry them. The model-against-flat table stays, and shift-mode models are added.
     - ``flow/views.tcl`` table in ``summary.txt``, ``doc/integration.rst``.

Weak-provider change of release 2.1
-----------------------------------

The change of release 2.1 leaves a branch to TAGE while TAGE answers if its provider's counter is 3 or 4, whatever the chooser counter says. It was reviewed from the interface specification, the 1.1 and 2.1 patches and the select and top-level RTL. W1 to W6 are what the review found. W7 to W21 are the cases worked through the patched RTL cycle by cycle, each with the case number under which bench run ``weak`` (``+test=weak``) is to cover it. The cases build their table states by training through the ports, and the names S1 to S8 are states of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 32 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The patch names a signal ``weak``, which is a reserved word of SystemVerilog since 2009. The patched select module does not parse in Verilator, Icarus or read_slang (lines 29, 71 and 72), so neither the bench nor synthesis of the 2.1 copy can start.
     - high
     - Rename the signal (for example ``weak_provider``) in the patch. With that rename and no other change the select logic gives the 2.1 rule and leaves the checkpoint fields as in 1.1.
     - Bench run ``weak``, which cannot build before the rename, and synthesis of the 2.1 copy.
   * - W2
     - The interface specification describes 1.1 and has no 2.1 rule. Two of its sentences are false under 2.1. The chooser no longer decides for every branch with a provider while TAGE answers, and 2.1 departs from 1.0 and 1.1 exactly where the text says they agree (tage_valid high). Which configurations take the change, 900 MHz, the 1.0 GHz grade or both, is not stated.
     - medium
     - The interface states the 2.1 rule beside the 1.1 and 1.0 rules and names the configurations that take it, before the bench is written from it.
     - Interface text. Bench run ``weak`` is written from it.
   * - W3
     - "The provider's counter" has two readings when a clear starts in t+3 or t+4. The hit stands, but by t+4 the clear may have zeroed the entry, and 0 is not weak. In state S8 (branch 0 weak at counter 3, chooser counter 3, TAGE taken) the counter read with the hit gives TAGE's direction with override 0, and the cleared counter gives not taken with override 1.
     - medium
     - None in the design. The RTL tests the counter read with the hit in t+2, which is the same register that gives the VBP direction and the checkpointed counter, so the three never disagree. The interface should define the counter that way.
     - The directed run ``make weak-clear-rtl`` (``tests/directed/vbp_weak_clear_tb.sv``) starts a clear in t+2, t+3, t+4 and t+5 of a block whose branch 0 is weak (counter 4, chooser counter 2) and whose branch 1 is strong, with tage_valid high and low, and passes on the 2.1 RTL. A copy of the RTL that tests the cleared counter fails it in the t+3 and t+4 cases (``runs/21_compact.rst``).
   * - W4
     - The training section calls f the prediction rule of 1.0, used unchanged by 1.1. In 2.1 a weak provider with a chooser counter of 2 or more is not followed while TAGE answers, yet its retire still moves the chooser counter and the useful bit on d against G, and allocates when d differs from the outcome although TAGE's direction was used.
     - low
     - None in the design, because training is unchanged by the request and f enters only the allocation with p = 0. The interface should say that 2.1 trains as 1.1.
     - Bench run ``weak`` case 11, the walk at trace cycles 715 to 1470 and the checkpoint of every batch.
   * - W5
     - Every allocated entry starts at 3 or 4. Under 2.1 a new entry in table p+1 takes over from a strong entry in table p (the longest hit stays the provider, R5) and leaves the branch to TAGE until its first retire. 1.1 followed the new entry's direction there.
     - low
     - None. This is the intent of the rule, and since the counter is checkpointed the direction is still known at retire.
     - Bench run ``weak`` case 1 (table 2 over table 1).
   * - W6
     - The decode of counters 3 and 4 adds logic in t+4. Its inputs are the provider counter registers, so it stays off the tage_* port path, which still passes one AND-OR level into final_override and final_taken as in 1.1. The change touches the cones of the same four registers as 1.1, and nothing feeds final_confident or the checkpoint.
     - low
     - None.
     - tage_* setup slack in the sign-off run of the 2.1 build, against 253.5 ps in 1.1 (``runs/12_eco_1_1.rst``).
   * - W7
     - Weak providers in table 2 (counter 3 on branch 0, 4 on branch 1) over strong table 1 entries (6 and 1), chooser counter 2, TAGE answering 00, 11, 01 and 10 (state S5). 1.1 gives taken 10 with override 11 in all four.
     - none
     - None needed. The patched RTL gives TAGE's direction with override 00 and confident 00, and checkpoints code 2 with counters 3 and 4 and chooser counter 2.
     - Bench run ``weak`` cases 1 and 7, trace cycles 489 to 509 (counters 3 and 4) and 468 to 488 (4 and 3).
   * - W8
     - Weak providers in table 3 (counter 4 on branch 0, 3 on branch 1), chooser counter 3, TAGE answering 00, 11, 01 and 10 (state S7). 1.1 gives taken 01 with override 11.
     - none
     - None needed. TAGE's direction with override 00, checkpoint code 3 with counters 4 and 3 and chooser counter 3.
     - Bench run ``weak`` case 2, trace cycles 636 to 656 and 615 to 635.
   * - W9
     - Weak providers with tage_valid low in t+4 (states S5, S7, S1 and B2), tage_taken 00 and 11.
     - none
     - None needed. VBP's direction with override 11, and tage_taken has no effect.
     - Bench run ``weak`` case 3, the tage_valid-low probes of every batch (trace cycles 195 to 215, 237 to 257, 489 to 509, 636 to 656).
   * - W10
     - Weak providers with chooser counter 0 (state B2) and 1 (state S1), TAGE answering.
     - none
     - None needed. TAGE's direction with override 00, as in 1.1.
     - Bench run ``weak`` case 4, trace cycles 195 to 215 (chooser counter 0) and 237 to 257 (1).
   * - W11
     - Strong providers at the boundary counters 5 and 2, with chooser counter 2 in table 1 (state S2) and 3 in table 2 (state S6). A decode that takes 2 or 5 as weak fails here.
     - none
     - None needed. VBP's direction with override 11 for every TAGE input.
     - Bench run ``weak`` case 5, trace cycles 342 to 362 and 552 to 572.
   * - W12
     - Strong providers at counters 5 and 2 with chooser counter 1 (state B3).
     - none
     - None needed. TAGE's direction with override 00 while TAGE answers, VBP's direction with override 11 when it does not.
     - Bench run ``weak`` case 6, trace cycles 258 to 278.
   * - W13
     - Counters 7 and 0 with useful bit 1 and chooser counter 2 (state S4), and every weak provider.
     - none
     - None needed. final_confident is 11 for S4 and 0 for a weak provider, as in 1.1.
     - Bench run ``weak`` case 8, trace cycles 384 to 404.
   * - W14
     - Back-to-back blocks in state S5 with tage_valid 1, 0, 1, 0, 1 in their t+4 cycles. A design that samples tage_valid a cycle off gives its neighbour's result.
     - none
     - None needed. Results alternate between TAGE's direction with override 00 and VBP's with override 11.
     - Bench run ``weak`` case 9, trace cycles 489 to 509.
   * - W15
     - A training write that moves an entry from weak to strong (S5 to S6) lands at the end of r+3. Blocks fetched at r+2 and r+3 read either side of it.
     - none
     - None needed. The block at r+2 reads the old row and goes to TAGE, the block at r+3 reads the new row and is overridden.
     - Bench run ``weak`` case 10, trace cycles 678 to 706.
   * - W16
     - Checkpoint contents of weak branches, seen through training. Retires from S1 (weak, chooser counter 1) must raise both chooser counters to 2, and retires from S5 must give S6. COUNT_TRAINED, COUNT_ALLOCATED and COUNT_OVERRIDDEN follow each round.
     - none
     - None needed. The checkpoint fields and the training are those of 1.1, and OVERRIDDEN counts the 2.1 final_override bits.
     - Bench run ``weak`` case 11, the walk at trace cycles 715 to 1470 and the checkpoint of every batch.
   * - W17
     - Blocks with one valid branch in states S5 and S6, TAGE taken on both branches.
     - none
     - None needed. The invalid branch gives 0 on every output and code 7, and the valid branch follows the 2.1 rule.
     - Bench run ``weak`` case 12, the single-branch probes of every batch (for example trace cycles 489 to 509).
   * - W18
     - The predictor disabled in states S5 and S6, with tage_valid high and low.
     - none
     - None needed. No provider, so TAGE's direction with override 00, code 7, and the retire trains nothing.
     - Bench run ``weak`` case 13, trace cycles 1733 to 1844.
   * - W19
     - A flush in state S5 and in state S6, with blocks at F-8, F-4, F-3 to F, F+1, F+2 and F+3.
     - none
     - None needed. F-3 to F give no final_valid, F+1 has no provider and gets TAGE's direction with code 7, and F+2 hits the restored history and follows the 2.1 rule.
     - Bench run ``weak`` case 14, trace cycles 1605 to 1626 (flush at 1613) and 1711 to 1732 (flush at 1719).
   * - W20
     - A clear in state S8 with a block fetched in every cycle, so that one block has the clear start in t+4, one in t+3 and the rest in t+2 or earlier.
     - none
     - None needed. The blocks at C-4 and C-3 keep their hits and the 2.1 result (branch 0 to TAGE, branch 1 overridden) with code 7, later blocks get TAGE's direction, and nothing trains after the clear. See W3.
     - The directed run ``make weak-clear-rtl`` places a clear start in t+3 and t+4 (and t+2 and t+5) of a block with a weak provider on branch 0 and a strong one on branch 1, and checks final_* and that nothing trains after the clear. It passes on the 2.1 RTL and, as ``make weak-clear-gates``, on the netlists of 2.1 and 3.0. Its clear start is measured through COUNT_TRAINED, since the interface gives no fixed latency from the CLEAR write to the clear's first cycle (``runs/21_compact.rst``).
   * - W21
     - A 2.1 bench that passes the 1.1 RTL tests nothing of the change.
     - none
     - None needed in the design. The run is to be seen failing on the 1.1 copy.
     - ``make bench-eco2-on-2-0``, the bench of 2.1 on the RTL of 2.0 (``runs/17_weak_on_2_0.rst``).
   * - D1
     - A box goal of 64% utilization within 1 point and a notch of 24 to 27% admits outlines over the box limit (64% with a 26% notch gives 17,800 um2 against 17,700), so the floorplan check could pass an outline that sign-off then fails.
     - high
     - The box is the target. ``scripts/floorplan.py`` takes the largest box under 18,000 um2 at the width of the macro columns and places the notch corner for a 24.5% share, and the utilization follows (62.19%). The floorplan check stops on the box and on a notch outside 24 to 27%, and holds the utilization within 1 point of the plan's 62.2%.
     - ``make compact-check-floorplan`` (box 17,928 um2, notch 24.41%), and sign-off's goal on die_area_um2 (``runs/21_compact.rst``, run compact-8).
   * - D2
     - The macro arrangement of 2.1 loses the fetch pins' column in the smaller box: two stacked pairs per table are about 70 um tall, so the tables' keep-outs cover the north edge, and a 10 um column needs about 18,500 um2.
     - high
     - Every table stands in the south arm, with the checkpoint and chooser pairs in a column of their own, and the west arm holds logic only. The fetch pins have the whole north edge of the west arm (36 um), and the west pins its free edge above the tables. The arrangement is derived in ``plan.rst`` (Compact outline).
     - Floorplan and pin placement of ``vbp_compact``: all 64 fetch pins on the north edge, the floorplan check's pin sides (``runs/21_compact.rst``).
   * - D3
     - At about 64% the rows shrink from about 6,300 to 3,700 um2, so the cells of the spare base fill 60% of them and the rows outside the channels near 85%, against a placement density of 0.62.
     - high
     - The rows are derived per region with the channels apart (``plan.rst``, Compact outline). The arrangement keeps 3,914 um2 of rows, 1,820 of them in the channels, and a value strip of 4.32 um for the value capture and its hold buffers. The floorplan check reports the density of each region against the plan's 80%.
     - Global placement and global route of ``vbp_compact`` (no overflow) and the floorplan check's density per region, at most 76.6% on the routed run compact-8 (``runs/21_compact.rst``). Run compact-3 failed detailed placement with a 2.16 um value strip.
   * - T1
     - The model and the generator fix N = 5 as a module constant and write into the locked case folder. A step record is 2 + N + 10 words, so data made at N = 5 and read by a bench at N = 3 misread every step after the first, and the directed clear run's bench checks STATUS for N = 5.
     - high
     - make copies the bench, the model, the generator and the directed bench into the derivative's source copy and changes only their NUM_TABLES line (``scripts/table_count.py``, which prints each changed line). The data at N = 3 are made by the copy's generator into ``tests/cases_small`` (``make small-cases``), and the derivative's bench reads them by +cases.
     - ``make cases-regen`` regenerates ``tests/cases``, the 1.1 and 2.1 data and ``tests/cases_small`` byte for byte, and fails on a changed or missing file. The bench at N = 3 passes on the derivative's RTL (``make bench-small``, 10 runs) and in sign-off, and the clear run and the table-2 write run pass at N = 3 on its RTL and routed netlist (``make small-checks``, ``runs/23_small.rst``).
   * - T2
     - The box was first derived with 3.0's 4.32 um value strip. On a 104 um south edge that strip has 448 um\ :sup:`2` of rows for 3.0's 511 um\ :sup:`2` of value-strip cells (114%).
     - medium
     - The value strip has 6.48 um of rows, the first macro row moves to 8.64 um and the notch's horizontal edge to 80.46 um. The box is 105.84 x 122.58 um (12,974 um\ :sup:`2`) with a notch 42.12 um tall and the notch corner at x = 31.86 um for a 24.02% share (``plan.rst``, Three-table outline).
     - ``make small-check-floorplan`` (box 12,974 um\ :sup:`2`, notch 24.02%, value strip 74.4% on the routed run small-1) with its self-test (``make small-check-floorplan-selftest``), and sign-off's goal on die_area_um2.
   * - T3
     - With the clock regions of 3.0 the root falls over the chooser pair near the notch corner, and the notch edges abut TAGE and carry the tage and final pins, so clock pins at the root would stand on an edge that the core cannot reach.
     - medium
     - The clock ports take the two lowest west pins (``CLOCK_PINS = low``), the nearest point of an edge open to the core: clk_core at y = 81.90 um, 56.7 um along the axes from the root at (35.0, 59.1), against 117.2 um in 3.0.
     - The own clock report on run small-1: insertion 268.4 ps at SS (306.0 ps in 3.0), skew 51.0 ps, with the trunk length in the cost table of ``runs/23_small.rst``.
   * - T4
     - The region study is fixed to the spare base and 2.1's regions. On 3.0 it reports the west arm as the fetch column, cuts the value strip in three and measures no step for the value fold, so the two figures the plan needs first come out split or missing.
     - medium
     - ``scripts/region_study.py --regions compact`` measures 3.0 by the floorplan check's regions, with cells by unit, routing demand, the hold buffers of the value inputs and the value fold's steps (``make compact-region-study``). Without the option its output on 2.1 is unchanged.
     - The plan's table of 3.0's regions, units and steps (``plan.rst``, Three-table outline), from the 3.0 release build. The study fails on a missing database.

Write-enable mend of releases 1.2, 2.2, 3.1 and 4.1
---------------------------------------------------

A branch whose valid bit is 0 trains nothing (``interface.rst``, Retire and training), and the core may give it any offset, the valid branch's bits [5:1] among them. The write expansion of the chooser took the value of a counter from branch 0 wherever branch 0 selected it, whatever branch 0's enable, so with branch 1 valid and branch 0 on the same counter, branch 0's value (h-1 from the empty entry it looked up) was written under branch 1's mask. Every release from 1.0 to 4.0 has it. M1 to M6 are the findings of the mend and of its ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 32 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Branch 1 valid at offset 25 with retire_taken 1 and TAGE 0, branch 0 invalid at offset 24 or 25 with retire_taken 1. From the fourth round the chooser counter stays at 0, so final_taken[1] and final_override[1] stay 0 where the rules give 1.
     - high
     - ``eco/07_write_enable.patch``: a counter takes branch 0's value only where branch 0's write is enabled for it, and branch 1's elsewhere.
     - ``tests/directed/vbp_write_enable_tb.sv`` (``make write-enable-rtl``, ``write-enable-gates``) in 16 cases: either branch valid, the other on the same bits [5:1] at an equal offset or one differing in bit 0, each value of its retire_taken and retire_tage_taken bits. It fails in cases 10, 11, 14 and 15 on the 2.1 and 4.0 sources (``make mend-write-enable-rtl``) and passes on the mended ones and on every mended layout. 4N more cases keep a confident provider's useful bit and a second block's entry in a shared row, for the mutant of the rewritten mask that the bench let through. It is an extra bench of each mended configuration.
   * - M2
     - The table write expansion has the same form. It is safe only because the two entries of a block always differ, which the ports cannot break, so no case reaches it.
     - low
     - The same patch mends it bit by bit: each bit of an entry takes branch 0's value only where branch 0's mask bit is set. Nothing at the ports changes.
     - Sign-off's equiv and rtl checks on each mended layout against the patched sources. No run can show it, since no input reaches it.
   * - M3
     - The registers of the held updates sit in the training unit and drive the write expansion of each table through one inverter near the table, so a change tapped at the registers reroutes nets that run on M5 to M7 across the block.
     - medium
     - ``scripts/eco_mend_netlist.py`` taps and takes the net that the write expansion reads, behind any chain of single inverters or buffers, and leaves hold buffers that lead only to a scan input on the register.
     - The generator's listing of each tapped net with its layers. It stops on a register that feeds a register, or a repeater that leads to both logic and a scan input.
   * - M4
     - Each mux replaces a branch-0 bit at its loads in the loads' polarity, and the registers give QN. A gate of the wrong polarity would pass the bench on many cases and fail the equivalence check only at layout.
     - medium
     - The generator counts the inversions from each register to its local net, adds an inverter where the two data inputs differ, and follows each AOI22 or OAI22 with an inverter.
     - Sign-off's equiv check, which compares each macro's write data against the patched synthesis.
   * - M5
     - With 80 to 130 changed nets, the router of the 2.1 procedure, which holds every other wire fixed, ended with violations against held wiring that its rounds could not clear (six on 4.0, then four, then corner spacing between two new nets).
     - medium
     - The spares are connected by ``scripts/eco_spare_route.py``, and the changed nets are routed by the flow's router on the base's wiring, which may move neighbouring wires up to M7. The frozen tables keep cells, places, pins, outline, clock tree and the supply layers M8 and M9.
     - Sign-off's frozen check with the goals on cells and rerouted nets, and drc, lvs and routing.
   * - M6
     - Release 1.1 has no spares, and its flat synthesis maps the history fold by another XOR tree whenever other logic changes. An ECO of 75 new cells on the routed 1.1 met timing with no repair, but sign-off's equivalence with the resynthesized mended sources left history[0] undecided, with or without a longer time-out.
     - medium
     - Release 1.2 is a new run of the 1.0 flow on the mended 1.1 sources, whose layout comes from the same synthesis that equiv compares it with.
     - Sign-off of ``vbp_1_2`` (equiv, rtl and every other check).
