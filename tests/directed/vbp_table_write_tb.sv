// Counter writes of table 2 in every entry of one bank row, read back through predictions.
`timescale 1ns/1ps

module vbp_table_write_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_CLEAR = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SEED = 8'h10;
  localparam logic [7:0] REG_COUNT_TRAINED = 8'h38;
  localparam logic [7:0] REG_COUNT_ALLOCATED = 8'h3C;
  localparam int NUM_TABLES = 3;
  localparam int CLEAR_ROWS = 128;

  function automatic logic [15:0] seed(input int table_number);
    case (table_number)
      1: return 16'h3A51;
      2: return 16'hC6E2;
      default: return 16'h1F9D;
    endcase
  endfunction

  function automatic int history_length(input int table_number);
    case (table_number)
      1: return 12;
      2: return 24;
      default: return 48;
    endcase
  endfunction

  // BLOCK AND HISTORY
  // Every lookup uses one block address and a history whose low 24 bits are KEPT, so tables 1 and 2 see one
  // row in every round. The upper 24 bits are new in every round, so an entry that a misprediction of table 2
  // allocates in table 3 is never looked up again and table 2 stays the provider.
  localparam logic [41:0] BLOCK = 42'h2c5a19e3b07;
  localparam logic [23:0] KEPT = 24'h5A3C96;

  // LANES
  // A lane is one pair of branch offsets. Each pass trains two lanes in one row, which between them cover the
  // four entries, and the second pass puts each entry in the other branch slot.
  localparam int PASSES = 2;
  localparam int LANES = 2;

  function automatic logic [11:0] lane_offsets(input int pass, input int lane);
    case ({pass[0], lane[0]})
      2'b00: return {6'h18, 6'h08};  // entries 0 and 1
      2'b01: return {6'h38, 6'h28};  // entries 2 and 3
      2'b10: return {6'h14, 6'h10};  // entries 1 and 0
      default: return {6'h34, 6'h30};  // entries 3 and 2
    endcase
  endfunction

  // OUTCOMES
  // Branch 0 takes round 0 not taken with TAGE taken, which allocates counter 3 in table 1, and round 1 taken,
  // which allocates counter 4 in table 2. Table 2 then counts up to 7, down to 0 and up again past 4. Branch 1
  // sees the inverse, so it allocates counter 3 in table 2 and counts down first. TAGE disagrees with the
  // outcome in most rounds, which moves the useful bits and the chooser counters.
  localparam int ROUNDS = 20;

  function automatic logic [1:0] round_outcome(input int round, input int branch);
    logic taken;
    logic tage;
    case (round)
      0: {taken, tage} = 2'b01;
      1, 2, 3, 4, 5: {taken, tage} = 2'b10;
      6, 7, 8, 9, 10, 11, 12, 13: {taken, tage} = 2'b01;
      14, 15, 16, 17: {taken, tage} = 2'b11;
      18: {taken, tage} = 2'b10;
      default: {taken, tage} = 2'b00;
    endcase
    return branch == 0 ? {taken, tage} : {!taken, !tage};
  endfunction

  localparam int ROUND_CYCLES = 16;
  localparam int CYCLES = 4096;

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
  logic [2:0]   value_load_valid;
  logic [63:0]  value_load0;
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
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.05;
    forever #1.25 hclk = ~hclk;
  end

  // WATCHDOG
  initial begin
    #50us;
    $display("TABLE_WRITE FAIL watchdog: the run did not finish by %0t", $time);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // ERRORS
  int errors = 0;
  int core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("TABLE_WRITE FAIL core_cycle=%0d %s", core_cycle, message);
    if (errors >= 20) begin
      $display("TABLE_WRITE FAIL too many errors");
      $display("BENCH FAIL");
      $fatal(1, "failed");
    end
  endtask

  // REFERENCE TABLES
  // The tables and the chooser as the interface rules leave them, updated in the order of the lookups and
  // retires. Rounds are far enough apart that every write lands before the next lookup takes its address.
  logic [15:0] table_entry [0:NUM_TABLES-1][0:511][0:3];
  logic [1:0]  chooser_counter [0:255][0:31];
  int          allocations = 0;
  int          trained_retires = 0;

  task automatic clear_reference;
    for (int k = 0; k < NUM_TABLES; k++) begin
      for (int index = 0; index < 512; index++) begin
        for (int e = 0; e < 4; e++) begin
          table_entry[k][index][e] = '0;
        end
      end
    end
    for (int index = 0; index < 256; index++) begin
      for (int c = 0; c < 32; c++) begin
        chooser_counter[index][c] = '0;
      end
    end
  endtask

  // HASHES
  function automatic logic [11:0] fold(input logic [63:0] value, input int width);
    logic [11:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result[i % width] = result[i % width] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [47:0] recent_history(input logic [47:0] history, input int table_number);
    return history & ((48'd1 << history_length(table_number)) - 48'd1);
  endfunction

  function automatic logic [8:0] table_index(input logic [41:0] block, input logic [47:0] history,
                                             input int table_number);
    return 9'(fold(64'(block), 9)) ^ 9'(fold(64'(recent_history(history, table_number)), 9)) ^
           9'(seed(table_number));
  endfunction

  function automatic logic [11:0] table_tag(input logic [41:0] block, input logic [47:0] history,
                                            input int table_number);
    logic [11:0] raw;
    raw = fold(64'(block), 12) ^ {11'(fold(64'(recent_history(history, table_number)), 11)), 1'b0} ^
          12'(seed(table_number) >> 4);
    return raw == '0 ? 12'd1 : raw;
  endfunction

  function automatic logic [1:0] branch_entry(input logic [11:0] offsets, input int branch);
    logic [1:0] entry0;
    entry0 = offsets[5:4];
    if (branch == 0) begin
      return entry0;
    end
    return offsets[11:10] == entry0 ? {offsets[11], !offsets[10]} : offsets[11:10];
  endfunction

  function automatic logic [4:0] branch_select(input logic [11:0] offsets, input int branch);
    return branch == 0 ? offsets[5:1] : offsets[11:7];
  endfunction

  // LOOKUP
  // Provider code, counter, useful bit and chooser counter of one branch, as {code, counter, useful, chooser}.
  function automatic logic [8:0] lookup(input logic [41:0] block, input logic [47:0] history,
                                        input logic [11:0] offsets, input int branch);
    logic [15:0] entry;
    logic [8:0] state;
    state = {3'd0, 3'd0, 1'b0, chooser_counter[fold(64'(block), 8)][branch_select(offsets, branch)]};
    for (int k = 1; k <= NUM_TABLES; k++) begin
      entry = table_entry[k - 1][table_index(block, history, k)][branch_entry(offsets, branch)];
      if (entry[11:0] == table_tag(block, history, k)) begin
        state[8:2] = {3'(k), entry[14:12], entry[15]};
      end
    end
    return state;
  endfunction

  // The rule of 2.1 for one valid branch, as {final_taken, final_override, final_confident}.
  function automatic logic [2:0] branch_outputs(input logic [8:0] state, input logic answer,
                                                input logic tage_direction);
    bit provided;
    bit weak_provider;
    bit override;
    provided = state[8:6] != 3'd0;
    weak_provider = state[5:3] == 3'd3 || state[5:3] == 3'd4;
    override = provided && ((state[1:0] >= 2'd2 && !weak_provider) || !answer);
    return {override ? state[5] : answer & tage_direction, override,
            provided && state[2] && (state[5:3] == 3'd0 || state[5:3] == 3'd7)};
  endfunction

  // TRAINING
  // One branch of a retire, from its checkpointed state.
  task automatic train(input logic [41:0] block, input logic [47:0] history, input logic [11:0] offsets,
                       input int branch, input logic [8:0] state, input logic taken, input logic tage);
    int provider;
    logic [2:0] counter;
    logic [1:0] chooser;
    logic direction;
    logic final_direction;
    logic [8:0] index;
    logic [1:0] entry;
    logic [7:0] chooser_index;
    provider = int'(state[8:6]);
    counter = state[5:3];
    chooser = state[1:0];
    direction = counter[2];
    entry = branch_entry(offsets, branch);
    chooser_index = 8'(fold(64'(block), 8));

    if (provider >= 1) begin
      index = table_index(block, history, provider);
      if (taken) begin
        table_entry[provider - 1][index][entry][14:12] = counter == 3'd7 ? counter : counter + 3'd1;
      end else begin
        table_entry[provider - 1][index][entry][14:12] = counter == 3'd0 ? counter : counter - 3'd1;
      end
      if (direction == taken && tage != taken) begin
        table_entry[provider - 1][index][entry][15] = 1'b1;
      end else if (direction != taken && tage == taken) begin
        table_entry[provider - 1][index][entry][15] = 1'b0;
      end
      if (direction != tage) begin
        if (direction == taken) begin
          chooser_counter[chooser_index][branch_select(offsets, branch)] = chooser == 2'd3 ? chooser : chooser + 2'd1;
        end else begin
          chooser_counter[chooser_index][branch_select(offsets, branch)] = chooser == 2'd0 ? chooser : chooser - 2'd1;
        end
      end
    end

    final_direction = provider >= 1 && chooser >= 2'd2 ? direction : tage;
    if (((provider >= 1 && direction != taken) || (provider == 0 && final_direction != taken)) &&
        provider + 1 <= NUM_TABLES) begin
      index = table_index(block, history, provider + 1);
      table_entry[provider][index][entry] = {1'b0, taken ? 3'd4 : 3'd3, table_tag(block, history, provider + 1)};
      allocations++;
    end
  endtask

  // PLANNED TRAFFIC, BY CORE CYCLE
  bit core_reset_hold = 1'b1;
  int outputs_checked_from = CYCLES;
  event cycle_done;

  bit          fetch_planned [0:CYCLES-1];
  logic [6:0]  fetch_slot [0:CYCLES-1];
  logic [11:0] fetch_offsets [0:CYCLES-1];
  logic        fetch_answer [0:CYCLES-1];
  logic [1:0]  fetch_tage_taken [0:CYCLES-1];
  logic [5:0]  fetch_expected [0:CYCLES-1];
  logic [17:0] fetch_state [0:CYCLES-1];
  int          fetch_round [0:CYCLES-1];
  bit          retire_planned [0:CYCLES-1];
  logic [6:0]  retire_slot [0:CYCLES-1];
  logic [11:0] retire_offsets [0:CYCLES-1];
  logic [1:0]  retire_outcome [0:CYCLES-1];
  logic [1:0]  retire_tage [0:CYCLES-1];
  bit          value_planned [0:CYCLES-1];
  logic [5:0]  value_chunk [0:CYCLES-1];
  int          fetches_checked = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      fetch_planned[cycle] = 1'b0;
      retire_planned[cycle] = 1'b0;
      value_planned[cycle] = 1'b0;
    end
  end

  // READ-BACK COVERAGE
  // Counter values read from table 2 as the provider, by branch slot and entry.
  bit table2_read [0:1][0:3][0:7];

  initial begin
    for (int branch = 0; branch < 2; branch++) begin
      for (int e = 0; e < 4; e++) begin
        for (int value = 0; value < 8; value++) begin
          table2_read[branch][e][value] = 1'b0;
        end
      end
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
    value_load_valid = '0;
    value_load0 = '0;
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
      fetch_addr = BLOCK;
      fetch_id = fetch_slot[core_cycle];
      fetch_br_valid = 2'b11;
      fetch_br_offset0 = fetch_offsets[core_cycle][5:0];
      fetch_br_offset1 = fetch_offsets[core_cycle][11:6];
    end
    if (core_cycle >= 4 && fetch_planned[core_cycle - 4]) begin
      tage_valid = fetch_answer[core_cycle - 4];
      tage_taken = fetch_tage_taken[core_cycle - 4];
    end
    if (value_planned[core_cycle]) begin
      value_load_valid = 3'b001;
      value_load0 = 64'(value_chunk[core_cycle]);
    end
    if (retire_planned[core_cycle]) begin
      retire_valid = 1'b1;
      retire_id = retire_slot[core_cycle];
      retire_addr = BLOCK;
      retire_br_valid = 2'b11;
      retire_br_offset0 = retire_offsets[core_cycle][5:0];
      retire_br_offset1 = retire_offsets[core_cycle][11:6];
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

  // OUTPUT CHECK
  function automatic string outputs_text(input logic [5:0] outputs);
    return $sformatf("taken %b override %b confident %b", outputs[5:4], outputs[3:2], outputs[1:0]);
  endfunction

  task automatic check_block(input int cycle);
    logic [5:0] actual;
    logic [8:0] state;
    actual = {final_taken, final_override, final_confident};
    fetches_checked++;
    if (final_valid !== 1'b1 || final_id !== fetch_slot[cycle]) begin
      fail($sformatf("block in cycle %0d: final_valid %b final_id %h, expected 1 and %h", cycle, final_valid,
                     final_id, fetch_slot[cycle]));
    end else if (actual !== fetch_expected[cycle]) begin
      fail($sformatf("offsets %h/%h in round %0d, tage_valid %b, providers %0d/%0d with counters %0d/%0d: %s, expected %s",
                     fetch_offsets[cycle][5:0], fetch_offsets[cycle][11:6], fetch_round[cycle], fetch_answer[cycle],
                     fetch_state[cycle][8:6], fetch_state[cycle][17:15], fetch_state[cycle][5:3],
                     fetch_state[cycle][14:12], outputs_text(actual), outputs_text(fetch_expected[cycle])));
    end else begin
      for (int branch = 0; branch < 2; branch++) begin
        state = fetch_state[cycle][9 * branch +: 9];
        if (state[8:6] == 3'd2) begin
          table2_read[branch][branch_entry(fetch_offsets[cycle], branch)][state[5:3]] = 1'b1;
        end
      end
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

  // ONE PASS
  // Round r feeds eight 6-bit chunks that make the whole history, fetches lane 0 and lane 1 in consecutive
  // cycles and retires them six cycles later. The next round's lookups take their address after those writes.
  task automatic run_pass(input int pass);
    int start;
    int fetch_cycle;
    logic [23:0] fresh;
    logic [47:0] history;
    logic [6:0] slot;
    logic [11:0] offsets;
    logic [1:0] outcome [0:1];
    logic [8:0] state [0:LANES-1][0:1];
    logic [5:0] branch [0:1];
    logic [31:0] trained;
    logic [31:0] allocated;

    start = core_cycle + 4;
    for (int round = 0; round < ROUNDS; round++) begin
      fetch_cycle = start + 8 + ROUND_CYCLES * round;
      fresh = 24'((pass * ROUNDS + round + 1) * 32'h9E3779B1);
      history = {fresh, KEPT};
      for (int chunk = 0; chunk < 8; chunk++) begin
        value_planned[fetch_cycle - 8 + chunk] = 1'b1;
        value_chunk[fetch_cycle - 8 + chunk] = history[47 - 6 * chunk -: 6];
      end

      // LOOKUPS
      for (int lane = 0; lane < LANES; lane++) begin
        offsets = lane_offsets(pass, lane);
        slot = 7'(LANES * round + lane);
        for (int b = 0; b < 2; b++) begin
          outcome[b] = round_outcome(round, b);
          state[lane][b] = lookup(BLOCK, history, offsets, b);
          branch[b] = {3'b0, branch_outputs(state[lane][b], round % 2 == 1, outcome[b][0])};
        end
        fetch_planned[fetch_cycle + lane] = 1'b1;
        fetch_slot[fetch_cycle + lane] = slot;
        fetch_offsets[fetch_cycle + lane] = offsets;
        fetch_answer[fetch_cycle + lane] = round % 2 == 1;
        fetch_tage_taken[fetch_cycle + lane] = round % 2 == 1 ? {outcome[1][0], outcome[0][0]} : 2'b11;
        fetch_expected[fetch_cycle + lane] = {branch[1][2], branch[0][2], branch[1][1], branch[0][1], branch[1][0],
                                              branch[0][0]};
        fetch_state[fetch_cycle + lane] = {state[lane][1], state[lane][0]};
        fetch_round[fetch_cycle + lane] = round;
      end

      // RETIRES
      for (int lane = 0; lane < LANES; lane++) begin
        offsets = lane_offsets(pass, lane);
        for (int b = 0; b < 2; b++) begin
          outcome[b] = round_outcome(round, b);
          train(BLOCK, history, offsets, b, state[lane][b], outcome[b][1], outcome[b][0]);
        end
        retire_planned[fetch_cycle + 6 + lane] = 1'b1;
        retire_slot[fetch_cycle + 6 + lane] = 7'(LANES * round + lane);
        retire_offsets[fetch_cycle + 6 + lane] = offsets;
        retire_outcome[fetch_cycle + 6 + lane] = {outcome[1][1], outcome[0][1]};
        retire_tage[fetch_cycle + 6 + lane] = {outcome[1][0], outcome[0][0]};
        trained_retires++;
      end
    end
    wait_cycle(start + 8 + ROUND_CYCLES * ROUNDS + 8);

    // EVENT COUNTERS
    write_okay(REG_SNAPSHOT, 32'h1);
    read_okay(REG_COUNT_TRAINED, trained);
    read_okay(REG_COUNT_ALLOCATED, allocated);
    if (trained !== 32'(trained_retires) || allocated !== 32'(allocations)) begin
      fail($sformatf("pass %0d: COUNT_TRAINED %0d COUNT_ALLOCATED %0d, expected %0d and %0d", pass, trained,
                     allocated, trained_retires, allocations));
    end
    $display("TABLE_WRITE pass %0d done: %0d lookups checked, COUNT_TRAINED %0d, COUNT_ALLOCATED %0d since reset",
             pass, fetches_checked, trained, allocated);
  endtask

  // SEQUENCE
  logic [31:0] status;

  initial begin
    int release_cycle;
    int polls;
    int missing;

    // RESET AND CONFIGURATION
    clear_reference();
    repeat (12) @(cycle_done);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    core_reset_hold = 1'b0;
    @(cycle_done);
    release_cycle = core_cycle - 1;
    outputs_checked_from = release_cycle + 6;
    for (int k = 1; k <= NUM_TABLES; k++) begin
      write_okay(REG_SEED + 8'(4 * (k - 1)), {16'h0, seed(k)});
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

    // PASSES
    // A CLEAR between the passes empties the row, so the second pass writes every entry from zero again.
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass > 0) begin
        write_okay(REG_CLEAR, 32'h1);
        wait_cycle(core_cycle + 8);
        clear_reference();
      end
      run_pass(pass);
    end

    // READ-BACK COVERAGE CHECK
    missing = 0;
    for (int branch = 0; branch < 2; branch++) begin
      for (int e = 0; e < 4; e++) begin
        for (int value = 0; value < 8; value++) begin
          if (!table2_read[branch][e][value]) begin
            missing++;
          end
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d of the 64 pairs of slot and entry with a counter value were not read from table 2", missing));
    end
    if (fetches_checked != PASSES * ROUNDS * LANES) begin
      fail($sformatf("%0d lookups checked, expected %0d", fetches_checked, PASSES * ROUNDS * LANES));
    end

    if (errors == 0) begin
      $display("TABLE_WRITE PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("TABLE_WRITE FAIL %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "failed");
    end
  end

endmodule
