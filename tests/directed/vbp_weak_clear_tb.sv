`timescale 1ns/1ps

module vbp_weak_clear_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_CLEAR = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SEED = 8'h10;
  localparam logic [7:0] REG_COUNT_TRAINED = 8'h38;
  localparam logic [7:0] REG_COUNT_ALLOCATED = 8'h3C;
  localparam int NUM_TABLES = 5;
  localparam int CLEAR_ROWS = 128;

  // BLOCKS
  // With the seeds below, block A has its entry in row 0 of its bank in every table, and its chooser row is
  // row 0 of bank 1. A clear that starts from row 0 and starts in t+3 or t+4 has zeroed them all by the end
  // of t+4, so a design that tests a counter read after the hit would show it. Block B misses in every table,
  // since its rows are never written.
  localparam logic [41:0] BLOCK_A = 42'h14690fbbd11;
  localparam logic [41:0] BLOCK_B = 42'h278f341e07a;
  localparam logic [5:0] OFFSET0 = 6'h08;
  localparam logic [5:0] OFFSET1 = 6'h2C;

  function automatic logic [15:0] seed(input int table_number);
    case (table_number)
      0: return 16'hF237;
      1: return 16'h20B7;
      2: return 16'hB137;
      3: return 16'hDBB7;
      default: return 16'h8237;
    endcase
  endfunction

  // ROLES OF A FETCH
  localparam int ROLE_PROBE = 0;    // block B, no provider
  localparam int ROLE_TRAINED = 5;  // block A after the four training rounds
  // Roles 1 to 4 are the training rounds of block A.

  localparam int CYCLES = 16384;
  localparam int PLACED_WINDOW = 7;
  localparam int SWEEP_WINDOW = 48;
  localparam int SWEEP_BLOCKS = 64;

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
  // 1.0 GHz and 400 MHz. Their edges repeat every 5 ns and never meet, so a CLEAR started at the same point of
  // that pattern reaches the core domain after the same number of core cycles.
  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.05;
    forever #1.25 hclk = ~hclk;
  end

  // WATCHDOG
  initial begin
    #100us;
    $display("WEAK_CLEAR FAIL watchdog: the run did not finish by %0t", $time);
    $fatal(1, "watchdog");
  end

  // ERRORS
  int errors = 0;
  int core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("WEAK_CLEAR FAIL core_cycle=%0d %s", core_cycle, message);
  endtask

  // PLANNED TRAFFIC, BY CORE CYCLE
  bit core_reset_hold = 1'b1;
  int outputs_checked_from = CYCLES;
  event cycle_done;

  bit          fetch_planned [0:CYCLES-1];
  logic [6:0]  fetch_slot [0:CYCLES-1];
  logic [41:0] fetch_block [0:CYCLES-1];
  logic        fetch_answer [0:CYCLES-1];
  logic [1:0]  fetch_tage_taken [0:CYCLES-1];
  int          fetch_role [0:CYCLES-1];
  bit          retire_planned [0:CYCLES-1];
  logic [6:0]  retire_slot [0:CYCLES-1];
  logic [41:0] retire_block [0:CYCLES-1];
  logic [1:0]  retire_outcome [0:CYCLES-1];
  logic [1:0]  retire_tage [0:CYCLES-1];
  bit          result_seen [0:CYCLES-1];
  logic [13:0] result [0:CYCLES-1];

  bit          slot_in_flight [0:127];
  int          slot_fetch_cycle [0:127];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      fetch_planned[cycle] = 1'b0;
      retire_planned[cycle] = 1'b0;
      result_seen[cycle] = 1'b0;
    end
    for (int slot = 0; slot < 128; slot++) begin
      slot_in_flight[slot] = 1'b0;
    end
  end

  // The plan keeps the obligations of the core: one fetch and one retire per cycle, a slot is fetched again
  // only after its retire, and a retire comes at least six cycles after its fetch.
  task automatic plan_fetch(input int cycle, input logic [6:0] slot, input logic [41:0] block, input int role,
                            input logic answer, input logic [1:0] answer_taken);
    if (cycle <= core_cycle || cycle + 5 >= CYCLES || fetch_planned[cycle] || slot_in_flight[slot]) begin
      $display("WEAK_CLEAR FAIL plan: fetch of slot %0d in cycle %0d", slot, cycle);
      $fatal(1, "plan");
    end
    fetch_planned[cycle] = 1'b1;
    fetch_slot[cycle] = slot;
    fetch_block[cycle] = block;
    fetch_role[cycle] = role;
    fetch_answer[cycle] = answer;
    fetch_tage_taken[cycle] = answer_taken;
    slot_in_flight[slot] = 1'b1;
    slot_fetch_cycle[slot] = cycle;
  endtask

  task automatic plan_retire(input int cycle, input logic [6:0] slot, input logic [1:0] outcome,
                             input logic [1:0] tage_direction);
    if (cycle <= core_cycle || cycle >= CYCLES || retire_planned[cycle] || !slot_in_flight[slot] ||
        cycle < slot_fetch_cycle[slot] + 6) begin
      $display("WEAK_CLEAR FAIL plan: retire of slot %0d in cycle %0d", slot, cycle);
      $fatal(1, "plan");
    end
    retire_planned[cycle] = 1'b1;
    retire_slot[cycle] = slot;
    retire_block[cycle] = fetch_block[slot_fetch_cycle[slot]];
    retire_outcome[cycle] = outcome;
    retire_tage[cycle] = tage_direction;
    slot_in_flight[slot] = 1'b0;
  endtask

  // CORE CYCLE
  // Inputs change at the falling edge. Outputs read there belong to the cycle whose inputs are driven next.
  always @(negedge clk_core) begin
    if (core_cycle >= 5 && fetch_planned[core_cycle - 5]) begin
      result_seen[core_cycle - 5] = 1'b1;
      result[core_cycle - 5] = {final_valid, final_id, final_taken, final_override, final_confident};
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

    if (fetch_planned[core_cycle]) begin
      fetch_valid = 1'b1;
      fetch_addr = fetch_block[core_cycle];
      fetch_id = fetch_slot[core_cycle];
      fetch_br_valid = 2'b11;
      fetch_br_offset0 = OFFSET0;
      fetch_br_offset1 = OFFSET1;
    end
    if (core_cycle >= 4 && fetch_planned[core_cycle - 4]) begin
      tage_valid = fetch_answer[core_cycle - 4];
      tage_taken = fetch_tage_taken[core_cycle - 4];
    end
    if (retire_planned[core_cycle]) begin
      retire_valid = 1'b1;
      retire_id = retire_slot[core_cycle];
      retire_addr = retire_block[core_cycle];
      retire_br_valid = 2'b11;
      retire_br_offset0 = OFFSET0;
      retire_br_offset1 = OFFSET1;
      retire_taken = retire_outcome[core_cycle];
      retire_tage_taken = retire_tage[core_cycle];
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

  task automatic snapshot(output logic [31:0] trained, output logic [31:0] allocated);
    write_okay(REG_SNAPSHOT, 32'h1);
    read_okay(REG_COUNT_TRAINED, trained);
    read_okay(REG_COUNT_ALLOCATED, allocated);
  endtask

  // EXPECTED OUTPUTS
  // The 2.1 rule for one valid branch, as {final_taken, final_override, final_confident}.
  function automatic logic [2:0] branch_outputs(input bit provided, input logic [2:0] counter, input logic useful,
                                                input logic [1:0] chooser, input logic answer,
                                                input logic tage_direction);
    bit weak_provider;
    bit override;
    weak_provider = counter == 3'd3 || counter == 3'd4;
    override = provided && ((chooser >= 2'd2 && !weak_provider) || !answer);
    return {override ? counter[2] : answer & tage_direction, override,
            provided && useful && (counter == 3'd0 || counter == 3'd7)};
  endfunction

  // Provider of block A's branch after a number of training retires, as {counter, useful, chooser counter}.
  // Round 1 allocates counter 3 in table 1 (taken 0, TAGE 1). Rounds 2 and 3 count down and raise the useful
  // bit and the chooser counter. Round 4 takes branch 0 up to 2 in table 1, which allocates counter 4 in table 2
  // and leaves the chooser counter, and takes branch 1 down to 0 with chooser counter 3.
  function automatic logic [5:0] provider_state(input int rounds, input int branch);
    case (rounds)
      1: return {3'd3, 1'b0, 2'd0};
      2: return {3'd2, 1'b1, 2'd1};
      3: return {3'd1, 1'b1, 2'd2};
      default: return branch == 0 ? {3'd4, 1'b0, 2'd2} : {3'd0, 1'b1, 2'd3};
    endcase
  endfunction

  // Block A has a provider when it was fetched after round 1 and no clear is in progress in t+1 or t+2.
  function automatic logic [5:0] expected_outputs(input int cycle, input int clear_cycle);
    int rounds;
    bit provided;
    logic [5:0] state;
    logic [2:0] branch [0:1];
    rounds = fetch_role[cycle] == ROLE_TRAINED ? 4 : fetch_role[cycle] - 1;
    provided = fetch_role[cycle] != ROLE_PROBE && rounds > 0;
    if (fetch_role[cycle] == ROLE_TRAINED && cycle + 2 >= clear_cycle) begin
      provided = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      state = provider_state(rounds, b);
      branch[b] = branch_outputs(provided, state[5:3], state[2], state[1:0], fetch_answer[cycle],
                                 fetch_tage_taken[cycle][b]);
    end
    return {branch[1][2], branch[0][2], branch[1][1], branch[0][1], branch[1][0], branch[0][0]};
  endfunction

  function automatic string outputs_text(input logic [5:0] outputs);
    return $sformatf("taken %b override %b confident %b", outputs[5:4], outputs[3:2], outputs[1:0]);
  endfunction

  // Compares one block's outputs. A line is printed for the blocks that the case is about.
  task automatic check_block(input int cycle, input int clear_cycle, input bit print);
    logic [5:0] expected;
    string line;
    expected = expected_outputs(cycle, clear_cycle);
    if (fetch_role[cycle] == ROLE_TRAINED) begin
      line = $sformatf("block A in cycle %0d, clear in t+%0d", cycle, clear_cycle - cycle);
    end else if (fetch_role[cycle] == ROLE_PROBE) begin
      line = $sformatf("block B in cycle %0d", cycle);
    end else begin
      line = $sformatf("block A in cycle %0d, training round %0d", cycle, fetch_role[cycle]);
    end
    line = $sformatf("%s, tage_valid %b: %s, expected %s", line, fetch_answer[cycle],
                     outputs_text(result[cycle][5:0]), outputs_text(expected));
    if (!result_seen[cycle] || result[cycle][13] !== 1'b1 || result[cycle][12:6] !== fetch_slot[cycle]) begin
      fail($sformatf("block in cycle %0d: final_valid %b final_id %h, expected 1 and %h", cycle, result[cycle][13],
                     result[cycle][12:6], fetch_slot[cycle]));
    end else if (result[cycle][5:0] !== expected) begin
      fail(line);
    end else if (print) begin
      $display("WEAK_CLEAR ok %s", line);
    end
  endtask

  // ONE CLEAR
  // Block A is trained in four rounds, looked up once with and once without a TAGE answer, and the CLEAR is
  // written at a fixed point of the clock pattern. A placed run fetches block A once, OFFSET cycles before the
  // planned first clear cycle C. A sweep fetches it in every cycle from well before C to well after.
  //
  // The clear start is measured through training, independently of the lookups under test. Probe blocks B,
  // which hit nowhere and do not mispredict, retire one per cycle around C. A retire at r trains only when no
  // clear is in progress at r+2 or r+3, so COUNT_TRAINED grows by the number of probes retired at C-4 or
  // earlier. The blocks of A fetched in the pass retire after the clear and must train nothing.
  int clear_latency = -1;
  logic [31:0] last_trained = '0;
  logic [31:0] last_allocated = '0;

  task automatic run_clear(input bit sweep, input int offset, input logic answer);
    int start;
    int reference;
    int window_start;
    int window_length;
    int planned_clear;
    int measured_clear;
    int last_fetch;
    int next_retire;
    int done_cycle;
    int count;
    logic response;
    logic [31:0] unused;
    logic [31:0] trained [0:2];
    logic [31:0] allocated [0:2];
    logic [1:0] answer_taken;

    if (sweep) begin
      $display("WEAK_CLEAR case: block A in every cycle around the clear, tage_valid %b", answer);
    end else begin
      $display("WEAK_CLEAR case: clear starts in t+%0d of block A, tage_valid %b", offset, answer);
    end
    // TAGE disagrees with VBP on both branches. tage_taken is 11 while tage_valid is low, where it must have no
    // effect.
    answer_taken = answer ? 2'b10 : 2'b11;
    start = core_cycle + 4;

    // TRAINING
    for (int round = 1; round <= 4; round++) begin
      plan_fetch(start + 12 * (round - 1), 7'(119 + round), BLOCK_A, round, 1'b1, 2'b11);
      plan_retire(start + 12 * (round - 1) + 6, 7'(119 + round), round == 4 ? 2'b01 : 2'b00,
                  round == 4 ? 2'b10 : 2'b11);
    end
    plan_fetch(start + 48, 7'd124, BLOCK_A, ROLE_TRAINED, 1'b1, 2'b10);
    plan_fetch(start + 49, 7'd125, BLOCK_A, ROLE_TRAINED, 1'b0, 2'b11);

    // PROBES
    window_length = sweep ? SWEEP_WINDOW : PLACED_WINDOW;
    for (int probe = 0; probe < window_length; probe++) begin
      plan_fetch(start + 50 + probe, 7'(64 + probe), BLOCK_B, ROLE_PROBE, 1'b1, 2'b01);
    end
    reference = start + 90 + window_length;
    reference += (5 - reference % 5) % 5;

    // LOOKUPS UNDER TEST
    if (sweep) begin
      window_start = reference - 4;
      planned_clear = -1;
      for (int block = 0; block < SWEEP_BLOCKS; block++) begin
        plan_fetch(reference - 4 + block, 7'(block), BLOCK_A, ROLE_TRAINED, answer, answer_taken);
      end
      last_fetch = reference - 4 + SWEEP_BLOCKS - 1;
    end else begin
      planned_clear = reference + clear_latency;
      window_start = planned_clear - PLACED_WINDOW;
      plan_fetch(planned_clear - offset, 7'd0, BLOCK_A, ROLE_TRAINED, answer, answer_taken);
      last_fetch = planned_clear - offset;
    end
    for (int probe = 0; probe < window_length; probe++) begin
      plan_retire(window_start + probe, 7'(64 + probe), 2'b01, 2'b01);
    end

    // CLEAR
    wait_cycle(start + 47);
    snapshot(trained[0], allocated[0]);
    if (core_cycle > reference) begin
      fail($sformatf("the snapshot before the clear ended after cycle %0d", reference));
    end
    wait_cycle(reference);
    ahb_transfer(1'b1, REG_CLEAR, 32'h1, response, unused);
    done_cycle = core_cycle;
    if (response !== 1'b0) begin
      fail("CLEAR write: no OKAY");
    end
    snapshot(trained[1], allocated[1]);

    // RETIRES AFTER THE CLEAR
    next_retire = core_cycle + 4;
    for (int cycle = start; cycle <= last_fetch; cycle++) begin
      if (fetch_planned[cycle] && fetch_role[cycle] == ROLE_TRAINED) begin
        plan_retire(next_retire, fetch_slot[cycle], 2'b10, 2'b01);
        next_retire++;
      end
    end
    wait_cycle(next_retire + 6);
    snapshot(trained[2], allocated[2]);

    // COUNTERS
    if (trained[0] - last_trained !== 32'd4 || allocated[0] - last_allocated !== 32'd3) begin
      fail($sformatf("training rounds: COUNT_TRAINED +%0d COUNT_ALLOCATED +%0d, expected +4 and +3",
                     trained[0] - last_trained, allocated[0] - last_allocated));
    end
    if (allocated[1] !== allocated[0]) begin
      fail($sformatf("probes allocated %0d entries, expected none", allocated[1] - allocated[0]));
    end
    if (trained[2] !== trained[1] || allocated[2] !== allocated[1]) begin
      fail($sformatf("retires of block A after the clear: COUNT_TRAINED +%0d COUNT_ALLOCATED +%0d, expected none",
                     trained[2] - trained[1], allocated[2] - allocated[1]));
    end
    last_trained = trained[2];
    last_allocated = allocated[2];

    // CLEAR START
    count = trained[1] - trained[0];
    measured_clear = -1;
    if (count <= 0 || count >= window_length) begin
      fail($sformatf("%0d of %0d probes trained, so the clear start is outside cycles %0d to %0d", count,
                     window_length, window_start + 4, window_start + window_length + 2));
    end else begin
      measured_clear = window_start + count + 3;
      $display("WEAK_CLEAR CLEAR written after cycle %0d, %0d of %0d probes from cycle %0d trained, clear from cycle %0d",
               reference, count, window_length, window_start, measured_clear);
    end
    if (measured_clear >= 0 && done_cycle < measured_clear + CLEAR_ROWS) begin
      fail($sformatf("CLEAR completed in cycle %0d, before the last clear cycle %0d", done_cycle,
                     measured_clear + CLEAR_ROWS - 1));
    end
    if (measured_clear >= 0) begin
      if (sweep && clear_latency < 0) begin
        clear_latency = measured_clear - reference;
      end else if (sweep && measured_clear - reference != clear_latency) begin
        fail($sformatf("the clear started %0d cycles after the write, %0d before", measured_clear - reference,
                       clear_latency));
      end else if (!sweep && measured_clear != planned_clear) begin
        fail($sformatf("the clear started in cycle %0d, not in the planned cycle %0d", measured_clear,
                       planned_clear));
        measured_clear = -1;
      end
    end
    if (sweep && measured_clear >= 0 && (reference - 4 > measured_clear - 6 || last_fetch < measured_clear + 1)) begin
      fail($sformatf("the sweep from cycle %0d to %0d does not span cycles %0d to %0d", reference - 4, last_fetch,
                     measured_clear - 6, measured_clear + 1));
    end

    // OUTPUTS
    for (int cycle = start; cycle <= last_fetch; cycle++) begin
      if (fetch_planned[cycle] && (fetch_role[cycle] != ROLE_TRAINED || measured_clear >= 0)) begin
        check_block(cycle, fetch_role[cycle] == ROLE_TRAINED ? measured_clear : CYCLES,
                    fetch_role[cycle] == ROLE_TRAINED &&
                    (!sweep || (cycle >= measured_clear - 6 && cycle <= measured_clear - 1)));
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] status;

  initial begin
    int release_cycle;
    int polls;

    // RESET AND CONFIGURATION
    repeat (12) @(cycle_done);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    core_reset_hold = 1'b0;
    @(cycle_done);
    release_cycle = core_cycle - 1;
    outputs_checked_from = release_cycle + 6;
    for (int k = 0; k < NUM_TABLES; k++) begin
      write_okay(REG_SEED + 8'(4 * k), {16'h0, seed(k)});
    end
    write_okay(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      read_okay(REG_STATUS, status);
      polls++;
    end while ((status[1] !== 1'b1 || status[2] !== 1'b0) && polls < 200);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[11:8] !== 4'(NUM_TABLES)) begin
      fail($sformatf("STATUS %h: expected LOADED 1, PENDING 0 and %0d tables", status, NUM_TABLES));
    end
    // The clear that follows the core reset runs for 128 cycles.
    wait_cycle(release_cycle + CLEAR_ROWS + 8);

    // CASES
    // The first sweep also measures how many core cycles the clear takes to start.
    run_clear(1'b1, 0, 1'b1);
    run_clear(1'b1, 0, 1'b0);
    if (clear_latency >= 0) begin
      run_clear(1'b0, 3, 1'b1);
      run_clear(1'b0, 3, 1'b0);
      run_clear(1'b0, 4, 1'b1);
      run_clear(1'b0, 4, 1'b0);
      run_clear(1'b0, 2, 1'b1);
      run_clear(1'b0, 2, 1'b0);
      run_clear(1'b0, 5, 1'b1);
      run_clear(1'b0, 5, 1'b0);
    end

    if (errors == 0) begin
      $display("WEAK_CLEAR PASS");
      $finish;
    end else begin
      $display("WEAK_CLEAR FAIL %0d errors", errors);
      $fatal(1, "failed");
    end
  end

endmodule
