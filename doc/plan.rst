Plan
====

VBP is a value-correlated branch predictor that sits beside the core's TAGE predictor. Every clk_core cycle it looks up one 64-byte fetch block with up to two conditional branches in N tagged tables, indexed by hashes of the block address and a 48-bit history of load and compare values, and at the override stage a chooser takes its direction or TAGE's. Every cycle one retired block, with up to two branches, trains the tables. The block is one flat level named ``vbp`` in ASAP7 at 900 MHz. Ports, registers and every rule that a testbench needs are in ``interface.rst``. This note covers the structure, the floorplan, the clocking and the budgets behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 1.111 ns (900 MHz, the DDR5-7200 memory clock of 3.6 GHz divided by four outside the block)
     - everything but the AHB-Lite slave
   * - hclk
     - 2.5 ns (400 MHz)
     - AHB-Lite slave, register file and the hclk side of the crossings

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 35 ps setup and 8 ps hold uncertainty and 5% OCV on cells and nets. The macro has a typical view only, so its instances get a 10% derate. The clocks are asynchronous. The crossings are bounded by ``set_max_delay -ignore_clock_latency`` with the hold check removed, and there are no clock groups.

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1 and both clocks run at 10 ns from the tester. There are 12 chains: chains 0 to 10 hold clk_core registers and chain 11 holds the hclk registers, so no chain crosses a domain and no lockup latch is needed. No chain ends on the first stage of a synchronizer.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Prediction of a block presented at t
     - Place
   * - t
     - fetch ports captured
     - north edge
   * - t+1
     - index, entry and tag hashes for every table. The hash drives the macros' read address and read clock-gate enable directly, and tag, entries and bank are registered beside each table.
     - hash logic, then each table cluster
   * - t+2
     - read of one bank per table, bank mux, entry select per branch, 12-bit tag compare. Hit, counter and useful bit are registered.
     - inside each cluster
   * - t+3
     - the results travel to the notch corner, where the longest hit per branch gives the VBP direction and confidence
     - notch corner
   * - t+4
     - chooser decision against tage_*, final registers, checkpoint write to both copies
     - notch corner
   * - t+5
     - final_* at the port
     - notch edge

The macro registers its own read address, so a flop between the hash and the macro would add a cycle (review R1). The t+1 path runs from the fetch registers on the north edge through the hash to the farthest cluster, and the floorplan is built around it.

Retire follows the same shape in the other direction. The retire ports are captured at r, the retire copy of the checkpoint is read at r+1, and at r+2 the training unit recomputes every table's index and tag from the checkpointed history with the same hash module, computes the new counters, useful bits, allocation and chooser update, and registers a compact update for each table (row, bank, one entry per branch, new fields and field enables). Each table expands it into 64-bit data and mask beside its macros and writes at r+3. About 60 wires per table cross the block instead of 140.

The value feed presented at v is captured at the south edge, with the capture registers clock-gated by the valids. Beside them the valid operands are folded to a 6-bit chunk, and only those 6 bits travel north to the history register, which is shifted at the end of v+1.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Region
   * - vbp
     - top, ports, fetch capture, prediction pipeline registers
     - 
   * - vbp_history
     - value capture, fold, history register, flush restore
     - south strip and corner square
   * - vbp_hash
     - index, entry and tag hashes, one instance for prediction and one for training
     - corner square, training unit
   * - vbp_table
     - four banks, read and write registers, tag compare, write expansion
     - its cluster
   * - vbp_chooser
     - two chooser banks, counter select and write expansion
     - notch corner
   * - vbp_select
     - longest hit, chooser decision, TAGE mux, final registers
     - notch corner
   * - vbp_checkpoint
     - flush and retire copies, valid vector
     - each copy beside its reader
   * - vbp_train
     - retire capture, update and allocation, clear engine
     - corner square, west
   * - vbp_counters
     - event counters
     - corner square
   * - vbp_ahb
     - AHB-Lite slave and register file
     - west edge
   * - vbp_cdc
     - configuration, clear and snapshot crossings
     - west edge
   * - vbp_sram_128x64, vbp_clock_gate, vbp_sync
     - wrappers of the macro with its two clock gates, of the ICG cell and of the two-stage synchronizer
     - 

Memories
--------

Every memory is the platform's fakeregfile_128x64 (8.36 x 33.6 um, one read and one write port, a write mask per bit, clock pins rclk and wclk, every signal pin on the left edge on M4). Its Liberty is a typical view only (218 ps clock to output, 50 ps setup and hold) and it has no GDS, so it is a black box in the layout, and figures that rest on it are estimates. The platform has no simulation model with its ports, so ``tb/fakeregfile_128x64.sv`` is the project's.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organization
   * - Table k, k = 1..N
     - 4 each
     - 4 banks x 128 rows, 4 entries of 16 bits a row, 2,048 entries
   * - Chooser
     - 2
     - 2 banks x 128 rows x 32 two-bit counters
   * - Checkpoint, flush copy
     - 1
     - 128 slots x 64 bits, read at F+1
   * - Checkpoint, retire copy
     - 1
     - the same contents, read at r+1

Each macro's read clock is gated by its bank's read enable and its write clock by its write enable, through the ICG cell. While test_mode is high no macro is written.

Size
----

NUM_TABLES was set after the first synthesis (``runs/01_size_and_floorplan.rst``). The logic is far smaller than the 48,000 cells that the requirements estimated: 9,070, 9,772 and 10,560 synthesized cells for 3, 4 and 5 tables. Five tables come nearest, and five are the only count whose macros placed legally in the square outline at 52%, so the design has 5 tables and 24 macros. History lengths are 6, 12, 20, 32 and 48 bits. No logic was added to reach a size.

