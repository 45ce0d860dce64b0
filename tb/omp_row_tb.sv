// ==========================================================================
// omp_row_tb.sv   Self-checking testbench of the four-instance row
// ==========================================================================

module omp_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam int          INSTANCES      = 4;
  localparam int          CHAIN_CYCLES   = 3 * INSTANCES;
  localparam int          BASIC_CELLS    = 6;
  localparam int          WORKLOAD_CELLS = 2;
  localparam int          MAX_WORDS      = 256;
  localparam real         HCLK_PERIOD_NS = 20.0;
  localparam real         HCLK_PHASE_NS  = 3.7;
  localparam real         WATCHDOG_NS    = 6.0e5;

  localparam logic [12:0] CTRL           = 13'h1000;
  localparam logic [12:0] LIMIT          = 13'h1004;
  localparam logic [12:0] THRESHOLD      = 13'h1008;
  localparam logic [12:0] STATUS         = 13'h100C;
  localparam logic [12:0] DROPS          = 13'h1010;
  localparam logic [12:0] CELLS          = 13'h1014;
  localparam logic [12:0] INST_ID        = 13'h1018;

  localparam logic [1:0]  IDLE           = 2'd0;
  localparam logic [1:0]  NONSEQ         = 2'd2;
  localparam logic [2:0]  BYTE           = 3'd0;
  localparam logic [2:0]  HALF           = 3'd1;
  localparam logic [2:0]  WORD           = 3'd2;

  // ========================================================================
  // Design ports
  // ========================================================================

  logic        clk           = 1'b0;
  logic        hclk          = 1'b0;
  logic        rst_n         = 1'b1;
  logic        hresetn       = 1'b1;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [31:0] scan_in       = 32'd0;
  wire  [31:0] scan_out;

  logic        cell_in_valid = 1'b0;
  logic        cell_in_last  = 1'b0;
  logic [1:0]  cell_in_tag   = 2'd0;
  logic [63:0] cell_in_data  = 64'd0;
  logic        res_in_valid  = 1'b0;
  logic [63:0] res_in_data   = 64'd0;
  wire  [3:0]  credit_out;

  wire         cell_out_valid;
  wire         cell_out_last;
  wire  [1:0]  cell_out_tag;
  wire  [63:0] cell_out_data;
  wire         res_out_valid;
  wire  [63:0] res_out_data;
  logic [3:0]  credit_in     = 4'd0;

  logic        hsel      [INSTANCES];
  logic [12:0] haddr     [INSTANCES];
  logic [1:0]  htrans    [INSTANCES];
  logic        hwrite    [INSTANCES];
  logic [2:0]  hsize     [INSTANCES];
  logic [31:0] hwdata    [INSTANCES];
  wire  [31:0] hrdata    [INSTANCES];
  wire         hreadyout [INSTANCES];
  wire         hresp     [INSTANCES];

  initial begin
    for (int k = 0; k < INSTANCES; k++) begin
      hsel[k]   = 1'b0;
      haddr[k]  = 13'd0;
      htrans[k] = IDLE;
      hwrite[k] = 1'b0;
      hsize[k]  = WORD;
      hwdata[k] = 32'd0;
    end
  end

  // Each slave is alone on its bus, so its hready is its own hreadyout.
  omp_row dut (
    .cell_in_valid  (cell_in_valid),
    .cell_in_last   (cell_in_last),
    .cell_in_tag    (cell_in_tag),
    .cell_in_data   (cell_in_data),
    .res_in_valid   (res_in_valid),
    .res_in_data    (res_in_data),
    .credit_out     (credit_out),
    .cell_out_valid (cell_out_valid),
    .cell_out_last  (cell_out_last),
    .cell_out_tag   (cell_out_tag),
    .cell_out_data  (cell_out_data),
    .res_out_valid  (res_out_valid),
    .res_out_data   (res_out_data),
    .credit_in      (credit_in),
    .ahb0_hsel      (hsel[0]),
    .ahb0_haddr     (haddr[0]),
    .ahb0_htrans    (htrans[0]),
    .ahb0_hwrite    (hwrite[0]),
    .ahb0_hsize     (hsize[0]),
    .ahb0_hwdata    (hwdata[0]),
    .ahb0_hready    (hreadyout[0]),
    .ahb0_hrdata    (hrdata[0]),
    .ahb0_hreadyout (hreadyout[0]),
    .ahb0_hresp     (hresp[0]),
    .ahb1_hsel      (hsel[1]),
    .ahb1_haddr     (haddr[1]),
    .ahb1_htrans    (htrans[1]),
    .ahb1_hwrite    (hwrite[1]),
    .ahb1_hsize     (hsize[1]),
    .ahb1_hwdata    (hwdata[1]),
    .ahb1_hready    (hreadyout[1]),
    .ahb1_hrdata    (hrdata[1]),
    .ahb1_hreadyout (hreadyout[1]),
    .ahb1_hresp     (hresp[1]),
    .ahb2_hsel      (hsel[2]),
    .ahb2_haddr     (haddr[2]),
    .ahb2_htrans    (htrans[2]),
    .ahb2_hwrite    (hwrite[2]),
    .ahb2_hsize     (hsize[2]),
    .ahb2_hwdata    (hwdata[2]),
    .ahb2_hready    (hreadyout[2]),
    .ahb2_hrdata    (hrdata[2]),
    .ahb2_hreadyout (hreadyout[2]),
    .ahb2_hresp     (hresp[2]),
    .ahb3_hsel      (hsel[3]),
    .ahb3_haddr     (haddr[3]),
    .ahb3_htrans    (htrans[3]),
    .ahb3_hwrite    (hwrite[3]),
    .ahb3_hsize     (hsize[3]),
    .ahb3_hwdata    (hwdata[3]),
    .ahb3_hready    (hreadyout[3]),
    .ahb3_hrdata    (hrdata[3]),
    .ahb3_hreadyout (hreadyout[3]),
    .ahb3_hresp     (hresp[3]),
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================

  real clk_period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts at an offset that no multiple of the clk period meets
  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Every input of the row but the resets changes on a falling edge. Driven
  // on the rising edge, a change reaches the latch-based clock gates only
  // after Verilator has evaluated the gated clocks, and the first beat of a
  // burst is lost.

  // ========================================================================
  // Verdict
  // ========================================================================

  string  test_name   = "workload";
  int     error_count = 0;
  longint cycle       = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The run stops at the 40th error, since a lost word leaves every later
  // word of its instance unmatched.
  function automatic void report_error(string message);
    error_count++;
    $display("BENCH FAIL %s: clk cycle %0d: %s", test_name, cycle, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (tag %06h final %0d hit %0d target %0d atom %0d)",
                     word, word[63:43], word[42], word[41], word[40:39], word[38:32]);
  endfunction

  // ========================================================================
  // Vector sets
  // ========================================================================

  // Bit 16, 32 or 64 stays set where a file gave no line, so a short or
  // missing file is caught.
  logic [16:0] basic_dict       [0:2047];
  logic [32:0] basic_cfg        [0:3];
  logic [64:0] basic_cells      [0:9*24-1];
  logic [64:0] basic_results    [0:64];
  logic [16:0] workload_dict    [0:2047];
  logic [32:0] workload_cfg     [0:3];
  logic [64:0] workload_cells   [0:9*40-1];
  logic [64:0] workload_results [0:159];

  // Per instance: dictionary, configuration, cells and expected words
  logic [15:0] dictionary  [INSTANCES][0:2047];
  logic [31:0] limit_value [INSTANCES];
  logic [31:0] threshold   [INSTANCES];
  logic [63:0] beats       [INSTANCES][$];
  logic [63:0] expected    [INSTANCES][$];
  int          cell_count  [INSTANCES];

  function automatic void check_lines(string file, int missing);
    if (missing != 0)
      report_error($sformatf("tests/cases/%s lacks %0d lines", file, missing));
  endfunction

  task automatic load_vectors();
    int missing;

    foreach (basic_dict[i]) basic_dict[i] = 17'h1_0000;
    foreach (basic_cfg[i]) basic_cfg[i] = {1'b1, 32'd0};
    foreach (basic_cells[i]) basic_cells[i] = {1'b1, 64'd0};
    foreach (basic_results[i]) basic_results[i] = {1'b1, 64'd0};
    foreach (workload_dict[i]) workload_dict[i] = 17'h1_0000;
    foreach (workload_cfg[i]) workload_cfg[i] = {1'b1, 32'd0};
    foreach (workload_cells[i]) workload_cells[i] = {1'b1, 64'd0};
    foreach (workload_results[i]) workload_results[i] = {1'b1, 64'd0};

    $readmemh("tests/cases/basic.dict.hex", basic_dict);
    $readmemh("tests/cases/basic.cfg.hex", basic_cfg);
    $readmemh("tests/cases/basic.cells.hex", basic_cells);
    $readmemh("tests/cases/basic.results.hex", basic_results);
    $readmemh("tests/cases/workload.dict.hex", workload_dict);
    $readmemh("tests/cases/workload.cfg.hex", workload_cfg);
    $readmemh("tests/cases/workload.cells.hex", workload_cells);
    $readmemh("tests/cases/workload.results.hex", workload_results);

    missing = 0;
    foreach (basic_dict[i]) missing += int'(basic_dict[i][16]);
    check_lines("basic.dict.hex", missing);
    missing = 0;
    foreach (basic_cfg[i]) missing += int'(basic_cfg[i][32]);
    check_lines("basic.cfg.hex", missing);
    missing = 0;
    foreach (basic_cells[i]) missing += int'(basic_cells[i][64]);
    check_lines("basic.cells.hex", missing);
    missing = 0;
    foreach (basic_results[i]) missing += int'(basic_results[i][64]);
    check_lines("basic.results.hex", missing);
    missing = 0;
    foreach (workload_dict[i]) missing += int'(workload_dict[i][16]);
    check_lines("workload.dict.hex", missing);
    missing = 0;
    foreach (workload_cfg[i]) missing += int'(workload_cfg[i][32]);
    check_lines("workload.cfg.hex", missing);
    missing = 0;
    foreach (workload_cells[i]) missing += int'(workload_cells[i][64]);
    check_lines("workload.cells.hex", missing);
    missing = 0;
    foreach (workload_results[i]) missing += int'(workload_results[i][64]);
    check_lines("workload.results.hex", missing);
    if (basic_cfg[2][31:0] != 24 || basic_cfg[3][31:0] != 65 ||
        workload_cfg[2][31:0] != 40 || workload_cfg[3][31:0] != 160)
      report_error("vector set sizes differ from the files' counts");
    if (error_count != 0) finish_run();
  endtask

  // Instance 0 takes the first basic cells, and instance k the k-th group
  // of workload cells, so every tag on the result bus is distinct.
  task automatic plan_instances();
    int word_index;

    for (int i = 0; i < 2048; i++) dictionary[0][i] = basic_dict[i][15:0];
    limit_value[0] = basic_cfg[0][31:0];
    threshold[0]   = basic_cfg[1][31:0];
    cell_count[0]  = BASIC_CELLS;
    for (int line = 0; line < 9 * BASIC_CELLS; line++) beats[0].push_back(basic_cells[line][63:0]);
    word_index = 0;
    for (int cell_index = 0; cell_index < BASIC_CELLS; cell_index++) begin
      do begin
        expected[0].push_back(basic_results[word_index][63:0]);
        word_index++;
      end while (!basic_results[word_index - 1][42]);
    end

    for (int k = 1; k < INSTANCES; k++) begin
      int first;
      first = (k - 1) * WORKLOAD_CELLS;
      for (int i = 0; i < 2048; i++) dictionary[k][i] = workload_dict[i][15:0];
      limit_value[k] = workload_cfg[0][31:0];
      threshold[k]   = workload_cfg[1][31:0];
      cell_count[k]  = WORKLOAD_CELLS;
      for (int line = 9 * first; line < 9 * (first + WORKLOAD_CELLS); line++)
        beats[k].push_back(workload_cells[line][63:0]);
      for (int word = 4 * first; word < 4 * (first + WORKLOAD_CELLS); word++)
        expected[k].push_back(workload_results[word][63:0]);
    end
  endtask

  // ========================================================================
  // AHB-Lite masters, one per instance
  // ========================================================================

  // Single transfers: address phase, then a data phase that ends on the
  // first hclk edge with hreadyout high.
  task automatic ahb_transfer(input int k, input logic write, input logic [12:0] address,
                              input logic [2:0] size, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel[k]   = 1'b1;
    haddr[k]  = address;
    htrans[k] = NONSEQ;
    hwrite[k] = write;
    hsize[k]  = size;
    @(posedge hclk);
    if (hreadyout[k] !== 1'b1)
      report_error($sformatf("instance %0d: hreadyout %b in an address phase", k, hreadyout[k]));
    @(negedge hclk);
    hsel[k]   = 1'b0;
    htrans[k] = IDLE;
    hwdata[k] = write ? write_data : 32'd0;
    do @(posedge hclk); while (hreadyout[k] === 1'b0);
    if (hreadyout[k] !== 1'b1)
      report_error($sformatf("instance %0d: hreadyout unknown at %04h", k, address));
    read_data = hrdata[k];
    error = hresp[k];
  endtask

  task automatic ahb_write(input int k, input logic [12:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    ahb_transfer(k, 1'b1, address, WORD, data, ignored, error);
    if (error !== 1'b0)
      report_error($sformatf("instance %0d: write %04h got response %b", k, address, error));
  endtask

  task automatic ahb_read(input int k, input logic [12:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(k, 1'b0, address, WORD, 32'd0, data, error);
    if (error !== 1'b0)
      report_error($sformatf("instance %0d: read %04h got response %b", k, address, error));
  endtask

  task automatic expect_register(input int k, input logic [12:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    logic [31:0] data;
    ahb_read(k, address, data);
    if ((data & mask) !== value)
      report_error($sformatf("instance %0d: register %04h reads %08h, expected %08h under %08h",
                             k, address, data, value, mask));
  endtask

  // Wait for stopped with the compute domain out of reset, load the
  // dictionary and configuration, check the strap and enable the solver.
  bit configured [INSTANCES] = '{default: 1'b0};

  task automatic configure(input int k);
    logic [31:0] status;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      ahb_read(k, STATUS, status);
      polls++;
    end while (status[1:0] != 2'b01 && polls < 200);
    if (status[1:0] != 2'b01)
      report_error($sformatf("instance %0d: STATUS %08h, never stopped after reset", k, status));

    expect_register(k, INST_ID, 32'hFFFF_FFFF, k);

    // A byte access to the dictionary is refused.
    ahb_transfer(k, 1'b1, 13'h0001, BYTE, 32'd0, status, error);
    if (error !== 1'b1)
      report_error($sformatf("instance %0d: byte write to the dictionary got response %b", k, error));

    ahb_write(k, LIMIT, limit_value[k]);
    ahb_write(k, THRESHOLD, threshold[k]);
    for (int word = 0; word < 1024; word++)
      ahb_write(k, 13'(4 * word), {dictionary[k][2 * word + 1], dictionary[k][2 * word]});

    // One halfword read back from the far end of the dictionary.
    ahb_transfer(k, 1'b0, 13'h0FFE, HALF, 32'd0, status, error);
    if (error !== 1'b0 || status !== {2{dictionary[k][2047]}})
      report_error($sformatf("instance %0d: halfword 0FFE reads %08h with response %b", k, status, error));

    expect_register(k, LIMIT, 32'hFFFF_FFFF, limit_value[k]);
    ahb_write(k, CTRL, 32'd1);

    // With the solver enabled the configuration is locked.
    ahb_transfer(k, 1'b1, THRESHOLD, WORD, 32'd0, status, error);
    if (error !== 1'b1)
      report_error($sformatf("instance %0d: THRESHOLD write while enabled got response %b", k, error));
    configured[k] = 1'b1;
  endtask

  // ========================================================================
  // Dispatcher
  // ========================================================================

  // The dispatcher holds one credit per instance after rst_n. Cells go out
  // round robin at full bus rate, each only while its credit is held.
  bit credit_held  [INSTANCES] = '{default: 1'b0};
  int cells_sent   [INSTANCES] = '{default: 0};
  int credits_back [INSTANCES] = '{default: 0};

  task automatic send_cell(input int k);
    while (!credit_held[k]) @(negedge clk);
    credit_held[k] = 1'b0;
    for (int beat = 0; beat < 9; beat++) begin
      cell_in_valid = 1'b1;
      cell_in_last  = (beat == 8);
      cell_in_tag   = 2'(k);
      cell_in_data  = beats[k].pop_front();
      @(negedge clk);
    end
    cells_sent[k]++;
    cell_in_valid = 1'b0;
    cell_in_last  = 1'b0;
    cell_in_data  = 64'd0;
  endtask

  task automatic dispatch();
    int rounds;
    rounds = 0;
    foreach (cell_count[k]) if (cell_count[k] > rounds) rounds = cell_count[k];
    @(negedge clk);
    for (int round = 0; round < rounds; round++)
      for (int k = INSTANCES - 1; k >= 0; k--)
        if (round < cell_count[k]) send_cell(k);
  endtask

  function automatic bit all_expected_seen();
    for (int k = 0; k < INSTANCES; k++)
      if (expected[k].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // ========================================================================
  // East and west monitors
  // ========================================================================

  // Words and credit bits put in at the west and east ends are due at the
  // far end CHAIN_CYCLES later, whatever the instances are doing.
  logic [64:0] result_due [longint];
  logic [3:0]  credit_due [longint];
  int          injected_words = 0;
  int          own_words      = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_in_valid === 1'b1)
        result_due[cycle + CHAIN_CYCLES] = {1'b1, res_in_data};
      if (credit_in !== 4'd0)
        credit_due[cycle + CHAIN_CYCLES] = credit_in;

      // result port
      if (result_due.exists(cycle)) begin
        if (res_out_valid !== 1'b1 || res_out_data !== result_due[cycle][63:0])
          report_error($sformatf("west word %016h not passed through, east shows %b %016h",
                                 result_due[cycle][63:0], res_out_valid, res_out_data));
        else
          injected_words++;
        result_due.delete(cycle);
      end else if (res_out_valid === 1'b1) begin
        match_result(res_out_data);
      end else if (res_out_valid !== 1'b0) begin
        report_error("res_out_valid unknown");
      end

      // credit chain
      for (int k = 0; k < INSTANCES; k++) begin
        logic injected;
        injected = credit_due.exists(cycle) && credit_due[cycle][k];
        if (credit_out[k] === 1'b1 && !injected) begin
          if (credit_held[k])
            report_error($sformatf("credit %0d returned with no cell outstanding", k));
          credit_held[k] = 1'b1;
          credits_back[k]++;
        end else if (credit_out[k] !== 1'b1 && injected) begin
          report_error($sformatf("credit_in[%0d] not passed to credit_out", k));
        end else if (credit_out[k] !== 1'b0 && credit_out[k] !== 1'b1) begin
          report_error($sformatf("credit_out[%0d] unknown", k));
        end
      end
      credit_due.delete(cycle);

      // Every tag value names one instance, so no beat leaves the east end.
      if (cell_out_valid !== 1'b0)
        report_error($sformatf("cell beat on the east port: valid %b tag %0d data %016h",
                               cell_out_valid, cell_out_tag, cell_out_data));
    end
  end

  // A word must be the next one expected from one of the instances.
  function automatic void match_result(logic [63:0] word);
    for (int k = 0; k < INSTANCES; k++) begin
      if (expected[k].size() != 0 && expected[k][0] === word) begin
        void'(expected[k].pop_front());
        own_words++;
        return;
      end
    end
    report_error($sformatf("unexpected result word %s", describe(word)));
    for (int k = 0; k < INSTANCES; k++)
      if (expected[k].size() != 0)
        $display("  instance %0d expects %s", k, describe(expected[k][0]));
  endfunction

  // West result words from the moment every solver runs until the last own
  // word is out, in bursts of up to eight, so own words must wait for free
  // slots.
  task automatic inject_results();
    int n;
    wait (configured[0] && configured[1] && configured[2] && configured[3]);
    @(negedge clk);
    n = 0;
    while (!all_expected_seen()) begin
      res_in_valid = 1'b1;
      res_in_data  = {21'h15A5A5 ^ 21'(n), 1'b1, 1'b1, 2'(n), 7'(n * 5), 32'hC0DE_0000 | 32'(n)};
      @(negedge clk);
      if (n % 24 < 16 || n % 24 == 23) begin
        res_in_valid = 1'b0;
        repeat (3 + (n * 7) % 29) @(negedge clk);
      end
      n++;
    end
    res_in_valid = 1'b0;
  endtask

  // Credit bits from the east, sent once the instances are quiet.
  task automatic inject_credits();
    @(negedge clk);
    for (int pattern = 1; pattern < 16; pattern++) begin
      credit_in = 4'(pattern);
      @(negedge clk);
      credit_in = 4'd0;
      repeat (pattern % 3) @(negedge clk);
    end
    repeat (CHAIN_CYCLES + 4) @(negedge clk);
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  bit reset_done = 1'b0;
  bit dispatched = 1'b0;

  initial begin wait (reset_done); configure(0); end
  initial begin wait (reset_done); configure(1); end
  initial begin wait (reset_done); configure(2); end
  initial begin wait (reset_done); configure(3); end
  initial begin wait (reset_done); dispatch(); dispatched = 1'b1; end
  initial begin wait (reset_done); inject_results(); end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "workload") begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end

    load_vectors();
    plan_instances();

    // Both resets fall once, so that every register with an asynchronous
    // reset sees an edge whatever state it started in, and rise again each
    // on its own clock.
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    for (int k = 0; k < INSTANCES; k++) credit_held[k] = 1'b1;

    // Cells are queued while the dictionaries load, and the solvers start
    // as each instance is enabled.
    reset_done = 1'b1;
    wait (configured[0] && configured[1] && configured[2] && configured[3] && dispatched);

    while (!all_expected_seen() || result_due.size() != 0) @(posedge clk);
    repeat (CHAIN_CYCLES + 4) @(posedge clk);
    inject_credits();

    for (int k = 0; k < INSTANCES; k++) begin
      if (credits_back[k] != cells_sent[k] || !credit_held[k])
        report_error($sformatf("instance %0d: %0d cells sent, %0d credits back", k, cells_sent[k],
                               credits_back[k]));
      expect_register(k, CELLS, 32'hFFFF_FFFF, cell_count[k]);
      expect_register(k, DROPS, 32'h0000_FFFF, 32'd0);
      expect_register(k, STATUS, 32'h0000_3F02, 32'd0);
    end
    $display("row: %0d words from the instances, %0d west words passed through", own_words,
             injected_words);
    finish_run();
  end

endmodule
