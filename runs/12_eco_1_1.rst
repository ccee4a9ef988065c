ECO 1.1 on the routed 1.0 database
==================================

Release 1.1 makes every valid branch with a provider follow VBP when tage_valid is low in t+4 (``doc/interface.rst``, Prediction). It is made as an ECO on ``build/vbp/6_final.odb`` of release 1.0, which ``make`` still builds unchanged, and ``make eco1`` builds it alone from that database into ``build/vbp_eco1``. The figures below are from run *eco1-dev* on commit 1f122b4 with the cone stage of 12acba6 (``build/vbp_eco1``, THREADS=8), signed off by ``signoff run signoff/vbp_eco1.toml --record``. Paths that touch the macros rest on its typical-only view and are estimates.

What was patched
----------------

- ``eco/01_tage_fallback.patch``: one line of ``rtl/vbp_select.sv``, the override term gains ``| !tage_valid``.
- ``eco/02_tage_fallback_bench.patch``: the same rule in ``model/vbp_model.py``, the bench's tage_valid obligation in its 1.1 form and a ``+cases`` folder, the new run ``notage`` in ``model/gen_cases.py`` with its generated vectors, the plusargs entry in ``design.json``, and two model tests. The other eight cases come out of the patched generator byte for byte.

``scripts/eco_source.py`` applies both to a copy in ``build/vbp_eco1/src`` and points the copy's design file at it. The copy is synthesized by ``flow/synth.tcl`` with the settings of 1.0 (10,537 cells, against 10,560).

Cone copy
---------

``scripts/eco_cones.py`` compares both netlists at every register input and output port. Of 7,921 such points, 2,009 were restructured by synthesis and proved equal by simulation (exhaustive up to 16 leaves, 65,536 random patterns above that, with the sign-off equivalence proof as the final word), and 4 changed:

.. code-block:: text

   ECO roots: 7921 compared, 2009 restructured by synthesis, 4 changed
   ECO changed root: final_override[0]$_SDFF_PN0_/D
   ECO changed root: final_override[1]$_SDFF_PN0_/D
   ECO changed root: final_taken[0]$_SDFF_PN0_/D
   ECO changed root: final_taken[1]$_SDFF_PN0_/D

Their whole new cones (6, 6, 10 and 10 cells) were copied into the routed database. Register leaves connect to the registers' output nets, which keep their names, and port leaves to the net behind the port buffer and any hold buffers in front of it. The old cones' gates that then drove nothing were swept: 14 logic gates and 2 hold buffers. Each new cell starts at the mean of the pins that it connects to, fill and decaps come out within 3 um of those points only, and ``detailed_placement`` runs with every start cell locked. The select logic went to (53 to 57, 47 to 69) um beside the final registers at the notch corner, the shared OR, buffer and AO32 gates of the provider terms to (37 to 42, 47 to 57) um, and the reset terms to (16 to 20, 24 to 28) um beside the core_rst_n buffer, where three NAND2 cells landed 16 to 17 um from their mean for want of free sites. The 50 touched nets were rerouted with 0 violations after three passes.

Repair and route
----------------

The ECO stage of 1.0 (``flow/eco.tcl``) then ran unchanged in the ECO's folder, with two settings of its own. It repairs against the model's constraints, in which only the clock ports have a driving cell, since the delivered Liberty is timed that way and a driver only slows an input path (H2 in ``doc/design_review.rst``). Its hold margin is 8 ps, because the stage loads both corners and takes the port budgets against the slow corner's reference register, which put the 1.0 ECO's 5.3 ps at 2.7 ps in sign-off.

.. code-block:: text

   ECO before: setup WNS 55.2 ps, TNS 0.0 ps at SS, worst hold 7.7 ps at SS, 3.0 ps at FF
   ECO edits: 7 cells added, 0 resized, 0 removed, 0 moved, 14 nets touched
   ECO route: 14 nets rerouted in 1 detailed routes, 0 router violations
   ECO after: setup WNS 55.2 ps, TNS 0.0 ps at SS, worst hold 24.6 ps at SS, 8.2 ps at FF

Frozen figures
--------------

The targets were set in ``signoff/vbp_eco1.toml`` from the plan before the first whole sign-off run, and not moved after it: the 32 cone cells and at most 16 repair cells, the 16 swept gates, no moved cell, and at most 200 rerouted nets. By then the cone copy and the repair had run once (32 and 7 cells in their logs), and one ``--only lock,frozen`` run had checked the frozen items of the unrepaired database, before any goal was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - eco1-dev
   * - cells_added
     - at most 48
     - 39
   * - cells_removed
     - at most 16
     - 16 (all in ``frozen.except``)
   * - cells_resized
     - 
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 200
     - 87

``[frozen]`` keeps pins, pin order, outline, clock tree and placement, and each passed with 0 changes. The abstract of the ECO's views equals that of 1.0: ``make eco1-views`` runs ``diff -u build/vbp/views/vbp.lef build/vbp_eco1/views/vbp.lef`` and fails on any difference, and the diff was empty.