Floorplan
---------

The outline is an L around TAGE, which fills the north-east notch. The bounding box is W x H, the notch lies above H\ :sub:`y` and right of W\ :sub:`x`, and utilization is the cells and macros of the synthesized netlist over the area of the L, 52% plus or minus 1 point. The outline fixed at RTL freeze (177.12 x 162.00 um, 40.6%) is replaced by the one below. Every cluster of that outline had a 16.2 um channel, but the tap stage removed every row piece under 14 um, and with the halos the channels' rows were just under that, so the channels held no cells at all. The routed layout then had 40.6% utilization with six empty channels and a half-empty corner square, and three outlines at 52% had failed only because they kept the same cluster.

Channel
~~~~~~~

A bank pair is two macros whose pin edges face one channel: the left one mirrored (MY), the right one not (R0). The channel width comes from the routed layout of the old outline (run ``signoff-final``, measured on its ``6_final.odb``) and from a synthesis of ``vbp_table`` alone with the flow's script:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
     - Consequence
   * - Logic of one table (bank select, entry select, tag compare, write expansion, 28 registers, 8 clock gates)
     - 640 cells, 59.9 um2 synthesized
     - about 85 um2 placed, since the whole design grew 42% from synthesis to routing (1,486 to 2,106 um2)
   * - Cells in each old channel
     - 0 um2, no rows
     - the table logic sat outside its cluster, and its 256 read-data nets crossed the cluster edge
   * - Routed wire over each old 16.2 um channel, share of the layer's tracks
     - M3 17 to 40%, M4 10 to 18%, M5 10 to 28%, M6 0 to 19%, M7 1 to 3%
     - at most 178 M3 and 94 M5 tracks of vertical demand, with all read data leaving the channel
   * - Macro obstructions
     - M1 to M4 only
     - M5 to M7 run over the macros, so vertical wires can spread over the whole pair, and only M3 and the M4 pin stubs need the channel
   * - Signal pins on one macro edge
     - 210 on M4, 0.144 um apart on average (3 tracks)
     - every pin is reached by an M4 stub and a via stack inside the halo, which stays 1.08 um
   * - Tap rule
     - a cell within 30 um of a tap along both wells, and the tap stage's endcaps at both ends of every row piece
     - a row piece under 30 um needs no tap beyond its endcaps, so the stage keeps every piece at least 2 um wide

A channel of 6.48 um (4.32 um of rows between two 1.08 um halos) holds 294 um2 of rows for about 85 um2 of cells (29%), and 180 M3 tracks. With the table logic inside the channel, the read data of the four banks stays inside the pair, and the upper banks reach the bank select over 34 um of M3, M5 or M7. A pair is 23.20 x 33.60 um, and a table is two pairs stacked, 23.20 x 68.16 um, since the upper pair sits on the 2.16 um grid that puts its M4 pins on tracks.

Outline
~~~~~~~

Utilization is the area of the synthesized netlist's cells and macros over the area of the die's L, as ``scripts/floorplan.py`` and ``scripts/check_floorplan.py`` compute it. Over the core's L, which leaves a 1.08 um margin inside every edge, the same netlist is at 54.1%. The outline snaps to a 0.54 um grid (10 sites, 2 rows), and macros to a 2.16 um grid in y.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - H\ :sub:`y`
     - the 1.08 um core margin and a halo, a table of 68.16 um from y = 2.16 um, its upper halo, and a 2.16 um strip under the notch edge for the ``final_`` pins (1.5 um of rows inside the core margin)
     - 73.98 um
   * - H
     - the west arm's tables from y = 75.60 um, the first grid point above H\ :sub:`y` and a halo, with a halo and the core margin above them
     - 146.34 um
   * - W - W\ :sub:`x`
     - three tables with 2.16 um between them, their halos, a 2.16 um strip for the scan pins and the core margin
     - 79.32 um
   * - W\ :sub:`x`
     - the width that puts the L at 52% of 1,486.1 um2 of cells and 6,741.5 um2 of macros, that is (15,822 - 79.32 H\ :sub:`y`) / H
     - 68.04 um
   * - Box
     - 
     - 147.42 x 146.34 um, 21,573 um2 against the specification's 22,000 um2, notch 26.6% of it
   * - L area and utilization
     - 
     - 15,829.5 um2, 51.98%

The script stops if the utilization leaves 52% plus or minus 1 point or the box exceeds 22,000 um2, and writes the figures to ``floorplan.json`` in the build folder.

Regions
~~~~~~~

- West arm: tables 1 and 2 against the west and north edges. The column between table 2 and the notch's vertical edge (15.12 um of rows) carries the fetch pins on the north edge.
- South arm: tables 3, 4 and 5 on the south edge from the notch corner outward, the longest history furthest east, under the strip for the ``final_`` pins. The scan ports are on the east edge.
- Corner square (68.04 x 73.98 um): the chooser pair against the notch corner, the retire copy of the checkpoint at the west edge under table 1 with its pins facing east into the training logic, and the flush copy at the centre above the value strip with its pins facing west. The value capture and fold fill the strip along the south edge, where the ``value_`` and ``flush_`` pins are, and the retire, AHB-Lite, clock and reset pins are on the west edge below the retire copy.
- Notch corner (68.04, 73.98): ``tage_`` pins on the vertical inner edge and ``final_`` pins on the horizontal one, both packed against the corner.

