Interface
=========

VBP predicts the conditional branches of one 64-byte fetch block per clk_core cycle and trains on one retired block per cycle. This note fixes what is seen at the ports and in the AHB-Lite registers, cycle by cycle, so that a testbench or a reference model can be written from it alone. It describes release 2.1, and states the rules of releases 1.0, 1.1 and 2.0 beside each rule that changed. Release 2.0 is release 1.1 at 1.0 GHz, and 2.1 changes the 1.0 GHz configuration only. The sizing parameter NUM_TABLES (N below) is 5. Release 4.0 sets it to 3, as the section Three-table configuration lists. Cycle names count clk_core rising edges: an input "presented at t" is sampled at the edge that ends cycle t, and an output "at t+5" is driven by a register during cycle t+5.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk_core
     - in
     - 900 MHz (1.111 ns) in releases 1.0 and 1.1, 1.0 GHz (1.000 ns) in releases 2.0 and 2.1. Every port below except ``ahb_*`` and ``hresetn`` is synchronous to it.
   * - hclk
     - in
     - 400 MHz (2.5 ns) AHB-Lite clock, asynchronous to clk_core.
   * - core_rst_n
     - in
     - Active-low reset of the clk_core domain, synchronous to clk_core.
   * - hresetn
     - in
     - Active-low reset of the hclk domain, synchronous to hclk.

