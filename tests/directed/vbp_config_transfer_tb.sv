`timescale 1ns/1ps

module vbp_config_transfer_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SEED = 8'h10;
  localparam int CLEAR_ROWS = 128;

  // BLOCK
  // Branch 0 is always taken and TAGE always says not taken. With every seed at 0 and no value feed, retires
  // make it a confident provider in table 1 with a saturated chooser counter, so an enabled lookup gives
  // taken, override and confident 1, and a disabled one gives 0 on all three.
  localparam logic [41:0] BLOCK = 42'h1d3a5c7e9b2;
  localparam logic [5:0] OFFSET = 6'd24;
  localparam logic [2:0] ENABLED = 3'b111;
  localparam logic [2:0] DISABLED = 3'b000;

  localparam int RETIRE_DELAY = 8;
  localparam int TRAIN_CYCLES = 400;
  localparam int STEADY_FETCHES = 64;
  localparam int MAX_CYCLES = 65536;
  localparam int GAPS = 3;
  localparam int PHASES = 9;
  localparam int MAX_ERRORS = 50;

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
  // A second run sets clk_core slower than hclk, which keeps a transfer in flight for several hclk cycles.
  real core_ns = 1.111;
  real hclk_ns = 2.5;

  initial begin
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    $display("CONFIG_TRANSFER clocks: clk_core %0.3f ns, hclk %0.3f ns", core_ns, hclk_ns);
    forever #(core_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.05;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("CONFIG_TRANSFER FAIL watchdog: the run did not finish by %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ERRORS
  int errors = 0;
  int core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("CONFIG_TRANSFER FAIL core_cycle=%0d %s", core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("CONFIG_TRANSFER FAIL %0d mismatches, stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // A failure of the bench's own set-up ends the run at once.
  task automatic setup_fail(input string message);
    $display("CONFIG_TRANSFER FAIL setup: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // CORE TRAFFIC
  // Inputs change at the falling edge. While traffic is on, the block is fetched every cycle in the next slot,
  // answered at t+4 and retired at t+8, and its outputs are read at t+5. fetch_edge keeps the rising edge
  // that ends cycle t+2, whose configuration decides the lookup.
  bit core_reset_hold = 1'b1;
  bit traffic = 1'b0;
  event cycle_done;

  bit          cycle_fetch [0:MAX_CYCLES-1];
  int          cycle_fetch_number [0:MAX_CYCLES-1];
  int          fetches = 0;
  realtime     fetch_edge [0:MAX_CYCLES-1];  // sampling edge of the fetch's cycle t+2
  logic [2:0]  fetch_outputs [0:MAX_CYCLES-1];  // {taken, override, confident} of branch 0

  initial begin
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      cycle_fetch[cycle] = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    int number;
    if (core_cycle >= MAX_CYCLES) begin
      setup_fail("the run needs more core cycles than the bench records");
    end

    // Outputs of the fetch of cycle core_cycle - 5
    if (core_cycle >= 5 && cycle_fetch[core_cycle - 5]) begin
      number = cycle_fetch_number[core_cycle - 5];
      fetch_outputs[number] = {final_taken[0], final_override[0], final_confident[0]};
      if (final_valid !== 1'b1 || final_id !== 7'(number)) begin
        fail($sformatf("fetch %0d: final_valid %b final_id %h, expected 1 and %h", number, final_valid, final_id,
                       7'(number)));
      end else if ({final_taken[1], final_override[1], final_confident[1]} !== 3'b000) begin
        fail($sformatf("fetch %0d: invalid branch 1 gives taken/override/confident %b%b%b, expected 000", number,
                       final_taken[1], final_override[1], final_confident[1]));
      end
    end else if (core_cycle >= 5 && !core_reset_hold && final_valid !== 1'b0) begin
      fail($sformatf("no block fetched in cycle %0d, but final_valid %b", core_cycle - 5, final_valid));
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

    if (traffic) begin
      cycle_fetch[core_cycle] = 1'b1;
      cycle_fetch_number[core_cycle] = fetches;
      fetch_edge[fetches] = $realtime + 2.5 * core_ns;
      fetch_outputs[fetches] = 3'bxxx;
      fetch_valid = 1'b1;
      fetch_id = 7'(fetches);
      fetch_addr = BLOCK;
      fetch_br_valid = 2'b01;
      fetch_br_offset0 = OFFSET;
      fetch_br_offset1 = OFFSET + 6'd2;
      fetches++;
    end
    if (core_cycle >= 4 && cycle_fetch[core_cycle - 4]) begin
      tage_valid = 1'b1;
      tage_taken = 2'b00;
    end
    if (core_cycle >= RETIRE_DELAY && cycle_fetch[core_cycle - RETIRE_DELAY]) begin
      retire_valid = 1'b1;
      retire_id = 7'(cycle_fetch_number[core_cycle - RETIRE_DELAY]);
      retire_addr = BLOCK;
      retire_br_valid = 2'b01;
      retire_br_offset0 = OFFSET;
      retire_br_offset1 = OFFSET + 6'd2;
      retire_taken = 2'b01;
      retire_tage_taken = 2'b00;
    end

    core_cycle++;
    -> cycle_done;
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  // AHB-LITE MASTER
  // Inputs change 0.3 ns after the rising edge and outputs are read at the falling edge. Transfers are not
  // pipelined, so two writes in a row have their data phases two hclk cycles apart.
  realtime data_phase_end;  // the rising edge that ends the last data phase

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
    data_phase_end = $realtime + hclk_ns / 2.0;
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

  // STATUS
  function automatic logic [31:0] status_value(input logic core_reset, input logic loaded, input logic pending);
    return {20'h0, 4'(vbp_pkg::NUM_TABLES), 5'h0, pending, loaded, core_reset};
  endfunction

  // A STATUS read that must show a transfer still to be acknowledged.
  task automatic check_pending(input string when);
    logic [31:0] status;
    read_okay(REG_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("pending: STATUS %h %s, PENDING is %b, expected 1", status, when, status[2]));
    end
    if (status[31:3] !== status_value(1'b0, 1'b0, 1'b0) >> 3) begin
      fail($sformatf("STATUS %h %s, bits [31:3] expected %h", status, when, status_value(1'b0, 1'b0, 1'b0) >> 3));
    end
  endtask

  // Polls STATUS until the configuration is in force. loaded_edge ends the address phase of the last read.
  realtime loaded_edge;

  task automatic wait_loaded(input string when);
    int polls;
    logic [31:0] status;
    polls = 0;
    do begin
      read_okay(REG_STATUS, status);
      polls++;
    end while ((status[1] !== 1'b1 || status[2] !== 1'b0) && polls < 200);
    loaded_edge = data_phase_end - hclk_ns;
    if (status !== status_value(1'b0, 1'b1, 1'b0)) begin
      fail($sformatf("STATUS %h %s after %0d reads, expected %h", status, when, polls,
                     status_value(1'b0, 1'b1, 1'b0)));
    end
  endtask

  // RESET AND CONFIGURATION
  task automatic reset_and_configure;
    int release_cycle;
    logic [31:0] status;

    core_reset_hold = 1'b1;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    wait_cycles(12);
    repeat (4) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    core_reset_hold = 1'b0;
    @(cycle_done);
    release_cycle = core_cycle - 1;

    // The register file holds its reset values and no transfer has been acknowledged since the reset.
    read_okay(REG_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("pending: STATUS %h in the first read after hresetn is released, PENDING is %b, expected 1",
                     status, status[2]));
    end
    if (status[11:8] !== 4'(vbp_pkg::NUM_TABLES)) begin
      setup_fail($sformatf("STATUS %h gives %0d tables, expected %0d", status, status[11:8], vbp_pkg::NUM_TABLES));
    end

    for (int k = 1; k <= vbp_pkg::NUM_TABLES; k++) begin
      write_okay(REG_SEED + 8'(4 * (k - 1)), 32'h0);
    end
    write_okay(REG_CTRL, 32'h1);
    check_pending("after the CTRL write that enables the predictor");
    wait_loaded("after the CTRL write that enables the predictor");

    // The clear that follows the core reset runs for 128 cycles.
    while (core_cycle < release_cycle + CLEAR_ROWS + 8) begin
      @(cycle_done);
    end
  endtask

  // TRAINING
  task automatic train_block;
    traffic = 1'b1;
    wait_cycles(TRAIN_CYCLES);
    for (int n = fetches - 5 - STEADY_FETCHES; n < fetches - 5; n++) begin
      if (fetch_outputs[n] !== ENABLED) begin
        setup_fail($sformatf("fetch %0d after %0d cycles of training gives taken/override/confident %b, expected %b",
                             n, TRAIN_CYCLES, fetch_outputs[n], ENABLED));
      end
    end
  endtask

  // SCENARIO
  // The second write's data phase ends two or more hclk cycles after the first's. The transfer of ENABLE = 0
  // has started by then, so the second write goes with the next transfer and the core must run disabled for
  // a while in between. PHASE moves the edges of the two clocks against each other.
  int scenarios = 0;
  int disabled_total = 0;

  task automatic scenario(input int gap, input int phase);
    int first;
    int last;
    realtime first_write_end;
    realtime second_write_end;
    int disabled;
    int runs;
    logic [2:0] previous;
    string pattern;

    wait_cycles(phase);
    first = fetches;
    write_okay(REG_CTRL, 32'h0);
    first_write_end = data_phase_end;
    repeat (gap) @(posedge hclk);
    write_okay(REG_CTRL, 32'h1);
    second_write_end = data_phase_end;
    check_pending($sformatf("just after the second CTRL write (gap %0d, phase %0d)", gap, phase));
    wait_loaded($sformatf("after the second CTRL write (gap %0d, phase %0d)", gap, phase));
    wait_cycles(16);
    last = fetches - 6;

    disabled = 0;
    runs = 0;
    previous = ENABLED;
    pattern = "";
    for (int n = first; n <= last; n++) begin
      pattern = {pattern, fetch_outputs[n] === ENABLED ? "1" : fetch_outputs[n] === DISABLED ? "0" : "x"};
      if (fetch_outputs[n] !== ENABLED && fetch_outputs[n] !== DISABLED) begin
        fail($sformatf("fetch %0d (gap %0d, phase %0d): taken/override/confident %b, expected %b or %b", n, gap,
                       phase, fetch_outputs[n], ENABLED, DISABLED));
      end else if (fetch_outputs[n] === DISABLED) begin
        disabled++;
        if (previous === ENABLED) begin
          runs++;
        end
        if (fetch_edge[n] < first_write_end) begin
          fail($sformatf("fetch %0d (gap %0d, phase %0d) ran disabled before the first CTRL write ended", n, gap,
                         phase));
        end
        if (fetch_edge[n] > loaded_edge + core_ns) begin
          fail($sformatf("fetch %0d (gap %0d, phase %0d) ran disabled after STATUS showed ENABLE = 1 in force", n,
                         gap, phase));
        end
      end
      previous = fetch_outputs[n];
    end

    $display("CONFIG_TRANSFER lookups gap %0d phase %0d: second write %0.3f ns after the first, outputs %s", gap, phase,
             second_write_end - first_write_end, pattern);
    if (disabled == 0) begin
      fail($sformatf("transfer: gap %0d phase %0d: no lookup ran disabled, so the core never took ENABLE = 0, which the transfer under way at the second write carries",
                     gap, phase));
    end else if (runs != 1) begin
      fail($sformatf("transfer: gap %0d phase %0d: %0d separate runs of disabled lookups, expected one", gap,
                     phase, runs));
    end
    scenarios++;
    disabled_total += disabled;
  endtask

  // RUN
  initial begin
    wait_cycles(2);
    reset_and_configure();
    train_block();
    for (int gap = 0; gap < GAPS; gap++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        scenario(gap, phase);
      end
    end
    traffic = 1'b0;
    wait_cycles(RETIRE_DELAY + 8);

    if (errors == 0) begin
      $display("CONFIG_TRANSFER %0d scenarios, %0d disabled lookups in all", scenarios, disabled_total);
      $display("CONFIG_TRANSFER PASS");
      $display("BENCH PASS");
    end else begin
      $display("CONFIG_TRANSFER FAIL %0d mismatches in %0d scenarios", errors, scenarios);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