Every macro keeps a 1.08 um halo. The banks of a pair face the channel, the upper and lower pair of a table are stacked without a halo between them, and the tables of an arm stand 2.16 um apart. Pins are placed by query on the port prefixes, on M4 on vertical edges and M5 on horizontal ones, with each pin shape wholly inside the die. The macros are fixed by the script, and the standard cells are placed by timing-driven global placement with no regions, so logic of one unit can sit away from its region where timing pulls it (for example table 5's hit registers near the select logic).

Paths
~~~~~

- t+1: every index hash mixes the fetch address with the history register, so the longest launch is from the history register near the value strip, through the hash, to the read address of the farthest bank. On the first placement this path ran about 375 um of Manhattan wire (history[0] to table 5, bank 3) with 204.7 ps of slack at SS, before clock skew and routed parasitics. The fetch registers at the north end of the column are the shorter launch (about 76 um east and 122 um south to table 5).
- t+3: the hit registers to the select logic at the notch corner, at most about 110 um (table 5).
- t+4: the select logic to the chooser pair and both checkpoint copies, 60 to 90 um.

Clock tree
----------

The clk_core sinks are 1,748 flops, 5 register clock gates and the 48 gates of the macro clock pins, split at the notch corner into three regions: the west arm, the south arm and the corner square, which holds most flops. The tree is built by ``flow/cts.tcl`` from the data of the placed design:

- Each region's tap is the centre of its flops and macro clock gates. The root is the point with the least Manhattan distance to the farthest tap, between the arms (about (51.7, 60.3)), so both arm legs have the same length (61.9 um) and the corner leg is shorter (36.8 um), since its tree is deeper.
- clk_core and hclk enter at the top of the corner square's west pins, the point of the west edge nearest the root.
- A buffer at the port drives the root, where one buffer for each leg drives one buffer at its tap. The tree builder builds each region below its tap, and each register clock gate's own net.
- Delay buffers after the arm taps bring the three regions' mean arrivals within 10 ps of each other.
- The clock gates of a bank pair share a branch buffer, hung from its region's tree where the lead of its macro clock pins on the mean flop arrival is nearest 20 ps at SS, and the gates are sized for that lead (review R12).

At CTS the clock wires are estimated at 19.3 ohm/um and 0.120 fF/um, the figures that reproduced the routed arrivals of this outline (``runs/07_clock_tree.rst``), and the stage stops above 60 ps of skew or 338 ps of insertion at SS. These limits leave 20 ps of skew and 12 ps of insertion for routing, a little more than routing added on either outline. The macro clock pins count with no internal delay, since the macro's view states none, so the skew figures are estimates.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
   * - Clock period less setup uncertainty
     - 1111 - 35 = 1076 ps
   * - tage_* input to the final registers
     - 1076 - 390 = 686 ps, less the register's setup and the 5% early derate of its clock arrival, with 5% OCV on cells and nets. In 1.1 tage_valid also reaches final_override (``interface.rst``, Port timing)
   * - Final registers to final_* output
     - 1076 - 390 = 686 ps
   * - t+1: fetch registers to a bank's read address
     - 1076 less the macro's 50 ps setup with its 10% derate, about 1020 ps, less any clock lead of the macro
   * - t+2: macro clock to the hit registers
     - 1076 less 218 ps clock to output with its 10% derate, about 836 ps
   * - value_* input to the capture registers
     - 1076 - 610 = 466 ps

The placed design meets all of them with ideal clocks (``runs/01_size_and_floorplan.rst``).

Speed grade of 1.0 GHz
----------------------

Release 2.0 is a second speed grade of release 1.1: clk_core at 1.000 GHz, the DDR5-8000 memory clock of 4.0 GHz divided by four, with the function of 1.1 and the outline, pins and supply straps of 1.0. hclk, the AHB-Lite budgets, shift mode, corners, OCV and uncertainty are unchanged. Each clk_core port budget keeps its share of the period, so the core's side of every port path shrinks in step with the block's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Share of the period
     - 900 MHz
     - 1.0 GHz
   * - tage_* inputs, final_* outputs
     - 35%
     - 390 ps
     - 350 ps
   * - fetch_* inputs
     - 40%
     - 445 ps
     - 400 ps
   * - retire_* inputs, clk_core scan chain ends
     - 50%
     - 555 ps
     - 500 ps
   * - value_*, flush_*, core_rst_n
     - 55%
     - 610 ps
     - 550 ps

The 900 MHz figures are rounded from the same shares of 1111 ps. Both grades' periods and budgets are one table in ``flow/func.sdc``, and ``VBP_GRADE`` picks a row. The flow takes the synthesis period from the same row, and ``flow/config_1000.mk`` holds the grade's other settings.

The macro's dynamic power scales with its clock, so each macro is taken at 2 mW x 1000 / 900 = 2.22 mW for static IR drop. The logic's power grows by the same factor, and the drop with it. At 1.0 GHz the budgets of the table above become:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 1.0 GHz
   * - Clock period less setup uncertainty
     - 1000 - 35 = 965 ps
   * - tage_* input to the final registers
     - 965 - 350 = 615 ps, less setup and derates as at 900 MHz
   * - Final registers to final_* output
     - 965 - 350 = 615 ps
   * - t+1: fetch registers to a bank's read address
     - about 910 ps, less any clock lead of the macro
   * - t+2: macro clock to the hit registers
     - about 725 ps
   * - value_* input to the capture registers
     - 965 - 550 = 415 ps

Every register path loses the full 111 ps, and an input path loses the period's cut less the budget's (51 ps for value feed, flush and reset, 56 ps for retire, 66 ps for fetch, 71 ps for TAGE). ``runs/14_grade_study.rst`` times the routed 1.1 layout under these constraints and groups its paths by class.

The outline of 1.0 is kept, so utilization is not a target for the grade. It follows from the grade's netlist over the same L (``runs/15_grade_1000.rst``).

Spare cells for metal-only changes
----------------------------------

Once the base layers of a release are fixed, a later change must be made in metal. The spare base of the 1.0 GHz grade (``make spare``, in ``build/vbp_1000_spare``) is the grade built again with clusters of spare cells that such a change can wire up. The spare settings are in ``flow/config_spare.mk`` and only a build with ``VBP_SPARES=1`` reads them, so the grade of 2.0 builds as before.

Late changes in this design touch the select and the final registers, the index and tag hashes, training and its counters, the event counters and the AHB-Lite registers. Their logic decides the cells of a cluster:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - INVx1
     - 2
     - polarity of a tapped register output, every SDFH flop gives QN only
   * - NAND2x1, NOR2x1
     - 2 each
     - qualifying terms in the select, the final registers and the AHB-Lite decode
   * - AOI21x1, OAI21x1
     - 1 each
     - the AND-OR terms of override and taken, counter saturation
   * - AOI22x1, OAI22x1
     - 1 each
     - a two-way select, as in the register read mux and the checkpoint fields
   * - XOR2x1, XNOR2x1
     - 2 each
     - hash and tag bits, counter increments and compares
   * - BUFx2
     - 1
     - a long tap or a slew repair
   * - HB1xp67
     - 1
     - hold repair of a changed path
   * - SDFHx1
     - 1
     - a new register bit, with scan
   * - TIELOx1
     - 1
     - the tie of the cluster's inputs

A cluster has 18 cells. All are LVT, the flavour of the flops and the clock tree, with the drive that synthesis uses for such gates. The xp sizes are kept out of synthesis, so x1 is the smallest drive a changed path would otherwise have.

The clusters stand on a 5 x 5 grid over the core box, at the centres of its cells (a pitch of 29.1 um by 28.8 um). A grid point on a macro or its halo moves to the nearest edge of that keep-out, and a point in the notch is dropped unless it lies within half a pitch of the notch's edges, in which case it moves out across the nearer edge. Ten points move off macros into the channels between the banks, where the tables' counters and training registers sit, five move out across the notch's edges, and the four deep in the notch are dropped. That leaves 21 clusters and 378 cells, 2.5% of the 15,356 placed cells of the routed spare base (run spare-3, ``runs/18_spare_base.rst``), and every register lies within 32 um of the centre of a cluster, measured along the axes. The floorplan check holds the share between 2 and 3% and the distance under 40 um, on the newest placed database.

The spares are added after the repair that follows global placement, so that tie-fanout repair leaves their tie nets whole, and detailed placement legalizes them with the rest. Each cluster has one TIELOx1, whose output drives every input of the cluster, the flop's D, SE and SI included. Outputs are left open. The gates and the tie nets are dont_touch, so that later repair neither sizes nor buffers them. The flop is left free, since the tree builder stops on a dont_touch sink. Its CLK is on clk_core, so the tree gives it a leaf and balances it with the other registers, and it sits on no scan chain.

A change that needs a register connects the spare flop's D to its logic. To put it on a chain, its SE moves to the scan_en net of a neighbouring chain flop, its SI takes the QN net of the flop before it in that chain, and the next flop's SI takes its QN. The chain then inverts once more, as at every other stage, and the chain list of the scan-shift check takes the new flop.

The spare base also maps each module of the RTL on its own and flattens after (``SYNTH_KEEP_MODULES``). A changed copy of the RTL then maps every unchanged module to the same gates, and the equivalence check of a metal-only change compares like with like. With flat mapping, ABC gave the value hashes of the history register a different XOR structure in each run, and sign-off's proof of history[1], [3] and [5] did not end within its conflict limit (``runs/19_eco_2_1.rst``). Per-module mapping costs 2.5% of synthesized area and 22 registers that flat synthesis merged across modules.

Metal-only changes
------------------

A change to the spare base is written as a short gate-level netlist in ``eco/`` of spare cell types, whose input ports tap nets of the base by a pin on them (``tap``) and whose output ports take base pins off their nets (``takes``, with ``was`` naming the pin whose net each must be on before). ``make eco2`` runs the procedure on ``build/vbp_1000_spare/6_final.odb`` into ``build/vbp_eco2``, and a later change reuses it with another netlist in ``ECO2_NETLIST``:

- ``scripts/eco_spares.py`` maps each gate onto the nearest free spare of its type to the mean place of its connections, taking the gates that touch placed pins first. It frees the spare from its tie net and connects its pins, moves the taken pins onto the new nets, checks that every changed net has one driver, and destroys the wiring of every changed net. A base gate that no longer drives anything stays in place with its inputs as they were. Spares are never moved or resized.
- ``scripts/eco_route.py`` routes only the changed nets, on M2 to M4. In a scratch session read from the DEF, every other net is made special with its exact shapes, so the router can neither move nor rip it, and the new wiring is copied back. Spacing that the router does not check against held wiring (corner spacing) is found by ``check_drc`` around each new net and routed again with a keep-out, for at most three rounds. The script fails if any held net's shapes differ from the start, if a changed net is open, or if any new shape lies above M4.
- The finish, GDS and view steps are those of every other configuration.

Every changed net is routed again whole, so a tapped net that is wired above M4 in the base would change those layers too. The mapping script lists such nets, and such a change should tap a local copy of the signal instead. Hold or slew that a change breaks is fixed by adding spare buffers or HB1xp67 delay cells to the change's netlist.

Write-enable mend (releases 1.2, 2.2, 3.1 and 4.1)
--------------------------------------------------

The mend (``eco/07_write_enable.patch``) changes only the write expansions of the chooser and the tables, so the spare bases of 2.1, 3.0 and 4.0 get it as a metal-only ECO and keep their abstract, pins, outline, clock tree and every cell in its place. In the base, each held update bit of branch 0 is a scan flop whose QN reaches the write expansion of its unit through one inverter that stands by the unit. ``scripts/eco_mend_netlist.py`` reads the routed base and writes the change in the form of a metal-only change, one mux a bit:

- For the chooser's two counter bits and each table's three counter bits and useful bit, the net that the write expansion reads (behind any chain of single inverters or buffers from the register) is tapped for branch 0 and branch 1, and the loads of branch 0's net are taken by the mux. Hold buffers that lead only to the next scan input stay on the register.
- The select is branch 0's enable of that field: the chooser enable for the chooser, the counter enable and the useful enable for a table. Where the enable's chain ends on an inverter, the inverter's input net gives the other polarity at the same place, and otherwise one inverter does. A first mapping on 2.1 with an inverter for every select ran out of inverters near table 5, took them 30 to 45 um away and missed setup by 12.2 ps at SS.
- Each mux is an AOI22 or an OAI22 (taken in turn, since each spare cluster has one of each) and an inverter, with another inverter where the two data nets come in opposite polarity.

Five tables give 22 muxes on 11 selects, 46 gates on 2.1 and 45 on 3.0. Three tables give 14 muxes on 7 selects, 29 gates on 4.0. The netlist of each base is committed in ``eco/`` (09 to 11), and make writes it again from the base and stops where it differs. Per-module synthesis of the spare bases keeps the held update registers as ``u_train.chooser_update`` and ``u_train.table_update``.

``scripts/eco_spare_route.py`` makes the change in one session: each gate takes the nearest free spare of its type, as ``eco_spares.py`` maps them, every changed net loses its wiring, and the flow's router routes it on the base's wiring at a fixed four threads. The route of 2.1's procedure, with every other net held fixed, was tried first on 4.0 and could not end clean (M5 in ``design_review.rst``).

Release 1.1 has no spares, and its flat synthesis maps the history fold by a different XOR tree whenever other logic changes, so an ECO on it leaves sign-off's equivalence with the resynthesized sources undecided (M6). Release 1.2 is therefore the flow of 1.0 run on the mended 1.1 sources, with 1.0's floorplan, pins and supply.

Compact outline (release 3.0)
-----------------------------

Release 3.0 (``vbp_compact``) is the logic of 2.1 in a smaller L, for a core that has one block per core and 64 per die. The box must be at most 18,000 um\ :sup:`2` (the specification's goal), the notch must keep about a quarter of it (24 to 27%), and the edges, pin order, clocks, budgets and memories are those of 2.1. ``make compact`` builds it into ``build/vbp_compact`` from the 2.1 sources (``build/vbp_eco2/src``) with the settings of the grade and the spare base and, on top, ``flow/config_compact.mk``.

What 2.1 uses
~~~~~~~~~~~~~

``make region-study`` (``scripts/region_study.py``) measures the routed spare base of 2.1. Each row piece is given to a channel, the fetch column or the corner square, each cell to the unit whose registers its output cone reaches, and routing demand is taken from the global-route guides.

.. list-table::
   :header-rows: 1

   * - Region of 2.1
     - Rows
     - Cells placed
     - Density
     - Routing at global route (router's usage, worst layer)
   * - Ten table channels
     - 1,521 um\ :sup:`2`
     - 525.5 um\ :sup:`2`
     - 35%, lower pairs 37 to 50%, upper pairs of tables 1 and 2 under 11%
     - M3 up to 89%, M5 up to 87% in the lower channels of tables 1 and 2
   * - Chooser channel
     - 155 um\ :sup:`2`
     - 61.0 um\ :sup:`2`
     - 39%
     - M3 70%
   * - Fetch column beside tables 1 and 2
     - 1,078 um\ :sup:`2`
     - 71.9 um\ :sup:`2`
     - 7%
     - M2 43%
   * - Corner square
     - 3,213 um\ :sup:`2`
     - 1,540.1 um\ :sup:`2`
     - 48%
     - M2 71%
   * - Strip under the notch edge, other west-arm rows
     - 147 um\ :sup:`2`
     - 16.2 um\ :sup:`2`
     - 11%
     - under 61%
   * - Whole L
     - 6,115 um\ :sup:`2`
     - 2,214.8 um\ :sup:`2`
     - 36%
     - no overflow

The corner square holds every unit but the tables' own logic: the history with the value capture (306 um\ :sup:`2`), the crossings (262), the checkpoint logic (218), training (170), the AHB-Lite slave (103), the counters (87), the index hashes of the five tables (87), and 248 um\ :sup:`2` of repair, hold, clock and port buffers. Each table keeps 60 to 90 um\ :sup:`2` in its channels. The fetch column is nearly empty, and the upper channels of tables 1 and 2 are below 11%.

The pipeline steps, measured along the axes between register and macro pin centres, are longest from the fetch capture to table 5's read address (202 um), from the history register to table 1's read address (156 um), from a read data pin to its hit registers (90 um), from the hit registers to the select (97 um) and from the training unit's update registers to table 5's write data and mask (139 um). The two classes with the least slack in 2.1 are the value feed into the clock gates of the history's operand registers (+38.7 ps) and the history through the hashes to the macro address (+62.2 ps).

Arrangement
~~~~~~~~~~~

The 24 macros with their halos take about 8,900 um\ :sup:`2` and the core margin 540, so an L of about 13,000 to 13,500 um\ :sup:`2` leaves 3,500 to 4,000 um\ :sup:`2` of rows, against 6,115 in 2.1. The arrangement of 2.1 does not fit (review D2): two tables stacked in each arm make the box 146.34 um tall, which caps it at 123 um wide, and a west arm two tables wide with any fetch column then leaves the south arm too narrow for three tables. We looked at three arrangements.

- Four macro rows, as 2.1, with every free area narrowed: the west arm holds tables 1 and 2, the corner square the chooser, the checkpoint pair and two more tables. Box and notch close only at 18,000 um\ :sup:`2` with no region left for the logic of the corner square, and the west edge, covered by tables, has no room for its 154 pins.
- Three macro rows, tables in the south arm and the chooser and checkpoint pairs in the west arm above them. The notch then needs the west arm under 36% of the width, which the two pairs fill, so the west pins and the fetch pins would have to share a strip at the north edge.
- Two macro rows: every table stands in the south arm and the west arm holds logic only. This is the arrangement of 3.0.

The south arm holds six macro columns, each a table of two stacked bank pairs or, in the second column, the checkpoint pair under the chooser pair. Table 1 stands at the west edge, then the checkpoint and chooser column under the notch corner, then tables 2 to 5, longer histories further east. Channels and halos are those of 2.1 (6.48 um channels with 4.32 um of rows, 1.08 um halos, 2.16 um between columns). Under the tables runs a value strip of 4.32 um of rows, so the value and flush pins spread over the whole south edge with their capture registers beside them, and above the tables the 2.16 um strip for the ``final_`` pins. The value strip was first 2.16 um, but the 453 value inputs, timed from a register at the mean clock arrival with a minimum delay of 0, each need a hold buffer, and that strip could not hold them (run compact-3, ``runs/21_compact.rst``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - W
     - the core margin and a halo, six columns of 23.20 um with 2.16 um between them, a halo, the 2.16 um scan strip and the core margin, on the 0.54 um grid
     - 156.60 um
   * - H\ :sub:`y`
     - the core margin, the value strip and a halo to the first macro grid point (6.48 um), two stacked pairs of 68.16 um, a halo and the ``final_`` strip, on the grid
     - 78.30 um
   * - H
     - the largest height on the grid that keeps W x H under 18,000 um\ :sup:`2`
     - 114.48 um
   * - W\ :sub:`x`
     - the notch corner that gives the notch 24.5% of the box, rounded up to the grid
     - 35.64 um
   * - Box and notch
     -
     - 17,928 um\ :sup:`2` (16.9% less than 2.1), notch 24.41%
   * - L and utilization
     - 1,686.4 um\ :sup:`2` of synthesized cells and 6,741.5 um\ :sup:`2` of macros
     - 13,551.2 um\ :sup:`2`, 62.19%

The box is the target and the utilization follows from it (review D1). The notch target is 24.5% rather than 25%, so that the west arm keeps its width within the bounds. ``flow/config_compact.mk`` states the plan's utilization as 62.2%, and the floorplan check stops on a box over 18,000 um\ :sup:`2`, on a notch outside 24 to 27% and on a utilization more than 1 point from the plan.

Regions and rows
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Logic planned there
   * - West arm, 35.64 x 36.18 um above the tables
     - 1,213 um\ :sup:`2`
     - the history register and restore, the hashes, the select with the final registers at the notch corner, the checkpoint logic, training, the counters, the AHB-Lite slave and the crossings, and the fetch, retire, AHB-Lite and clock pins
   * - Twelve channels
     - 1,820 um\ :sup:`2`
     - each table's bank select, tag compare, hit registers and write expansion, the chooser's counter select, and the checkpoint copies' read registers
   * - Value strip under the tables
     - 667 um\ :sup:`2`
     - value capture, its clock gates and the hold buffers of its inputs, beside the 461 value and flush pins
   * - Strip under the notch's horizontal edge
     - 214 um\ :sup:`2`
     - final_* port buffers, and spill from the channels
   * - Whole L
     - 3,914 um\ :sup:`2`
     - 2,215 um\ :sup:`2` of the spare base's placed cells would fill 57%

The fetch column and the corner square of 2.1 are gone: the fetch pins take the north edge of the west arm, which is all logic, the value capture moves into the value strip, and the rest of the corner square's logic into the west arm, whose rows are 38% of the corner square's. The upper channels, nearly empty in 2.1, take the spill of their lower pairs. Global placement keeps the density of 0.62 and the padding of one site a side of 2.1, since the whole design fills 58% of the rows at global route and no region needs more than 0.62 at global placement. At global route of run compact-6 the west arm is at 59%, the channels at 51%, the value strip at 76% and the strip under the notch edge at 45%. The floorplan check reports the density of each region on the newest placed database and stops above 80% (review D3).

Paths, clock tree and supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest steps move: the fetch capture and the hashes sit in the west arm, so the hash reaches table 5's banks across the row of columns (about 150 um), and the hits come back to the select at the notch corner over a similar distance. The value fold spans the whole south edge before its six bits reach the history register in the west arm.

The clk_core sinks split into four regions: the west arm and three pairs of macro columns, each with the value strip below it (``CLOCK_COLUMN_SPLITS``). Each region has a tap at the centre of its flops and macro clock gates, and the root lies between them as in 2.1. The clock ports keep the top of the west pins, as in 1.0, so the trunk from the port to the root is about 117 um and the farthest tap is 200 um from the port along the axes. Register clock gates whose flops lag the mean arrival by more than 10 ps move to their region's tap, and delay buffers then bring their flops back to just ahead of the mean, which helps the value inputs at hold and the fold into the history at setup. The tree step estimates clock wires with M5's own figures, which the routed clock of this outline follows, and balances the regions within 13 ps, more than half a delay buffer (runs compact-4 to compact-6).

The core grid is that of 2.1 (M5 to M7 straps, M8 and M9 at a 21.6 um mesh pitch) drawn over the new outline, and the macros are 2.16 um closer together in a single row.

Spare cells follow the plan of the spare base with a 6 x 4 grid over the core box. Points in the notch within half a pitch of its edges move out, and those deeper in are dropped, which leaves 20 clusters of 18 cells (360 cells, 2.3% of the placed cells at global route of run compact-6, every register within 27 um of a cluster).

Synthesis keeps the per-module mapping of the spare base, at a cost of 1,829 cells and 192 um\ :sup:`2` in the base (``runs/18_spare_base.rst``). Keeping hierarchy only where an equivalence needs it would first need a list of the modules that a later change may touch, and the history's value fold, which broke the proof of 2.1's first ECO attempt, sits in ``vbp_history`` with the capture registers, so most of that cost would stay.

Three-table outline (release 4.0)
---------------------------------

Release 4.0 (``vbp_small``) is the logic of 2.1 with NUM_TABLES = 3, for a smaller core: 16 macros (three tables of four banks, the chooser pair and the two checkpoint copies) in the same L around TAGE. The box must be at most 13,000 um\ :sup:`2` (the specification's goal, 27% less than 3.0) and the notch 24 to 27% of it. Edges, pin order, clocks, budgets and the 1.0 GHz grade are those of 3.0. ``make small`` builds it into ``build/vbp_small`` from a copy of the 2.1 sources in which ``scripts/table_count.py`` sets the NUM_TABLES line of the package, the bench, the model and the directed clear run's bench to 3, with the settings of the grade, the spare base and the compact outline and, on top, ``flow/config_small.mk``.

What 3.0 uses
~~~~~~~~~~~~~

``make compact-region-study`` measures the routed 3.0 database by the regions of the floorplan check (``scripts/region_study.py --regions compact``). Each cell goes to the unit whose registers its output cone reaches, routing demand comes from the global-route guides, and each pipeline step is timed at SS with the extracted parasitics and the constraints read after them, as sign-off reads them. The figures below are from the 3.0 release build.

.. list-table::
   :header-rows: 1

   * - Region of 3.0
     - Rows
     - Cells placed
     - Density
     - Router's usage, worst layer
   * - West arm
     - 1,258 um\ :sup:`2`
     - 718.3 um\ :sup:`2`
     - 57%
     - M2 75%
   * - Strip under the notch edge
     - 162 um\ :sup:`2`
     - 93.8 um\ :sup:`2`
     - 58%
     - M2 85%
   * - Value strip under the tables
     - 667 um\ :sup:`2`
     - 510.8 um\ :sup:`2`
     - 77%
     - M2 86%
   * - Twelve channels
     - 1,827 um\ :sup:`2`
     - 945.1 um\ :sup:`2`
     - 52%, pairs 44 to 57%
     - M3 76%
   * - Whole L
     - 3,914 um\ :sup:`2`
     - 2,268.1 um\ :sup:`2`
     - 58%
     - M2 70%

The west arm holds 550.8 um\ :sup:`2` of unit logic: the crossings (176.1), the checkpoint logic (142.7), the counters (86.3), the AHB-Lite slave (77.0) and training (68.6), the rest being clock, hold, repair and port buffers. Only the seed registers of the crossings and the AHB-Lite slave and part of training scale with N, so fewer tables hardly shrink it. The value strip holds 510.8 um\ :sup:`2` in 3,265 cells: the history's capture and fold (297.8), hold buffers (68.4) and port and clock buffers. The value inputs carry 580 hold buffers (56.5 um\ :sup:`2`) on 452 of their 453 ports, 529 of them in the strip. In all, 3.0 has 1,139 hold buffers, 1,000 from the repair after the tree and the rest from the routed ECO (the 1,082 of the compact records belong to run compact-3).

The longest steps of 3.0 run along the row of columns: the fetch capture to table 5's read address (226.9 um), the history register to table 5's read address (185.7 um), and the training update to table 5's write data (170.6 um). The value fold is the worst class. Its valid bits reach the history register over up to 138.6 um at +4.3 ps, the design's worst slack, and the operand registers over up to 141.2 um at +128.2 ps. Each of the five valid bits masks 64 operand bits before the fold, so it fans out to 64 gates spread along the strip, and seven XNOR levels follow.

Arrangement
~~~~~~~~~~~

We keep 3.0's arrangement with four macro columns: table 1 at the west edge, the checkpoint pair under the chooser pair, then tables 2 and 3. Fewer tables shorten the row of columns from six to four and leave the west arm's logic nearly as it is, so the west arm must keep about 3.0's rows. We also looked at three table columns in the south arm with the checkpoint and chooser column in the west arm. The box is then 80.46 um wide and 161.46 um tall, and a 24% notch leaves about 1,440 um\ :sup:`2` of west arm beside the macro column, 7% more than the arrangement below, in a strip about 14 um wide. It would also put the chooser and checkpoint pairs, which every table's hits and the training reach, across the arm corner from the tables, and 461 value pins on an edge 78 um long. We did not take it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - W
     - the core margin and a halo, four columns of 23.22 um with 2.16 um between them, a halo, the 2.16 um scan strip and the core margin, on the 0.54 um grid
     - 105.84 um
   * - Value strip
     - 3.0's 510.8 um\ :sup:`2` of value-strip cells on a south edge of 103.68 um between the core margins need 6.16 um of rows at 80%. The next macro grid point puts 6.48 um of rows there (671.8 um\ :sup:`2`)
     - 6.48 um
   * - H\ :sub:`y`
     - the core margin, the value strip and a halo to the first macro grid point (8.64 um), two stacked pairs of 68.58 um, a halo and the ``final_`` strip, on the grid
     - 80.46 um
   * - H
     - the largest height on the grid that keeps W x H under 13,000 um\ :sup:`2`
     - 122.58 um
   * - W\ :sub:`x`
     - the notch corner that gives the notch its least share, 24.05% rounded up to the grid, so that the west arm is as wide as the bounds allow
     - 31.86 um
   * - Box and notch
     -
     - 12,974 um\ :sup:`2` (27.6% less than 3.0), notch 42.12 um tall, 24.02% of the box
   * - L and utilization
     - 1,386.8 um\ :sup:`2` of synthesized cells and 4,494.3 um\ :sup:`2` of macros
     - 9,857.8 um\ :sup:`2`, 59.66%

The box is the target and the utilization follows, as in 3.0. ``flow/config_small.mk`` states 60%, and the floorplan check stops on a box over 13,000 um\ :sup:`2`, on a notch outside 24 to 27%, on a utilization more than 1 point from the plan and on a region over 80%.

Regions and rows
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Planned from 3.0
   * - West arm, 31.86 x 42.12 um above the tables
     - 1,293 um\ :sup:`2`
     - 3.0's 718.3 um\ :sup:`2` would fill 56%, and N = 3 removes two seeds from the crossings and the AHB-Lite slave and two tables from training
   * - Eight channels
     - 1,218 um\ :sup:`2`
     - 3.0's channels held 79 um\ :sup:`2` a table channel, about 630 um\ :sup:`2` for eight (52%)
   * - Value strip under the tables
     - 672 um\ :sup:`2`
     - 3.0's 510.8 um\ :sup:`2` would fill 76%, less about 290 of the 320 mask gates, which the fold change below removes
   * - Strip under the notch's horizontal edge
     - 98 um\ :sup:`2`
     - final_* port buffers and spill from the channels
   * - Whole L
     - 3,281 um\ :sup:`2`
     - the synthesized 1,386.8 um\ :sup:`2` fill 42%, about 57% with the tree, repair and hold buffers in the proportions of 3.0

The rows are counted as in the study of 3.0, which gives the foot of the full-width rows west of the notch corner to the west arm (the floorplan check gives them to the strip under the notch edge). The west arm keeps 103% of 3.0's rows for about the same logic, which is the margin of this box. Global placement keeps the density of 0.62 and the padding of 2.1 and 3.0.

Pins, value strip and clock root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep 1.0's order on each edge. The 461 value and flush pins spread over the south edge on M5, four tracks (0.192 um) apart from x = 8.80 to 97.12 um, beside the value strip, against seven tracks in 3.0. The west pins sit on M4 five tracks apart from y = 81.90 to 118.62 um, and the fetch pins on M5 nine tracks apart along the north edge of the west arm.

The clk_core sinks split into three regions: the west arm and two pairs of macro columns split at x = 51.84 um, each with the value strip below it. The taps come at the centres of their flops and macro clock gates, (15.9, 101.0), (26.8, 41.7) and (78.2, 41.3), and the root at the point of least Manhattan distance to the farthest tap, (35.0, 59.1), over the chooser pair. It lies 21.4 um below the notch's horizontal edge, close to the notch corner, and those edges abut TAGE and carry the final and tage pins, so they cannot take a clock. The nearest open point is the foot of the west pins, so the clock ports take the two lowest west pins (``CLOCK_PINS = low``), clk_core at y = 81.90 um, and the trunk from the port to the root is 56.7 um, against 117.2 um in 3.0. The tree, the register gate moves and the region balance are those of 3.0.

Spare cells follow the plan of the spare base with a 4 x 5 grid over the core box: 18 clusters of 18 cells (324 cells, 2.9% of the placed cells at the resize of run small-1, every register within 38.3 um of a cluster). The core grid is that of 3.0 drawn over the new outline.

Value fold
~~~~~~~~~~

The fold's valid bits were the worst class of 3.0, and the placed 4.0 netlist of 2.1's RTL showed the same structure: a valid bit through a buffer with a fan-out of 63, the mask gate and seven XNOR levels to the history register (+125.8 ps at placement with ideal clocks, against +122.5 ps for 3.0 at the same stage, ``runs/23_small.rst``). ``eco/06_value_fold.patch`` masks each operand's folded six bits by its valid bit instead of its 64 bits. The fold is an XOR, so the two are equal, which ``make small-fold-equiv`` proves by Yosys's equivalence passes against the history unit of 2.1. Each valid bit then drives six gates, three XOR levels from the history register. The patch goes into the 4.0 copy only.

RTL freeze
----------

The RTL is frozen at commit b9c9f60, with NUM_TABLES = 5. The outline fixed with it (177.12 x 162.00 um, notch above y = 83.16 um and right of x = 70.20 um) is replaced by the outline above, because its clusters could not reach 52% and its channels held no cells. The RTL is unchanged by this. Later RTL changes need a reason from a report, a review or a failing test.
