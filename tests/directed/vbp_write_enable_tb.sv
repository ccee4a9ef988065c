`timescale 1ns/1ps

module vbp_write_enable_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_SNAPSHOT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SEED = 8'h10;
  localparam logic [7:0] REG_COUNT_TRAINED = 8'h38;
  localparam logic [7:0] REG_COUNT_ALLOCATED = 8'h3C;
  localparam int CLEAR_ROWS = 128;

  // BLOCK
  // One block with one valid branch at offset 25, looked up and retired again and again. The history stays 0
  // and every seed is 0, so the valid branch names one entry per table and chooser counter 12 throughout.
  localparam logic [41:0] BLOCK = 42'h2b7e151628a;
  localparam logic [5:0] VALID_OFFSET = 6'd25;
  localparam logic VALID_TAKEN = 1'b1;
  localparam logic VALID_TAGE = 1'b0;

  localparam int SCENARIOS = 16;
  localparam int ROUNDS = 8;
  localparam int ROUND_CYCLES = 12;
  localparam int RETIRE_DELAY = 7;
  localparam int CYCLES = 32768;
  localparam int MAX_ERRORS = 200;

  int num_tables = 5;  // read from STATUS after each reset

  // SCENARIOS
  // Bit 3 picks the valid branch, bit 2 flips bit 0 of the other branch's offset, bits 1 and 0 give the other
  // branch's retire_taken and retire_tage_taken bits. The other branch keeps bits [5:1] of the valid offset,
  // so both branches select one chooser counter.
  function automatic int valid_branch(input int scenario);
    return scenario / 8;
  endfunction

  function automatic logic [5:0] other_offset(input int scenario);
    return (scenario / 4) % 2 == 0 ? VALID_OFFSET : VALID_OFFSET ^ 6'd1;
  endfunction

  function automatic logic other_taken(input int scenario);
    return 1'((scenario / 2) % 2);
  endfunction

  function automatic logic other_tage(input int scenario);
    return 1'(scenario % 2);
  endfunction

  // USEFUL BIT SCENARIOS
  // Two scenarios per table follow the 16 above. The branch at VALID_OFFSET becomes the confident provider in
  // table useful_table(scenario), then mispredicts as branch useful_branch(scenario) while TAGE agrees with
  // it, which must leave its useful bit set. It is fetched either as branch 0, with branch 1 invalid at offset
  // 41, or as branch 1, with branch 0 invalid at offset 9. Both forms name entry 1 of every table and chooser
  // counter 12, so one reference state follows it through both.
  localparam logic [5:0] FORM0_OTHER_OFFSET = 6'd41;
  localparam logic [5:0] FORM1_OTHER_OFFSET = 6'd9;
  localparam logic [15:0] HIDING_SEED = 16'h0100;

  function automatic int useful_table(input int scenario);
    return (scenario - SCENARIOS) / 2 + 1;
  endfunction

  function automatic int useful_branch(input int scenario);
    return (scenario - SCENARIOS) % 2;
  endfunction

  // Offsets of a block that holds the branch as branch VALID, as {offset1, offset0}.
  function automatic logic [11:0] form_offsets(input int valid);
    return valid == 0 ? {FORM0_OTHER_OFFSET, VALID_OFFSET} : {VALID_OFFSET, FORM1_OTHER_OFFSET};
  endfunction

  // SHARED ROW SCENARIOS
  // Two more scenarios per table. OTHER_BLOCK has the index of BLOCK and the inverse of its tag in every
  // table, because their difference folds to 0 over 9 bits and to 12'hfff over 12 bits. Its branch 0 becomes
  // the confident provider in table shared_table(scenario). BLOCK then trains up to that table in the form of
  // the first 16 scenarios, whose invalid branch shared_branch(scenario) names the entry of the other block's
  // branch, and that branch must still be confident afterwards.
  localparam logic [41:0] OTHER_BLOCK = BLOCK ^ 42'h38fc7;

  function automatic int shared_table(input int scenario);
    return (scenario - SCENARIOS) / 2 - num_tables + 1;
  endfunction

  function automatic int shared_branch(input int scenario);
    return (scenario - SCENARIOS) % 2;
  endfunction

  // BLOCK holds both branches at VALID_OFFSET, so branch 0 names entry 1 and branch 1 moves to entry 0. The
  // other block's branch 0 sits in the entry that the invalid branch names, with its branch 1 invalid at 41.
  function automatic logic [5:0] other_block_offset(input int scenario);
    return shared_branch(scenario) == 1 ? FORM1_OTHER_OFFSET : VALID_OFFSET;
  endfunction

  function automatic string scenario_text(input int scenario);
    int valid;
    if (scenario >= SCENARIOS + 2 * num_tables) begin
      return $sformatf("scenario %0d (other block's offset %0d confident in table %0d, block's invalid branch %0d names its entry)",
                       scenario, other_block_offset(scenario), shared_table(scenario), shared_branch(scenario));
    end
    if (scenario >= SCENARIOS) begin
      return $sformatf("scenario %0d (offset %0d confident in table %0d, mispredicted as branch %0d while TAGE agrees)",
                       scenario, VALID_OFFSET, useful_table(scenario), useful_branch(scenario));
    end
    valid = valid_branch(scenario);
    return $sformatf("scenario %0d (branch %0d valid at offset %0d, branch %0d invalid at offset %0d, retire_taken %b, retire_tage_taken %b)",
                     scenario, valid, VALID_OFFSET, 1 - valid, other_offset(scenario), other_taken(scenario),
                     other_tage(scenario));
  endfunction

  // Places the valid branch's bit and the invalid branch's bit of a two-bit port.
  function automatic logic [1:0] branch_pair(input int valid, input logic valid_bit, input logic other_bit);
    return valid == 0 ? {other_bit, valid_bit} : {valid_bit, other_bit};
  endfunction

  // PORTS
  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         fetch_valid;
  logic [47:6]  fetch_addr;
  logic [6:0]   fetch_id;
  logic [1:0]   fetch_br_valid;
  logic [5:0]   fetch_br_offset0;
  logic [5:0]   fetch_br_offset1;
  logic         tage_valid;
  logic [1:0]   tage_taken;
  logic         final_valid;
  logic [6:0]   final_id;
  logic [1:0]   final_taken;
  logic [1:0]   final_override;
  logic [1:0]   final_confident;
  logic [2:0]   value_load_valid = '0;
  logic [63:0]  value_load0 = '0;
  logic [63:0]  value_load1 = '0;
  logic [63:0]  value_load2 = '0;
  logic [1:0]   value_cmp_valid = '0;
  logic [63:0]  value_cmp0_a = '0;
  logic [63:0]  value_cmp0_b = '0;
  logic [63:0]  value_cmp1_a = '0;
  logic [63:0]  value_cmp1_b = '0;
  logic         flush_valid = 1'b0;
  logic [6:0]   flush_id = '0;
  logic         retire_valid;
  logic [6:0]   retire_id;
  logic [47:6]  retire_addr;
  logic [1:0]   retire_br_valid;
  logic [5:0]   retire_br_offset0;
  logic [5:0]   retire_br_offset1;
  logic [1:0]   retire_taken;
  logic [1:0]   retire_tage_taken;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  vbp dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.05;
    forever #1.25 hclk = ~hclk;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("WRITE_ENABLE FAIL watchdog: the run did not finish by %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ERRORS
  int errors = 0;
  int core_cycle = 0;
  int scenario = 0;
  int scenario_errors = 0;

  task automatic fail(input string message);
    errors++;
    scenario_errors++;
    $display("WRITE_ENABLE FAIL core_cycle=%0d %s", core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("WRITE_ENABLE FAIL %0d mismatches, stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // REFERENCE STATE
  // Entry k of a subject holds its branch's entry of table k. Present means that it holds its block's tag.
  // Subject 0 is the valid branch of BLOCK and subject 1 the branch of OTHER_BLOCK.
  int          subject = 0;
  bit          entry_present [0:1][1:7];
  logic [2:0]  entry_counter [0:1][1:7];
  logic        entry_useful [0:1][1:7];
  logic [1:0]  chooser_counter [0:1];
  int          allocations;

  task automatic clear_reference;
    for (int s = 0; s < 2; s++) begin
      for (int k = 1; k <= 7; k++) begin
        entry_present[s][k] = 1'b0;
        entry_counter[s][k] = '0;
        entry_useful[s][k] = 1'b0;
      end
      chooser_counter[s] = '0;
    end
    subject = 0;
    allocations = 0;
  endtask

  // Provider code, counter, useful bit and chooser counter, as {code, counter, useful, chooser}.
  function automatic logic [8:0] lookup();
    logic [8:0] state;
    state = {3'd0, 3'd0, 1'b0, chooser_counter[subject]};
    for (int k = 1; k <= num_tables; k++) begin
      if (entry_present[subject][k]) begin
        state[8:2] = {3'(k), entry_counter[subject][k], entry_useful[subject][k]};
      end
    end
    return state;
  endfunction

  // The rule of 2.1 for a valid branch, as {final_taken, final_override, final_confident}. The rule of 1.1
  // differs only for a weak provider with a chooser counter of 2 or more, so it is returned beside it.
  function automatic logic [5:0] branch_outputs(input logic [8:0] state, input logic answer,
                                                input logic tage_direction);
    bit provided;
    bit weak_provider;
    bit override;
    bit override_before;
    bit confident;
    provided = state[8:6] != 3'd0;
    weak_provider = state[5:3] == 3'd3 || state[5:3] == 3'd4;
    override = provided && ((state[1:0] >= 2'd2 && !weak_provider) || !answer);
    override_before = provided && (state[1:0] >= 2'd2 || !answer);
    confident = provided && state[2] && (state[5:3] == 3'd0 || state[5:3] == 3'd7);
    return {override ? state[5] : answer & tage_direction, override, confident,
            override_before ? state[5] : answer & tage_direction, override_before, confident};
  endfunction

  task automatic train(input logic [8:0] state, input logic taken, input logic tage);
    int provider;
    logic [2:0] counter;
    logic [1:0] chooser;
    logic direction;
    logic final_direction;
    provider = int'(state[8:6]);
    counter = state[5:3];
    chooser = state[1:0];
    direction = counter[2];

    // Provider counter and useful bit
    if (provider >= 1) begin
      if (taken) begin
        entry_counter[subject][provider] = counter == 3'd7 ? counter : counter + 3'd1;
      end else begin
        entry_counter[subject][provider] = counter == 3'd0 ? counter : counter - 3'd1;
      end
      if (direction == taken && tage != taken) begin
        entry_useful[subject][provider] = 1'b1;
      end else if (direction != taken && tage == taken) begin
        entry_useful[subject][provider] = 1'b0;
      end
    end

    // Chooser counter
    if (provider >= 1 && direction != tage) begin
      if (direction == taken) begin
        chooser_counter[subject] = chooser == 2'd3 ? chooser : chooser + 2'd1;
      end else begin
        chooser_counter[subject] = chooser == 2'd0 ? chooser : chooser - 2'd1;
      end
    end

    // Allocation
    final_direction = provider >= 1 && chooser >= 2'd2 ? direction : tage;
    if (((provider >= 1 && direction != taken) || (provider == 0 && final_direction != taken)) &&
        provider + 1 <= num_tables) begin
      entry_present[subject][provider + 1] = 1'b1;
      entry_counter[subject][provider + 1] = taken ? 3'd4 : 3'd3;
      entry_useful[subject][provider + 1] = 1'b0;
      allocations++;
    end
  endtask

  // PLANNED TRAFFIC, BY CORE CYCLE
  bit core_reset_hold = 1'b1;
  int outputs_checked_from = CYCLES;
  event cycle_done;

  bit          fetch_planned [0:CYCLES-1];
  logic [6:0]  fetch_slot [0:CYCLES-1];
  int          fetch_round [0:CYCLES-1];
  logic [8:0]  fetch_state [0:CYCLES-1];
  logic [5:0]  fetch_expected [0:CYCLES-1];
  bit          retire_planned [0:CYCLES-1];
  logic [6:0]  retire_slot [0:CYCLES-1];
  string       round_outputs;

  // Block inputs by slot
  logic [41:0] slot_address [0:127];
  int          slot_branch [0:127];   // the valid branch
  logic [11:0] slot_offsets [0:127];  // {offset1, offset0}
  logic [1:0]  slot_taken [0:127];
  logic [1:0]  slot_tage [0:127];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      fetch_planned[cycle] = 1'b0;
      retire_planned[cycle] = 1'b0;
    end
  end

  // CORE CYCLE
  // Inputs change at the falling edge. Outputs read there belong to the cycle whose inputs are driven next.
  always @(negedge clk_core) begin
    if (core_cycle >= 5 && fetch_planned[core_cycle - 5]) begin
      check_block(core_cycle - 5);
    end else if (core_cycle >= outputs_checked_from &&
                 {final_valid, final_id, final_taken, final_override, final_confident} !== '0) begin
      fail($sformatf("no block fetched in cycle %0d, but final valid/id/taken/override/confident %b/%h/%b/%b/%b",
                     core_cycle - 5, final_valid, final_id, final_taken, final_override, final_confident));
    end

    core_rst_n = !core_reset_hold;
    fetch_valid = 1'b0;
    fetch_addr = '0;
    fetch_id = '0;
    fetch_br_valid = '0;
    fetch_br_offset0 = '0;
    fetch_br_offset1 = '0;
    tage_valid = 1'b0;
    tage_taken = '0;
    retire_valid = 1'b0;
    retire_id = '0;
    retire_addr = '0;
    retire_br_valid = '0;
    retire_br_offset0 = '0;
    retire_br_offset1 = '0;
    retire_taken = '0;
    retire_tage_taken = '0;

    if (core_cycle < CYCLES && fetch_planned[core_cycle]) begin
      fetch_valid = 1'b1;
      fetch_id = fetch_slot[core_cycle];
      fetch_addr = slot_address[fetch_id];
      fetch_br_valid = branch_pair(slot_branch[fetch_id], 1'b1, 1'b0);
      {fetch_br_offset1, fetch_br_offset0} = slot_offsets[fetch_id];
    end
    // TAGE gives the invalid branch the TAGE direction that it retires with, which must not reach the outputs.
    if (core_cycle >= 4 && fetch_planned[core_cycle - 4]) begin
      tage_valid = 1'b1;
      tage_taken = slot_tage[fetch_slot[core_cycle - 4]];
    end
    if (core_cycle < CYCLES && retire_planned[core_cycle]) begin
      retire_valid = 1'b1;
      retire_id = retire_slot[core_cycle];
      retire_addr = slot_address[retire_id];
      retire_br_valid = branch_pair(slot_branch[retire_id], 1'b1, 1'b0);
      {retire_br_offset1, retire_br_offset0} = slot_offsets[retire_id];
      retire_taken = slot_taken[retire_id];
      retire_tage_taken = slot_tage[retire_id];
    end

    core_cycle++;
    -> cycle_done;
  end

  // Returns in cycle CYCLE, just after its inputs are driven.
  task automatic wait_cycle(input int cycle);
    while (core_cycle <= cycle) begin
      @(cycle_done);
    end
  endtask

  // OUTPUT CHECK
  function automatic string outputs_text(input logic [2:0] outputs);
    return $sformatf("taken %b override %b confident %b", outputs[2], outputs[1], outputs[0]);
  endfunction

  task automatic check_block(input int cycle);
    int valid;
    logic [2:0] actual [0:1];
    logic [2:0] expected [0:1];
    logic [8:0] state;
    valid = slot_branch[fetch_slot[cycle]];
    state = fetch_state[cycle];
    for (int b = 0; b < 2; b++) begin
      actual[b] = {final_taken[b], final_override[b], final_confident[b]};
      expected[b] = b == valid ? fetch_expected[cycle][5:3] : 3'b000;
    end
    round_outputs = $sformatf("%s %b%b%b", round_outputs, actual[valid][2], actual[valid][1], actual[valid][0]);

    if (final_valid !== 1'b1 || final_id !== fetch_slot[cycle]) begin
      fail($sformatf("%s round %0d: final_valid %b final_id %h, expected 1 and %h", scenario_text(scenario),
                     fetch_round[cycle], final_valid, final_id, fetch_slot[cycle]));
    end else if (actual[valid] !== expected[valid] || actual[1 - valid] !== expected[1 - valid]) begin
      fail($sformatf("%s round %0d: provider %0d, counter %0d, useful %b, chooser %0d; valid branch %s, expected %s; invalid branch %s, expected %s",
                     scenario_text(scenario), fetch_round[cycle], state[8:6], state[5:3], state[2], state[1:0],
                     outputs_text(actual[valid]), outputs_text(expected[valid]), outputs_text(actual[1 - valid]),
                     outputs_text(expected[1 - valid])));
    end
  endtask

  // AHB-LITE MASTER
  // Inputs change 0.3 ns after the hclk rising edge and outputs are read at the falling edge.
  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic response, output logic [31:0] read_data);
    @(posedge hclk);
    #0.3;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? data : '0;
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    response = ahb_hresp;
    read_data = ahb_hrdata;
  endtask

  task automatic write_okay(input logic [7:0] address, input logic [31:0] data);
    logic response;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, response, unused);
    if (response !== 1'b0) begin
      fail($sformatf("AHB write of %h to %h: no OKAY", data, address));
    end
  endtask

  task automatic read_okay(input logic [7:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, '0, response, data);
    if (response !== 1'b0) begin
      fail($sformatf("AHB read of %h: no OKAY", address));
    end
  endtask

  // Polls STATUS until the configuration is in force in the core domain.
  task automatic wait_loaded;
    int polls;
    logic [31:0] status;
    polls = 0;
    do begin
      read_okay(REG_STATUS, status);
      polls++;
    end while ((status[1] !== 1'b1 || status[2] !== 1'b0) && polls < 200);
    if (status !== {20'h0, 4'(num_tables), 8'h02}) begin
      fail($sformatf("STATUS %h after configuration, expected %h", status, {20'h0, 4'(num_tables), 8'h02}));
    end
  endtask

  // RESET AND CONFIGURATION
  // Both domains are reset, so every scenario starts from cleared tables, event counters and registers.
  task automatic reset_and_configure;
    int release_cycle;
    logic [31:0] status;

    core_reset_hold = 1'b1;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (12) @(cycle_done);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    core_reset_hold = 1'b0;
    @(cycle_done);
    release_cycle = core_cycle - 1;
    if (outputs_checked_from == CYCLES) begin
      outputs_checked_from = release_cycle + 6;
    end

    read_okay(REG_STATUS, status);
    num_tables = int'(status[11:8]);
    if (num_tables < 3 || num_tables > 5) begin
      $display("WRITE_ENABLE FAIL core_cycle=%0d STATUS %h gives %0d tables, expected 3 to 5", core_cycle, status,
               num_tables);
      $display("BENCH FAIL");
      $finish;
    end
    for (int k = 1; k <= num_tables; k++) begin
      write_okay(REG_SEED + 8'(4 * (k - 1)), 32'h0);
    end
    write_okay(REG_CTRL, 32'h1);
    wait_loaded();

    // The clear that follows the core reset runs for 128 cycles.
    wait_cycle(release_cycle + CLEAR_ROWS + 8);
  endtask

  // ROUND PLAN
  // A round fetches the block at t, answers for it at t+4 and retires it at t+7. The next fetch comes five
  // cycles after the retire, so its lookup sees the retire's writes.
  task automatic plan_round(input int fetch_cycle, input int round, input logic [41:0] address, input int valid,
                            input logic [11:0] offsets, input logic [1:0] taken, input logic [1:0] tage);
    logic [8:0] state;
    logic [5:0] outputs;
    state = lookup();
    outputs = branch_outputs(state, 1'b1, tage[valid]);
    if (outputs[5:3] != outputs[2:0]) begin
      $display("WRITE_ENABLE FAIL plan: round %0d meets a case where the rules of 1.1 and 2.1 differ", round);
      $display("BENCH FAIL");
      $finish;
    end
    slot_address[round] = address;
    slot_branch[round] = valid;
    slot_offsets[round] = offsets;
    slot_taken[round] = taken;
    slot_tage[round] = tage;
    fetch_planned[fetch_cycle] = 1'b1;
    fetch_slot[fetch_cycle] = 7'(round);
    fetch_round[fetch_cycle] = round;
    fetch_state[fetch_cycle] = state;
    fetch_expected[fetch_cycle] = outputs;
    train(state, taken[valid], tage[valid]);
    retire_planned[fetch_cycle + RETIRE_DELAY] = 1'b1;
    retire_slot[fetch_cycle + RETIRE_DELAY] = 7'(round);
  endtask

  // EVENT COUNTERS AND SCENARIO RESULT
  task automatic finish_scenario(input int rounds);
    logic [31:0] trained;
    logic [31:0] allocated;

    write_okay(REG_SNAPSHOT, 32'h1);
    read_okay(REG_COUNT_TRAINED, trained);
    read_okay(REG_COUNT_ALLOCATED, allocated);
    if (trained !== 32'(rounds) || allocated !== 32'(allocations)) begin
      fail($sformatf("%s: COUNT_TRAINED %0d COUNT_ALLOCATED %0d, expected %0d and %0d", scenario_text(scenario),
                     trained, allocated, rounds, allocations));
    end

    if (scenario_errors == 0) begin
      $display("WRITE_ENABLE ok %s, %0d tables: valid branch taken/override/confident by round%s", scenario_text(scenario),
               num_tables, round_outputs);
    end else begin
      $display("WRITE_ENABLE FAIL %s: %0d mismatches, by round%s", scenario_text(scenario), scenario_errors,
               round_outputs);
    end
  endtask

  // ONE SCENARIO
  task automatic run_scenario;
    int start;
    int valid;

    scenario_errors = 0;
    reset_and_configure();
    clear_reference();
    round_outputs = "";
    start = core_cycle + 4;
    valid = valid_branch(scenario);

    for (int round = 1; round <= ROUNDS; round++) begin
      plan_round(start + ROUND_CYCLES * (round - 1), round, BLOCK, valid,
                 valid == 0 ? {other_offset(scenario), VALID_OFFSET} : {VALID_OFFSET, other_offset(scenario)},
                 branch_pair(valid, VALID_TAKEN, other_taken(scenario)),
                 branch_pair(valid, VALID_TAGE, other_tage(scenario)));
    end
    wait_cycle(start + ROUND_CYCLES * ROUNDS + 4);

    finish_scenario(ROUNDS);
  endtask

  // ROUNDS IN SEQUENCE
  int next_round;
  int next_fetch;

  task automatic start_rounds;
    next_round = 0;
    next_fetch = core_cycle + 4;
  endtask

  // Plans the next round of a block with one valid branch. The invalid branch retires and is looked up with
  // the opposite bits, which must not reach the outputs.
  task automatic plan_next_round(input logic [41:0] address, input logic [11:0] offsets, input int valid,
                                 input logic taken, input logic tage);
    next_round++;
    plan_round(next_fetch, next_round, address, valid, offsets, branch_pair(valid, taken, !taken),
               branch_pair(valid, tage, !tage));
    next_fetch += ROUND_CYCLES;
  endtask

  // Without a provider TAGE is wrong, which allocates in table 1. Each provider below the table is wrong
  // while TAGE is right, which allocates in the next table and leaves the chooser counter at 0.
  task automatic climb_to_table(input int table_number, input logic [41:0] address, input logic [11:0] offsets,
                                input int valid);
    logic [8:0] state;
    state = lookup();
    while (int'(state[8:6]) < table_number) begin
      if (state[8:6] == 3'd0) begin
        plan_next_round(address, offsets, valid, 1'b1, 1'b0);
      end else begin
        plan_next_round(address, offsets, valid, !state[5], state[5]);
      end
      state = lookup();
    end
  endtask

  // The branch goes its own direction twice while TAGE is wrong, which sets the useful bit and brings the
  // chooser counter to 2, then once with TAGE, which saturates the counter.
  task automatic make_confident(input logic [41:0] address, input logic [11:0] offsets, input int valid);
    logic [8:0] state;
    logic direction;
    state = lookup();
    direction = state[5];
    while (state[5:3] != {3{direction}} || state[2] !== 1'b1 || state[1:0] < 2'd2) begin
      plan_next_round(address, offsets, valid, direction, state[1:0] < 2'd2 ? !direction : direction);
      state = lookup();
    end
  endtask

  // ONE USEFUL BIT SCENARIO
  task automatic run_useful_scenario;
    int table_number;
    int branch;
    logic [8:0] state;
    logic direction;

    table_number = useful_table(scenario);
    branch = useful_branch(scenario);
    scenario_errors = 0;
    reset_and_configure();
    clear_reference();
    round_outputs = "";
    start_rounds();

    climb_to_table(table_number, BLOCK, form_offsets(branch), branch);
    make_confident(BLOCK, form_offsets(branch), branch);

    // Misprediction with TAGE agreeing
    state = lookup();
    direction = state[5];
    plan_next_round(BLOCK, form_offsets(branch), branch, !direction, direction);
    wait_cycle(next_fetch + 4);

    // Hide the next table
    // The misprediction allocates in the next table, which would provide from then on. A new seed for that
    // table sends the block's lookups there to an empty entry, so the table under test provides again.
    if (table_number < num_tables) begin
      write_okay(REG_SEED + 8'(4 * table_number), 32'(HIDING_SEED));
      wait_loaded();
      entry_present[0][table_number + 1] = 1'b0;
    end
    next_fetch = core_cycle + 4;

    // Restore the counter, then look up
    // The counter goes back to the confident end through the other form of the block. A write from the branch
    // that mispredicted would carry a useful bit of 1 and could hide a bit lost by the misprediction.
    plan_next_round(BLOCK, form_offsets(1 - branch), 1 - branch, direction, direction);
    plan_next_round(BLOCK, form_offsets(branch), branch, direction, direction);
    wait_cycle(next_fetch + 4);

    finish_scenario(next_round);
  endtask

  // ONE SHARED ROW SCENARIO
  task automatic run_shared_scenario;
    int table_number;
    int valid;
    logic [8:0] state;
    logic direction;

    table_number = shared_table(scenario);
    valid = 1 - shared_branch(scenario);
    scenario_errors = 0;
    reset_and_configure();
    clear_reference();
    round_outputs = "";
    start_rounds();

    // Other block confident
    subject = 1;
    climb_to_table(table_number, OTHER_BLOCK, {FORM0_OTHER_OFFSET, other_block_offset(scenario)}, 0);
    make_confident(OTHER_BLOCK, {FORM0_OTHER_OFFSET, other_block_offset(scenario)}, 0);

    // Block trains the same rows
    // Every write of the block to the table lands in the row that holds the other block's entry, while the
    // invalid branch names that entry.
    subject = 0;
    climb_to_table(table_number, BLOCK, {VALID_OFFSET, VALID_OFFSET}, valid);
    state = lookup();
    direction = state[5];
    plan_next_round(BLOCK, {VALID_OFFSET, VALID_OFFSET}, valid, direction, !direction);
    plan_next_round(BLOCK, {VALID_OFFSET, VALID_OFFSET}, valid, direction, direction);

    // Other block looked up again
    subject = 1;
    state = lookup();
    direction = state[5];
    plan_next_round(OTHER_BLOCK, {FORM0_OTHER_OFFSET, other_block_offset(scenario)}, 0, direction, direction);
    wait_cycle(next_fetch + 4);

    subject = 0;
    finish_scenario(next_round);
  endtask

  // SEQUENCE
  initial begin
    int failed;

    failed = 0;
    for (scenario = 0; scenario < SCENARIOS; scenario++) begin
      run_scenario();
      if (scenario_errors != 0) begin
        failed++;
      end
    end
    for (scenario = SCENARIOS; scenario < SCENARIOS + 2 * num_tables; scenario++) begin
      run_useful_scenario();
      if (scenario_errors != 0) begin
        failed++;
      end
    end
    for (scenario = SCENARIOS + 2 * num_tables; scenario < SCENARIOS + 4 * num_tables; scenario++) begin
      run_shared_scenario();
      if (scenario_errors != 0) begin
        failed++;
      end
    end

    if (errors == 0) begin
      $display("WRITE_ENABLE PASS");
      $display("BENCH PASS");
    end else begin
      $display("WRITE_ENABLE FAIL %0d mismatches in %0d of %0d scenarios", errors, failed, scenario);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
