The 1.0 GHz grade
=================

The grade is release 1.1 laid out anew for a 1.000 ns clk_core. ``make grade`` copies the sources and applies the patches of ``eco/`` into ``build/vbp_1000/src`` (with clk_core at 1.0 ns in its design file), and runs the flow of 1.0 in ``build/vbp_1000`` with ``VBP_GRADE=1000``. That picks the grade's row of the table in ``flow/func.sdc`` for every stage and sets the synthesis period. ``flow/config_1000.mk`` holds the grade's own settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.0 and 1.1
     - Grade
     - Reason
   * - ``ABC_DELAY_PS``
     - the period, 1111
     - the period less 200, 800
     - ABC sees no clock to output, setup, uncertainty or derate (``runs/14_grade_study.rst``)
   * - ``UTILIZATION``, ``NOTCH_CORNER_X``
     - 52%, derived
     - none, 68.04 um
     - the outline, pins and straps of 1.0
   * - ``ECO_SDC``, ``ECO_HOLD_MARGIN_PS``
     - the functional SDC, 5 ps
     - the model's constraints, 8 ps
     - H2: hold of at least 5 ps at FF in the delivered models, as in 1.1

Macros, pins, power grid, clock tree settings and every repair margin are those of 1.0. No RTL change was needed, so the reset rules, the cycle bounds and the locked bench are those of 1.1.

Runs
----

Run *grade-1* was the first run with these settings (without the ECO row of the table). It met timing at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at FF
     - Cells
     - Notes
   * - synthesis
     -
     -
     - 10,561
     - 8,091 um2, the same count and area as 1.1's synthesis at 1111 ps
   * - detailed placement, ideal clocks
     - +43.7 ps
     -
     -
     - worst path the counter chain, macro inputs +45.6 ps
   * - clock tree and repair
     - +15.3 ps
     - +9.5 ps
     - 12,836
     - skew 34.6 ps, insertion 283.9 ps at SS
   * - global route and repair
     - +28.3 ps
     - +9.7 ps
     - 13,139
     - no overflow, SLVT 3.4%, hold buffers 3.7%
   * - detailed route
     -
     -
     -
     - 0 violations, 0 antenna violations
   * - routed ECO, functional SDC
     - +31.1 ps
     - +3.7 to +5.2 ps
     -
     - 2 hold buffers

The view step then stopped at its first session:

.. code-block:: text

   TIMING views func SS: setup WNS 42.4 ps, TNS 0.0 ps, worst hold 8.7 ps
   Error: views.tcl, 106 can't set "budget": variable is array

The grade table of ``flow/func.sdc`` first stored its figures in a global array named ``budget``, which ``flow/views.tcl`` uses as a loop variable in the same session. The SDC's variables now carry a ``vbp_`` prefix, so that no script that reads the SDC meets them.

The hold of 5.2 ps at FF came from the functional SDC, whose drivers slow every input. In 1.0 the same repair left -0.7 ps under the model's constraints (H2), so run *grade-2* took the ECO row of the table above, as the 1.1 ECO did. Its stages up to global routing wrote the same databases byte for byte, so detailed routing was not repeated (the stamps hash content), and the ECO started from the same routed layout:

.. code-block:: text

   ECO before: setup WNS 41.1 ps, TNS 0.0 ps at SS, worst hold 10.3 ps at SS, 3.7 ps at FF
   ECO edits: 10 cells added, 0 resized, 0 removed, 0 moved, 20 nets touched
   ECO route: 20 nets rerouted in 1 detailed routes, 0 router violations
   ECO after: setup WNS 41.0 ps, TNS 0.0 ps at SS, worst hold 10.3 ps at SS, 8.3 ps at FF
   TIMING views func FF: setup WNS 187.1 ps, TNS 0.0 ps, worst hold 5.1 ps