Both resets are sampled by every register of their domain at a rising edge. There is no reset synchronizer, so the first cycle after a reset is released accepts a transfer. Both clocks must run while their reset is asserted. Each domain sees the other's reset only as a status through a two-stage synchronizer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - fetch_valid
     - 1
     - in
     - A fetch block is presented.
   * - fetch_addr
     - [47:6]
     - in
     - Block address (64-byte aligned).
   * - fetch_id
     - [6:0]
     - in
     - The core's slot for the block (128 in flight).
   * - fetch_br_valid
     - [1:0]
     - in
     - Branch 0 and branch 1 of the block are conditional branches.
   * - fetch_br_offset0, fetch_br_offset1
     - [5:0]
     - in
     - Byte offset of each branch in the block.
   * - tage_valid
     - 1
     - in
     - TAGE answers for the block presented four cycles earlier. Low in that cycle when TAGE has no answer for the block.
   * - tage_taken
     - [1:0]
     - in
     - TAGE's direction per branch, read only while tage_valid is high.
   * - final_valid
     - 1
     - out
     - The final direction of a block is presented.
   * - final_id
     - [6:0]
     - out
     - fetch_id of that block.
   * - final_taken
     - [1:0]
     - out
     - Final direction per branch.
   * - final_override
     - [1:0]
     - out
     - The direction per branch is VBP's, not TAGE's.
   * - final_confident
     - [1:0]
     - out
     - VBP's provider entry is confident (see below).
   * - value_load_valid
     - [2:0]
     - in
     - value_load0..2 carry a load result.
   * - value_load0, value_load1, value_load2
     - [63:0]
     - in
     - Load results.
   * - value_cmp_valid
     - [1:0]
     - in
     - Compare pair 0 and pair 1 carry source operands.
   * - value_cmp0_a, value_cmp0_b, value_cmp1_a, value_cmp1_b
     - [63:0]
     - in
     - Compare source operands.
   * - flush_valid
     - 1
     - in
     - The core flushes after the block in slot flush_id.
   * - flush_id
     - [6:0]
     - in
     - Slot whose checkpointed history is restored.
   * - retire_valid
     - 1
     - in
     - A block retires.
   * - retire_id
     - [6:0]
     - in
     - Its slot.
   * - retire_addr
     - [47:6]
     - in
     - Its block address.
   * - retire_br_valid, retire_br_offset0, retire_br_offset1
     - [1:0], [5:0], [5:0]
     - in
     - Equal to the values presented with the block's fetch.
   * - retire_taken
     - [1:0]
     - in
     - Resolved direction per branch.
   * - retire_tage_taken
     - [1:0]
     - in
     - TAGE's direction per branch at prediction.
   * - ahb_hsel, ahb_haddr[7:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - 
     - in
     - AHB-Lite slave inputs (hclk).
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - 
     - out
     - AHB-Lite slave outputs (hclk).
   * - scan_en, test_mode, scan_in[11:0]
     - 
     - in
     - Scan shift enable, test mode and chain inputs.
   * - scan_out
     - [11:0]
     - out
     - Chain outputs.

Every output is driven by a register of its domain, except scan_out in shift mode. While final_valid is low, final_id, final_taken, final_override and final_confident are 0. For a branch whose fetch_br_valid bit is 0, its final_taken, final_override and final_confident bits are 0.

Prediction
----------

A block presented at t (fetch_valid high) gets its final direction at t+5:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - fetch_* sampled.
   * - t+1
     - Table and chooser indices are hashed from fetch_addr, the offsets, the value history and the seeds. The history used is the history register's value in cycle t+1.
   * - t+2
     - Table and chooser data of the block. The macros take the read address at the edge that ends t+1, so a write at that same edge is not seen, and a write at the end of r+3 is seen by blocks with t+1 at r+4 or later.
   * - t+4
     - tage_valid and tage_taken for the block are sampled. The checkpoint of the block is written.
   * - t+5
     - final_* carry the block's result.

For each valid branch b the provider is the highest-numbered table k (1..N) that hits, and the VBP direction is the top bit of the provider entry's counter. The seeds in force in cycle t+1 are used. A table hits when the predictor is enabled in cycle t+2, no clear is in progress in cycle t+1 or t+2, and the entry selected by the branch holds the block's tag for that table. Then

- weak_b = the provider's counter is 3 or 4
- override_b = provider exists and ((chooser counter_b >= 2 and not weak_b) or tage_valid is low)
- final_taken[b] = VBP direction if override_b, else TAGE's direction, which is tage_valid and tage_taken[b]
- final_override[b] = override_b
- final_confident[b] = provider exists, its useful bit is 1 and its counter is 0 or 7

This is the rule of release 2.1, which changes the 1.0 GHz configuration only. The 900 MHz configuration keeps the rule of 1.1. While TAGE answers, a provider whose counter is 3 or 4 leaves the branch to TAGE whatever the chooser counter holds. While TAGE does not answer, every branch with a provider follows VBP, weak or not. The counter tested is the one read with the provider's hit in t+2, which also gives the VBP direction and is the one checkpointed. The checkpoint, training and final_confident are as in 1.1.

Release 1.1 has override_b = provider exists and (chooser counter_b >= 2 or tage_valid is low), and release 2.0 keeps it. Release 1.0 has override_b = provider exists and chooser counter_b >= 2, so a branch without a TAGE answer and without a chooser counter of 2 or more is predicted not taken. The releases differ in two cases only, shown in the table below: a weak provider with a chooser counter of 2 or more while TAGE answers, and a provider with a chooser counter below 2 while TAGE does not answer.

The provider is the table hit above, not the checkpointed code. A clear that starts in t+3 or t+4 therefore leaves the block's hits, and its outputs, unchanged, although the block is checkpointed with code 7. An invalid branch, the block presented after a flush and a block looked up while the predictor is disabled have no provider.

.. list-table:: final_taken and final_override of branch b, by release
   :header-rows: 1

   * - Case
     - 1.0
     - 1.1 and 2.0
     - 2.1
   * - Provider with counter 0 to 2 or 5 to 7, chooser counter >= 2
     - VBP direction, 1
     - VBP direction, 1
     - VBP direction, 1
   * - Provider with counter 3 or 4, chooser counter >= 2, tage_valid high
     - VBP direction, 1
     - VBP direction, 1
     - tage_taken[b], 0
   * - Provider with counter 3 or 4, chooser counter >= 2, tage_valid low
     - VBP direction, 1
     - VBP direction, 1
     - VBP direction, 1
   * - Provider, chooser counter < 2, tage_valid high
     - tage_taken[b], 0
     - tage_taken[b], 0
     - tage_taken[b], 0
   * - Provider, chooser counter < 2, tage_valid low
     - 0, 0
     - VBP direction, 1
     - VBP direction, 1
   * - No provider
     - TAGE's direction, 0
     - TAGE's direction, 0
     - TAGE's direction, 0
   * - Branch not valid
     - 0, 0
     - 0, 0
     - 0, 0

Value history
-------------

The history H is 48 bits and resets to 0. Values presented at v are folded in cycle v+1 and shifted into H at the end of v+1:

- x = XOR of value_load<i> for each set bit i of value_load_valid, and of (value_cmp<j>_a XOR rotate_left(value_cmp<j>_b, 1)) for each set bit j of value_cmp_valid (x = 0 if none is set)
- chunk = fold(x, 6), the XOR of the eleven 6-bit fields x[5:0], x[11:6], ..., x[59:54] and {2'b00, x[63:60]} (fold is defined under Hashes)
- if any valid bit was set: H = {H[41:0], chunk}; otherwise H is unchanged

A flush changes this as described in the flush section. Table k uses the low L_k bits of H. For N = 5, L = 6, 12, 20, 32 and 48 (N = 3: 12, 24, 48; N = 4: 8, 16, 32, 48).

Hashes
------

All hashes use fold(x, w): the XOR of the consecutive w-bit fields of x starting at bit 0, the last one padded with zeros. The block address A is addr[47:6] (42 bits) and S_k is table k's 16-bit seed.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - index_k (9 bits)
     - fold(A, 9) XOR fold(H[L_k-1:0], 9) XOR S_k[8:0]. Bank = index_k[8:7], row = index_k[6:0].
   * - tag_k (12 bits)
     - t = fold(A, 12) XOR (fold(H[L_k-1:0], 11) << 1) XOR S_k[15:4]; tag_k = t, or 1 where t = 0. Tag 0 marks an empty entry, so a cleared entry never hits.
   * - entry_0, entry_1 (2 bits)
     - entry_0 = offset0[5:4]. entry_1 = offset1[5:4], with bit 0 inverted where it equals entry_0, so the two branches of a block never share an entry.
   * - chooser index (8 bits)
     - fold(A, 8). Bank = bit 7, row = bits [6:0].
   * - chooser counter_b (5 bits)
     - offset_b[5:1].

The same hashes are recomputed at retire from retire_addr, the retire offsets and the checkpointed history, with the seeds in force at retire.

Storage
-------

Each table has 4 banks of 128 rows of 64 bits. A row holds 4 entries, entry e in bits [16e+15:16e]: tag in [11:0], counter in [14:12], useful bit in [15]. The counter is 0 to 7 and predicts taken at 4 or more. The chooser has 2 banks of 128 rows, each row 32 two-bit counters, counter c in bits [2c+1:2c]. A chooser counter of 2 or more selects VBP.

The checkpoint holds 64 bits per slot: H in [47:0], then for branch 0 the provider code [50:48], counter [53:51] and chooser counter [55:54], and for branch 1 the same fields in [58:56], [61:59] and [63:62].

.. list-table::
   :header-rows: 1

   * - Provider code
     - Meaning at retire
   * - 0
     - No table hit. Allocates in table 1 on a misprediction.
   * - k = 1..N
     - Table k provided.
   * - 7
     - Train nothing for this branch.

A branch is checkpointed with code 7 when its fetch_br_valid bit is 0, when the predictor is disabled at t+2, when a clear is in progress in any of cycles t+2 to t+4, and for the block presented in the cycle after a flush. Codes N+1 to 6 are never written and train nothing.

A 128-bit checkpoint-valid vector guards the slots. It is reset by core reset and at the edge that begins every clear's first cycle. A checkpoint written at that edge is lost, and one written at the end of the clear's first cycle sets its bit. A slot's bit is cleared at the end of t+1 when a block is fetched into it (killed or not), and set when its checkpoint is written at the end of t+4. A flush reads its slot's bit in F+1 and a retire in r+1, the cycles in which their checkpoint copies take the address.

Flush
-----

A flush presented at F restores the checkpointed history of slot flush_id:

- Blocks presented from F-3 to F are killed. They give no final_valid and write no checkpoint. Older blocks are already past their checkpoint write and finish normally.
- The block presented at F+1 has no provider, so it gets TAGE's direction (0 where tage_valid is low), with override and confident 0, and is checkpointed with provider code 7 for both branches and with the history register's value in cycle F+3.
- H takes the restored history at the end of F+2: the slot's checkpointed history if its valid bit is set, otherwise 0.
- Values presented at F are dropped. Values presented at F+1 are folded onto the restored history at the end of F+2.
- A block presented at F+2 or later hashes with the restored history, so flush to the first prediction that uses it is 2 cycles.

Retire and training
-------------------

A retire presented at r reads its slot's checkpoint at r+1, computes the updates at r+2 with the seeds and ENABLE in force in cycle r+2, and writes the tables and the chooser at the end of r+3. Nothing is trained when the slot's valid bit is clear, the predictor is disabled at r+2, or a clear is in progress at r+2 or r+3. Otherwise, for each branch b with retire_br_valid[b] set and a provider code of 0 to N, with p the code, c the checkpointed counter, h the checkpointed chooser counter, d = c[2], T = retire_taken[b] and G = retire_tage_taken[b]:

- Provider update (p = 1..N): the counter in table p becomes c+1 (saturating at 7) if T, else c-1 (saturating at 0). The useful bit is written 1 if d = T and G != T, written 0 if d != T and G = T, and left alone otherwise. The tag is not written.
- Chooser update (p = 1..N and d != G): the chooser counter becomes h+1 (saturating at 3) if d = T, else h-1 (saturating at 0).
- Final direction for training: f = d if p = 1..N and h >= 2, else G. This is the prediction rule of 1.0, and 1.1, 2.0 and 2.1 train with it unchanged, so a weak provider that 2.1 leaves to TAGE still trains its chooser counter and useful bit on d. It enters only the allocation with p = 0, where it is G.

For a block that TAGE did not answer, G is the value that the core presents on retire_tage_taken, and training uses it as above. A core that presents 0 there, the direction that such a block gets without a provider, has allocation follow the direction that was predicted.
- Allocation: if (p = 1..N and d != T) or (p = 0 and f != T), and p+1 <= N, the entry in table p+1 is written whole: tag_(p+1), counter 4 if T else 3, useful 0.

Each table and the chooser take one masked write per retire, so the updates of both branches land in one cycle. Writes are blind: the new counter is computed from the checkpointed one, not from the table's current value.

Clear
-----

A clear writes zeros to every row of every table bank and chooser bank, one row per cycle, for 128 cycles. A lookup whose address is taken in the last cycle of a clear reads the row before it is cleared, which is why hits are also masked when the clear is in progress at t+1. One starts when core_rst_n is released, so that it is in progress in the 128 cycles that begin with the first cycle in which core_rst_n is high, and one runs for each CLEAR request. While a clear is in progress every hit is forced to miss, so TAGE's direction passes through, and nothing is trained. The clear has priority over training writes.

Event counters
--------------

Four 32-bit counters in the clk_core domain, reset by core reset, wrapping at 2^32:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - PREDICTED
     - Cycles with final_valid high.
   * - OVERRIDDEN
     - Set bits of final_override, which are 0 while final_valid is low.
   * - TRAINED
     - Retires that train at least one branch (a valid slot, enabled, no clear, and a valid branch with code 0 to N), counted in r+3.
   * - ALLOCATED
     - Entries allocated, counted in r+3.

AHB-Lite registers
------------------

The slave decodes ahb_haddr[7:2] and ignores ahb_haddr[1:0]. A transfer is accepted in its address phase when ahb_hsel, ahb_hready and ahb_htrans[1] are high, so SEQ is taken as NONSEQ and IDLE and BUSY are ignored. Only word transfers (ahb_hsize = 2) are supported. Any other size gets an ERROR response at any address, with no side effect. Reads complete with no wait state, and that ERROR response starts in the first data-phase cycle. Unmapped addresses read 0 and ignore writes with OKAY. Read data is sampled at the end of the address phase and driven in the data phase, so a read whose address phase falls in the data phase of a write to the same register returns the new value. ahb_hrdata is 0 outside read data phases.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] ENABLE. Other bits read 0.
   * - 0x04
     - CLEAR
     - WO
     - 
     - Writing 1 to bit 0 clears the tables and the chooser. Reads return 0.
   * - 0x08
     - SNAPSHOT
     - WO
     - 
     - Writing 1 to bit 0 copies the four event counters into COUNT registers. Reads return 0.
   * - 0x0C
     - STATUS
     - RO
     - 
     - [0] CORE_RESET: the core domain is in reset, or has left it and the hclk side has not yet seen that (synchronized). [1] LOADED: the core holds a configuration (synchronized). [2] PENDING: the register file was written since the last transfer started, or a transfer is in flight. [11:8] NUM_TABLES.
   * - 0x10 + 4(k-1)
     - SEED_k, k = 1..N
     - RW
     - 0
     - [15:0] seed of table k. Other bits read 0.
   * - 0x30, 0x34, 0x38, 0x3C
     - COUNT_PREDICTED, COUNT_OVERRIDDEN, COUNT_TRAINED, COUNT_ALLOCATED
     - RO
     - 0
     - Values of the last completed snapshot.

Configuration
~~~~~~~~~~~~~

CTRL and SEED writes complete with OKAY with no wait state. The configuration (ENABLE and the N seeds) reaches the core domain by a transfer: the hclk side copies the register file into a held register, raises a request level, and waits for the acknowledge level. The core domain takes the held register as a whole and sets a LOADED level, which only its reset clears. A transfer starts whenever no transfer is in flight and either the register file was written since the last transfer started or LOADED reads 0. The core's copy is therefore always one that the register file held, and it is sent again after every core reset, however short. A write during a transfer is sent by the next transfer. Software that needs a configuration in force waits until STATUS reads LOADED = 1 and PENDING = 0. The cycle in which the core domain takes it is otherwise free: after the write's data phase, and, with no core reset in between, no later than the end of the address phase of the first STATUS read that follows the write's data phase and returns LOADED = 1 and PENDING = 0. Changing a seed while the tables hold entries leaves them aliased: software clears the tables after a seed change.

In the core domain ENABLE and the seeds reset to 0 with core_rst_n. The held register has no reset, so a reset of either domain never changes it while the other side takes it.

Clear and snapshot requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to CLEAR or SNAPSHOT always takes one wait state, because bit 0 is known only in the data phase. A write of 0 then completes with OKAY and does nothing. A write of 1 holds ahb_hreadyout low until the core domain has finished the request: the clear's last row is written, or the counters are copied into the held snapshot and then into the COUNT registers. It then completes with OKAY. The cycle in which a requested clear starts, or the counters are copied, is free between the write's data phase and the OKAY. A clear starts after any clear in progress has ended, and runs a whole clear of its own. If CORE_RESET is set when the request is made, or becomes set before it finishes, the transfer ends with an ERROR response and the request is withdrawn. If the acknowledge and CORE_RESET are seen in the same hclk cycle, the request completes with OKAY. A clear whose request was withdrawn by an hclk reset still runs to its end, and the next CLEAR gets a whole clear of its own. A failed SNAPSHOT leaves the COUNT registers unchanged, and they reset to 0 with hresetn.

The ERROR response is the usual two cycles: ahb_hresp high with ahb_hreadyout low, then both high.

Resets of one domain
--------------------

- core_rst_n low. fetch_*, retire_*, flush_* and value_* are ignored and final_valid is low. The hclk register file keeps its contents. A CLEAR or SNAPSHOT transfer in wait ends with ERROR. When the reset is released the history, counters, valid vector and core configuration are at their reset values, a clear runs for 128 cycles, and the hclk side sends the configuration again because LOADED is 0. The configuration is in force again within 50 clk_core cycles of the release, before the clear ends.
- hresetn low. From the first hclk edge that samples it low, ahb_hreadyout is high, ahb_hresp is low, ahb_hrdata is 0, and no transfer is accepted. The core domain keeps predicting with its copy of the configuration and ignores the request levels while the hclk reset status is set. When hresetn is released the register file holds its reset values and PENDING reads 1. The hclk side waits until the core domain has seen its reset status rise and fall (5 to 8 hclk cycles) before it starts a transfer or a request, so a CLEAR or SNAPSHOT written in that window waits. The configuration is then sent again, so the predictor is disabled until software enables it.
- The core reset status is held set on the hclk side until the hclk side has seen it and dropped every request, so a core reset of any length shows in CORE_RESET and ends a waiting CLEAR or SNAPSHOT with ERROR. A request made just after core_rst_n rises may therefore get ERROR.
- Scan shift leaves random data in the registers, so leaving test mode needs a core reset and an hclk reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Prediction read and training write of one row in one cycle
     - The read returns the old row.
   * - Flush and retire in one cycle, of different slots or of one slot
     - Independent. Each reads its own checkpoint copy.
   * - Flush or retire, after a core reset, of a block fetched before it
     - Legal. The slot's valid bit is clear, so the flush restores a zero history and the retire trains nothing.
   * - Both branches of a block in one 16-byte entry class
     - Branch 1 uses the neighbouring entry. Its chooser counter differs because the offsets differ in bits [5:1].
   * - Fetch during a clear
     - Final is TAGE's direction (tage_valid and tage_taken), override and confident 0, checkpoint codes 7.
   * - TAGE gives no answer (tage_valid low in t+4)
     - 1.1, 2.0 and 2.1: each valid branch with a provider takes VBP's direction with override 1, the others are not taken. 1.0: not taken unless the chooser selects VBP.
   * - Retire of a slot whose valid bit is clear
     - Trains nothing.
   * - Flush of a slot whose valid bit is clear
     - Restores a zero history.
   * - Flush at F and flush at F+1
     - The second restore wins. The block presented at F+1 is killed.
   * - Back-to-back configuration writes
     - Both complete at once. The core takes either the first value and then the last, or the last only.
   * - CLEAR or SNAPSHOT with the core domain in reset
     - ERROR.
   * - Configuration write with the core domain in reset
     - OKAY. Sent when the core leaves reset.
   * - Request levels while hclk is in reset
     - Ignored by the core domain.

Obligations of the core
-----------------------

The testbench asserts these, and the outcome is undefined where one is broken.

- tage_valid is high only in cycle t+4 of a block presented at t. From 1.1 on it may be low in that cycle, when TAGE has no answer for the block. Release 1.0 requires it high in cycle t+4 of each block.
- A flush or retire names a block no earlier than six cycles after its fetch, and names a block that was fetched and not killed.
- After a flush at F the core presents the redirected block at F+1 or later.
- A retire presents the fetch_br_valid and offsets of the block's fetch. When both branches are valid, fetch_br_offset1 >= fetch_br_offset0 + 2.
- At most 128 blocks are in flight, so a slot is not fetched again before its block retires or is flushed away.
- Once released, core_rst_n stays high for at least 16 clk_core cycles before it is asserted again. Two core resets closer than that, with an AHB request between them, could let the core domain serve a request that the hclk side has already ended with ERROR.

Test mode
---------

scan_en shifts the 12 chains and turns on every clock gate. test_mode holds every macro write enable low. The checkpoint-valid bits are not held, so a flush in test mode can restore a slot's older checkpoint. Chains 0 to 10 hold clk_core registers and chain 11 the hclk registers. ASAP7 scan flops have QN only, so every stage inverts.

Port timing
-----------

Budgets count from the mean clock arrival at the registers. At 1.0 GHz each clk_core budget keeps its share of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max), 900 MHz and 1.0 GHz
     - Output delay (max), 900 MHz and 1.0 GHz
   * - tage_*
     - clk_core
     - 390 ps, 350 ps
     - 
   * - final_*
     - clk_core
     - 
     - 390 ps, 350 ps
   * - fetch_*
     - clk_core
     - 445 ps, 400 ps
     - 
   * - retire_*
     - clk_core
     - 555 ps, 500 ps
     - 
   * - value_*, flush_*
     - clk_core
     - 610 ps, 550 ps
     - 
   * - core_rst_n
     - clk_core
     - 610 ps, 550 ps
     - 
   * - ahb_*, hresetn
     - hclk
     - 1.0 ns
     - 1.0 ns
   * - scan_in, scan_out (func)
     - clk_core for chains 0 to 10, hclk for chain 11
     - 555 ps, and 500 ps for chains 0 to 10 at 1.0 GHz
     - 555 ps, and 500 ps for chains 0 to 10 at 1.0 GHz
   * - scan_in, scan_out (shift)
     - clk_core for chains 0 to 10, hclk for chain 11, both at 10 ns
     - 2.5 ns
     - 2.5 ns

