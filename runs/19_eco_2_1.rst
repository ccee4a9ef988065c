Metal-only ECO of release 2.1
=============================

The weak-provider rule of 2.1 (``eco/03_weak_override.patch``, ``doc/interface.rst``) was made on the routed spare base by metal only. ``make eco2`` starts from ``build/vbp_1000_spare/6_final.odb`` and builds into ``build/vbp_eco2``. Its configuration, ``signoff/vbp_eco2.toml``, freezes base layers, pins, pin order, outline and clock tree against that start, and M5 to M9, V4 to V9 and Pad.

The change
----------

The gates were derived by hand from the base's netlist and stand in ``eco/05_weak_override_eco.v``. In the base, one AO32 per branch gives the inverse of override from the provider code, tage_valid and the inverted chooser bit on its input B2, and final_taken and final_override both follow that AO32. The change feeds B2 with (not chooser bit 1) or weak, where weak is a provider counter of 3 or 4. Per branch that is an XNOR2 of counter bits 2 and 1, an XOR2 of bits 1 and 0, an inverter of the chooser bit and an OAI21, eight gates in all, on the QN nets of the provider counter and chooser flops (which synthesis merged with ``checkpoint_branch``). No base gate is left driving nothing.

Targets
-------

The goals were set in ``signoff/vbp_eco2.toml`` before the first ECO run, with their reason there. A metal-only change adds, removes, moves and resizes no cell, so all four are 0. The change routes the eight tapped register nets, the eight nets between its gates and the tie nets of the clusters whose spares it takes (24 at most), and a margin of 6 nets covers three spare delay cells or buffers, so nets_rerouted is at most 30. The route should change only M1 to M4 and V1 to V3.

Run eco2-1
----------

On the base of run spare-2 (flat synthesis), ``scripts/eco_spares.py`` took the eight gates from clusters 07 and 06, connected them and destroyed the wiring of 18 nets: the 8 tapped nets, 8 new nets and the two clusters' tie nets. No changed net had wiring above M4 in the base. ``scripts/eco_route.py`` routed the 18 nets on M2 to M4 with 15,177 nets held, in 74 s at 8 threads. The first round left four corner-spacing markers on M3 against held wires, which the router does not check against special wiring, and two more rounds routed the marked nets again with keep-outs. New wiring: 160.2 um on M2, 201.6 um on M3 and 65.9 um on M4, with 89 V1, 310 V2 and 97 V3 vias, and none on M1 or above M4.

``signoff run signoff/vbp_eco2.toml --only frozen,goals,routing,equiv,rtl`` then gave:

.. code-block:: text

   FAIL  frozen       17 of 18 items passed, 38 s
           fail layer/M1: 16 changes: _00150_ (VIA12 new at 56.133 48.105), _01709_ (VIA12 new at 61.317 34.605), ...
   ERROR equiv        5 of 6 items passed, 58 s
           error registers: 3 of 2147 registers' next states are undecided: history[1], history[3], history[5]
   PASS  rtl          6 of 6 items passed, 46 s
   PASS  routing      6 of 6 items passed, 70 s

The frozen figures met the goals (0 cells added, removed, resized and moved, 18 nets rerouted). Every layer held as planned except M1, where the check counts the M1 enclosures of the new V1 vias as M1 shapes. No M1 wire was drawn, but M1 is a changed mask, so it left the list of unchanged layers. The undecided equivalence points are the history register's value fold, which the two flat syntheses mapped to different XOR trees. The base was built again with per-module mapping (run spare-3, ``runs/18_spare_base.rst``).

Run eco2-2
----------

On the base of run spare-3 the mapping took clusters 06 and 11:

.. code-block:: text

   ECO map eco_lower_0 (XOR2x1_ASAP7_75t_L) -> spare_06_xor2x1_1 at (40.0, 44.1), 13.7 um from its connections' mean
   ECO map eco_upper_0 (XNOR2x1_ASAP7_75t_L) -> spare_06_xnor2x1_0 at (40.4, 45.0), 7.2 um from its connections' mean
   ECO map eco_follow_0 (OAI21x1_ASAP7_75t_L) -> spare_06_oai21x1_0 at (41.1, 43.9), 5.0 um from its connections' mean
   ECO map eco_chooser_0 (INVx1_ASAP7_75t_L) -> spare_06_invx1_1 at (40.1, 43.9), 6.0 um from its connections' mean
   ECO map eco_lower_1 (XOR2x1_ASAP7_75t_L) -> spare_06_xor2x1_0 at (42.1, 43.9), 13.6 um from its connections' mean
   ECO map eco_upper_1 (XNOR2x1_ASAP7_75t_L) -> spare_06_xnor2x1_1 at (41.2, 45.0), 6.6 um from its connections' mean
   ECO map eco_follow_1 (OAI21x1_ASAP7_75t_L) -> spare_11_oai21x1_0 at (41.3, 72.8), 25.1 um from its connections' mean
   ECO map eco_chooser_1 (INVx1_ASAP7_75t_L) -> spare_11_invx1_0 at (40.3, 72.8), 10.0 um from its connections' mean
   ECO 8 spares used, 18 nets changed (8 new, 10 of the base)

Cluster 06 had one OAI21, so branch 1's OAI21 and inverter came from cluster 11, 29 um to the north. The route held 16,979 nets, repaired three corner-spacing markers in a second round and wrote 49.9 um on M2, 196.0 um on M3 and 22.3 um on M4, with 87 V1, 217 V2 and 59 V3 vias.

``signoff run signoff/vbp_eco2.toml --record`` ended ``SIGNOFF PASS vbp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - eco2-2
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 30
     - 18
   * - Base layers, pins, pin order, outline, clock tree
     - unchanged
     - 0 changes each
   * - M5 to M9, V4 to V9, Pad
     - unchanged
     - 0 changes each
   * - Masks changed
     - M1 to M4, V1 to V3
     - M1 (V1 enclosures only), V1, M2, V2, M3, V3, M4
   * - Setup at SS, hold at SS and FF (sign-off)
     - at least 0
     - +40.5, +26.6, +8.2 ps
   * - New paths into final_taken and final_override at SS
     -
     - setup +555.9 ps or more, from the counter and chooser flops

The bench of 2.1 passed on the patched RTL, and ``gatesim`` ran every bench run, ``weak`` included, on the resynthesized netlist and on the ECO's final netlist from four start states each, and all passed. ``equiv`` proved all 2,169 registers' next states equal to the synthesis of the patched RTL, and ``rtl`` proved 10,009 of 10,011 compare points equal to the patched RTL. The next states of u_history.history[0] and [1] rest on 64 random runs of 20,000 cycles with no difference, so those two points are not a proof. The change broke no hold or slew, so no spare buffer or delay cell was added. The own checks (``make eco2-checks``) passed on the ECO's database: the four-state run on the patched RTL, the scan shift of the base's 12 chains, the clock report, the cell report (8 spares in use), the read-back and hand-off SDC checks with their self-tests, and the ECO self-test, in which the mapping refused a change whose taken pin is not on the net it names and the route refused a list without one of the changed nets.

The views (``make eco2-views``) were written and read back as 2.0's, and the LEF equals 1.0's. Under the model's constraints the worst hold at FF is 8.2 ps in func and shift, the spare base's repair margin (``doc/integration.rst``).

DRC ran on 45 of the 225 windows in the sign-off run, and two more draws on the ECO's layout, ``signoff run signoff/vbp_eco2.toml --only drc --seed 1`` and ``--seed 2``, passed as well. Which windows each draw took, and so whether every new wire lay in one, was not determined. The eco_route script's own check_drc around every new net found no marker after the second round.