Timing before and after
-----------------------

Sign-off's worst slacks in ps, 1.0 from its release run and 1.1 from eco1-dev:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Setup, func, SS
     - +35.5 (core_rst_n to final_id[0])
     - +53.2 (core_rst_n to a synchronizer stage)
   * - Setup, func, FF
     - +231.5
     - +227.9
   * - Setup, shift, SS
     - +796.5
     - +796.5
   * - Setup, shift, FF
     - +896.0
     - +896.0
   * - Hold, func, SS
     - +12.9 (scan_in[8] to live_counts[2])
     - +24.6
   * - Hold, func, FF
     - +2.7 (scan_in[8] to live_counts[2])
     - +8.2 (a macro write mask)
   * - Hold, shift, SS
     - +12.9
     - +24.6
   * - Hold, shift, FF
     - +2.7
     - +9.1

The new path from tage_valid through the select into final_taken[0] has 253.5 ps of setup slack at SS (six gates, 365 ps from the port buffer), and into final_override 436.6 ps. tage_taken to final_taken has 298.9 ps. These come from the delivered ``vbp_func_SS.sdc`` with the views' netlist and SPEF, whose port slacks match sign-off within 0.001 ps (``make handoff-sdc-check``). The file of each mode for every corner, ``vbp_func.sdc`` and ``vbp_shift.sdc``, rests on ``history[4]`` for clk_core and ``u_cdc.held_seeds[21]`` for hclk and differs from sign-off by at most 0.148 ps at SS, TT and FF (``make handoff-mode-sdc-check``). Under the model's constraints, with no driver on the port, the tage_* group has 258.8 ps at SS against 334.8 ps in 1.0 (``PORTS`` in ``summary.txt``): the change costs 76 ps of the 686 ps budget, and leaves 258.8 ps.

Under the model's constraints the worst hold at FF is now 8.2 ps in func and 9.1 ps in shift (``TIMING views`` in ``summary.txt``), where 1.0 read -0.7 ps, and the scan_in ports have 19.5 ps of hold with OCV.

Sign-off of eco1-dev: ``SIGNOFF PASS vbp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with ``record`` writing its rows. IR drop VDD 1.16%, VSS 1.29% (estimate), 13,145 cells, 1,973.2 um2. The own checks on the ECO (``make checks-eco1``) passed: four-state run on the patched RTL, scan shift of the 12 chains, clock report (skew 31.2 ps SS, 24.6 ps FF; insertion 261.9 and 161.9 ps; estimates), cell report (hold buffers 3.76%, SLVT 3.73%), read-back and its self-test, and the hand-off SDC check and its self-test.

What failed on the way
----------------------

- The database escapes the brackets of register names (``checkpoint_branch\[7\]$_DFF_P_``), so the first lookups by the netlist's names failed. The script tries both forms.
- A first port lookup took the net behind a port buffer only. tage_taken[0] and [1] go through a hold buffer before their port buffer, so the copy was wired to the port itself, and the sweep removed both hold buffers and both port buffers (20 cells swept). The lookup now follows any chain of buffers from the port.
- The Python session ran the router on one thread, since ``-threads`` on the command line does not reach it: 35 minutes of one core before it was stopped. The script sets the thread count itself.
- A first full pass that put all fill and decaps back gave 154 router violations after the first pass of the detailed route. Fill now comes out only around the new cells; the router still met 177 violations after its first pass and cleared them in three.

Checks seen failing
-------------------

- ``scripts/eco_cones.py`` given the 1.0 netlist as both start and patched netlist stops before it touches the database: ``ECO roots: 7921 compared, 0 restructured by synthesis, 0 changed`` and ``ECO ERROR: the patched RTL changes no register input or output port``.
- The abstract comparison of ``make eco1-views`` is ``diff -u``, which the rule's recipe turns into a failure. Run by hand on the 1.0 abstract against the read-back self-test's broken copy (one pin dropped, the box obstructed), and against a copy with the origin moved by 1 nm, it reported the differences and exited with 1.
- ``make handoff-sdc-selftest`` fails as it should on the ECO's views as on 1.0's (a fetch budget 5 ps longer: 122 failures on setup paths from fetch; no sign-off run: an error).

Not checked
-----------

The cone comparison proves nothing by itself for cones of over 16 leaves. Sign-off's ``equiv`` proved the final netlist equal to the resynthesized one, and ``rtl`` proved 10,001 of its 10,002 compare points of the final netlist equal to the patched RTL. The next state of history[4] was not proved, and rests on 64 random runs of 20,000 cycles with no difference, so that point is not a proof (the same holds on 1.0). No bench run places a clear start exactly in t+3 of a block (E3). The DRC deck runs on 45 of the die's 225 windows of 10 um. Beyond the sign-off run's own draw, ``signoff run signoff/vbp_eco1.toml --only drc --seed N`` ran with N = 1 to 4 on eco1-dev and each passed (markers only in the rules that stock blocks break). Which windows each draw took, and so whether every new cell lay in one, was not determined: the window files hold the whole layout.