In 1.1 tage_valid feeds final_override as well as final_taken. Of the 686 ps between the tage_* budget and the capture edge less setup uncertainty, the path from tage_valid through the select into final_taken uses 365 ps of logic after the port buffer and 26.5 ps of setup, and leaves 253.5 ps of slack at SS with 5% OCV. The path into final_override leaves 436.6 ps and tage_taken into final_taken 298.9 ps (run eco1-dev, ``runs/12_eco_1_1.rst``). Under the model's constraints, with no driver on the port, the smallest tage_* setup slack is 258.8 ps in 1.1, was 334.8 ps in 1.0, and is 269.5 ps at 1.0 GHz with 615 ps between the budget and the edge (run grade-2, ``runs/15_grade_1000.rst``).

Minimum delays are 0. In shift mode the functional ports keep their functional delays against the 10 ns clocks. The reset controller of the core sits across the core like the flush source, so core_rst_n gets the flush budget. The scan budgets give the tester a quarter of the shift period on each side.

Every input is driven by a BUFx4_ASAP7_75t_R, standing for the neighbouring block's port driver, and every output drives 4 fF, a short wire into one gate.

Three-table configuration
-------------------------

Release 4.0 is release 2.1 with N = 3. Every rule above holds with N = 3 in place of 5, and nothing else changes: the ports, their timing at 1.0 GHz, the prediction rule of 2.1, the checkpoint layout, the clear and the register map. This section lists what the smaller N makes visible.

