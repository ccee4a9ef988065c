Configuration transfer and PENDING
==================================

The patches in ``tests/cases/config_faults`` are two one-line faults of ``rtl/`` that show at the ports. ``held_copy.patch`` inverts the load condition of the held copy in ``vbp_cdc``, which then loads in every hclk cycle except the transfer's start, so a CTRL or SEED write made while a transfer is in flight goes with that transfer when the core takes it late enough. ``pending_read.patch`` leaves STATUS bit 2 undriven in ``vbp_ahb``, so PENDING reads 0. The trace bench and the other directed runs only poll STATUS until LOADED = 1 and PENDING = 0, which a PENDING stuck at 0 ends sooner, and none of them checks PENDING = 1. A directed run of its own covers both. The RTL is unchanged.

The directed run
----------------

``tests/directed/vbp_config_transfer_tb.sv`` drives vbp directly. It trains one block until branch 0 is a confident provider with a saturated chooser counter, and looks the block up in every core cycle from then on, with TAGE answering not taken. An enabled lookup then gives taken, override and confident 1, and a disabled one gives 0 on all three. The run checks the following:

- STATUS reads PENDING = 1 in the first read after hresetn is released, in a read right after the CTRL write that enables the predictor, and in a read right after the second write of each scenario.
- In 27 scenarios (three gaps of 0 to 2 idle hclk cycles, nine phases of the two clocks) ENABLE = 0 is written, then ENABLE = 1 with its data phase two to four hclk cycles later. The first transfer has started by then, so it carries 0 and the second write goes with the next one. The lookups from the first write to 16 cycles after the STATUS read that shows the configuration in force must hold exactly one run of disabled lookups, with none before the first write ended and none after that read.

``make config-transfer`` runs it at the periods of each source's design.json and again with clk_core at 4.0 ns against the 2.5 ns hclk, on ``rtl/`` and on the sources of 1.2, 2.2 (which 3.1 shares) and 4.1. All eight runs pass. A scenario at the specified periods on ``rtl/`` reads, one digit a lookup:

.. code-block:: text

   CONFIG_TRANSFER lookups gap 0 phase 0: second write 5.000 ns after the first, outputs 1111111111100000000000000000011111111111111111111111111111111
   CONFIG_TRANSFER 27 scenarios, 476 disabled lookups in all
   CONFIG_TRANSFER PASS

The faults
----------

``make config-transfer-faults`` applies each patch to a copy of ``rtl/`` and requires both runs to end on the FAIL summary with at least one failure of that fault's own check. The watchdog, a failure of the bench's set-up or a passing run fails the target. A self-test applies a patch that changes only a comment, which must make the target fail.

.. code-block:: text

   CONFIG_TRANSFER FAIL core_cycle=625 transfer: gap 0 phase 0: no lookup ran disabled, so the core never took ENABLE = 0, which the transfer under way at the second write carries
   CONFIG_TRANSFER FAIL core_cycle=29 pending: STATUS 00000500 in the first read after hresetn is released, PENDING is 0, expected 1
   config-transfer: run specified on fault_held_copy failed 8 times on its transfer check, as it should
   config-transfer: run slow_core on fault_held_copy failed 27 times on its transfer check, as it should
   config-transfer: run specified on fault_pending_read failed 7 times on its pending check, as it should
   config-transfer: run slow_core on fault_pending_read failed 8 times on its pending check, as it should
   config-transfer: the faults' check rejects a patch that changes only a comment

With the held-copy fault the core takes the second value in the first transfer only when it takes the transfer after the hclk edge that follows the second write. At the specified periods that happens only for writes two hclk cycles apart, and only in some phases.

.. list-table::
   :header-rows: 1

   * - clk_core period
     - Scenarios that fail with the held-copy fault
     - Run
   * - 1.111 ns (1.0 to 1.2)
     - 8 of 27, all with gap 0
     - ``make config-transfer-faults``
   * - 1.000 ns (2.0 to 4.1)
     - 2 of 27, gap 0 in phases 1 and 6
     - ``vvp -n build/config_transfer/fault_held_copy/sim.vvp +core_ns=1.0 +hclk_ns=2.5``, by hand
   * - 4.000 ns
     - 27 of 27
     - ``make config-transfer-faults``

The whole target takes about 13 s and runs in ``make ci``.

Not run
-------

- The run is not an extra bench of any sign-off configuration, so sign-off's mutants and coverage checks do not count it.
- It has run on the RTL only, not on a synthesized or routed netlist.
- The fault patches are for ``rtl/``. The mended copies carry the same ``vbp_cdc`` and ``vbp_ahb``, but no fault was applied to them.