The ECO's setup figure is under the model's constraints, which have no input drivers. ``signoff run signoff/vbp_1000.toml --record`` on grade-2 ended ``SIGNOFF PASS vbp_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and ``make grade-checks`` passed (four-state run on the patched RTL, scan shift of the 12 chains, clock report, cell report, floorplan check, read-back and hand-off SDC checks with their self-tests). Its abstract equals that of 1.0 (``diff -u`` empty).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 1.111 ns (eco1-dev)
     - Grade at 1.000 ns (grade-2)
   * - Setup slack at SS, func (sign-off)
     - +53.2 ps
     - +32.5 ps, core_rst_n to cfg_seeds[76]
   * - Setup slack at SS, shift
     - +796.5 ps
     - +822.2 ps
   * - Hold slack at SS and FF, func
     - +24.6 and +8.2 ps
     - +13.7 and +7.2 ps, fetch_id[5] to lookup_id[5] at FF
   * - Hold at FF under the model's constraints
     - 8.2 ps
     - 5.1 ps
   * - clk_core skew and insertion, SS
     - 31.2 and 261.9 ps
     - 31.0 and 265.9 ps
   * - clk_core skew and insertion, FF
     - 24.6 and 161.9 ps
     - 27.9 and 166.5 ps
   * - Placed standard cells
     - 13,145
     - 13,149
   * - SLVT cells
     - 3.73%
     - 3.38% (445 cells, 2.13% of cell area)
   * - Hold buffers
     - 3.76% of cell area
     - 3.75%
   * - Leakage at TT
     - 3.109 mW
     - 3.109 mW
   * - Power at TT on the workload run
     - 80.9 mW
     - 89.3 mW, of which macros 81.3 mW
   * - Static IR drop, VDD and VSS
     - 1.16% and 1.29% (2 mW a macro)
     - 1.30% and 1.45% (2.22 mW a macro)
   * - Utilization over the L
     - 51.98% at the floorplan
     - 51.98% at the floorplan, 55.08% placed with repair cells
   * - Bounding box
     - 21,573 um2
     - 21,573 um2

The grade needs no more SLVT than 1.1, so the threshold voltage costs no leakage. Its worst slack at SS is the reset fan-out from core_rst_n, as the study predicted, and every class has kept at least 32 ps.

By path class
-------------

Worst setup slack at SS in func mode by the classes of ``runs/14_grade_study.rst``, from ``make grade-study`` and ``make grade-compare`` (the views' SPEF, so the grade's figure is 36.9 ps where sign-off, which extracts anew, reads 32.5 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 at 1.111 ns
     - 1.1 at 1.000 ns
     - Grade at 1.000 ns
   * - reset fan-out from core_rst_n
     - +55.0
     - +4.0
     - +36.9
   * - event counters
     - +55.4
     - -55.6
     - +62.7
   * - history through the hashes to the macro address
     - +116.5
     - +5.5
     - +71.3
   * - value feed into the history
     - +123.0
     - +72.0
     - +77.7
   * - compare to select and the final registers
     - +177.4
     - +66.4
     - +107.1
   * - macro read to the tag compare
     - over +300
     - +204.5
     - +174.3
   * - retire to training and masked writes
     - +298.2
     - +187.2
     - +164.8
   * - configuration, status and AHB
     - +222.9
     - +111.9
     - +185.7
   * - port paths
     - +228.6
     - +177.6
     - +190.4
   * - checkpoint write data, crossings
     - over +300
     - over +300
     - over +300

The counter chain went from 974 to 857 ps of cells. Its launch is now a counter bit with 74 ps of clock to output, where 1.1's worst launch was clear_active at 114 ps, and repair for 1.000 ns sized the loads of the eight AND5 stages (71 to 89 ps each, against 86 to 91) and gave one AO21 an SLVT cell. The reset fan-out keeps 6 stages of 253 ps, buffered for the shorter budget.

Not checked here
----------------

- The figures that rest on the macro's typical-only view (macro paths, skew with macro pins, IR and power) are estimates, as for 1.0 and 1.1.
- DRC ran on the 45 of 225 windows that sign-off draws. Two more draws on grade-2, ``signoff run signoff/vbp_1000.toml --only drc --seed N`` with N = 1 and 2, passed (24,311 and 25,350 markers in the rules that stock blocks break, so other windows). Which windows each draw took was not determined.
- The threshold-voltage mix was left to repair. No run tried a cap below 25% SLVT, since 3.4% was used.