.. list-table::
   :header-rows: 1

   * - Item
     - N = 5 (2.1)
     - N = 3 (4.0)
   * - History lengths L_1 .. L_N
     - 6, 12, 20, 32, 48
     - 12, 24, 48
   * - Table macros (4 per table)
     - 20
     - 12
   * - STATUS[11:8]
     - 5
     - 3
   * - STATUS after configuration (LOADED = 1, PENDING = 0)
     - 0x0000_0502
     - 0x0000_0302
   * - SEED registers
     - SEED_1 to SEED_5 at 0x10 to 0x20
     - SEED_1 to SEED_3 at 0x10, 0x14 and 0x18
   * - Provider codes written to the checkpoint
     - 0 to 5 and 7
     - 0 to 3 and 7
   * - Codes that train (TRAINED counts these)
     - 0 to 5
     - 0 to 3

At N = 3 the offsets 0x1C and 0x20, which hold SEED_4 and SEED_5 at N = 5, are unmapped like every other free offset. A read returns 0 with OKAY. A write completes with OKAY and no wait state and changes nothing: the seeds, CTRL and PENDING keep their values and no configuration transfer starts.

.. list-table:: Provider codes at retire, N = 3
   :header-rows: 1

   * - Code
     - Meaning at retire
   * - 0
     - No table hit. Allocates in table 1 on a misprediction.
   * - 1, 2
     - Table 1 or 2 provided. Allocates in table 2 or 3 on a misprediction by the provider.
   * - 3
     - Table 3 provided. Never allocates, as no longer table exists.
   * - 4, 5, 6
     - Never written. Train nothing.
   * - 7
     - Train nothing.

Table 1 hashes 12 bits of history at N = 3 against 6 at N = 5, so it separates the last two value chunks rather than the last one.
