// ==========================================================================
// omp_row_tb.sv   Self-checking testbench of the four-instance row
// ==========================================================================

// LANE_STAGES is the number of a lane's registers from its read counter to
// its score, which sets the length of a dictionary pass.
module omp_row_tb #(
  parameter int LANES       = 4,
  parameter int LANE_STAGES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam int          INSTANCES        = 4;
  localparam int          LINK_CYCLES      = 3;
  localparam int          ROW_CYCLES       = LINK_CYCLES * INSTANCES;
  localparam int          QUEUE_CELLS      = 32;
  localparam int          BUFFER_WORDS     = 8;
  localparam int          MAX_CELLS        = 40;
  localparam int          MAX_WORDS        = 160;
  localparam int          MAX_REQUESTS     = 1100;
  localparam int          CELL_CYCLES_GOAL = 2600;
  localparam int          CELLS_PER_S_GOAL = 46000;
  localparam longint      COMPUTE_HZ       = 120_000_000;
  localparam int          CELL_TIMEOUT     = 4000;
  localparam int          MAX_ERRORS       = 40;
  localparam real         HCLK_PERIOD_NS   = 20.0;
  localparam real         HCLK_PHASE_NS    = 3.7;

  localparam int          SETS             = 7;
  localparam int          SET_BASIC        = 0;
  localparam int          SET_EDGE         = 1;
  localparam int          SET_LIMIT        = 2;
  localparam int          SET_RANDDICT     = 3;
  localparam int          SET_SPARSE       = 4;
  localparam int          SET_WORKLOAD     = 5;
  localparam int          SET_LAST127      = 6;

  localparam logic [12:0] CTRL             = 13'h1000;
  localparam logic [12:0] LIMIT            = 13'h1004;
  localparam logic [12:0] THRESHOLD        = 13'h1008;
  localparam logic [12:0] STATUS           = 13'h100C;
  localparam logic [12:0] DROPS            = 13'h1010;
  localparam logic [12:0] CELLS            = 13'h1014;
  localparam logic [12:0] INST_ID          = 13'h1018;
  localparam logic [31:0] STATUS_MASK      = 32'h0000_3F03;

  localparam logic [1:0]  IDLE             = 2'd0;
  localparam logic [1:0]  BUSY             = 2'd1;
  localparam logic [1:0]  NONSEQ           = 2'd2;
  localparam logic [1:0]  SEQ              = 2'd3;
  localparam logic [2:0]  BYTE             = 3'd0;
  localparam logic [2:0]  HALF             = 3'd1;
  localparam logic [2:0]  WORD             = 3'd2;

  // A cell whose energy at load is below 16 times this threshold stops with
  // one word with hit low and reads no dictionary. Quick cells keep their
  // samples within 13 bits, so their energy stays below 2^29.
  localparam logic [31:0] QUICK_THRESHOLD  = 32'h1000_0000;

  // ========================================================================
  // Design ports
  // ========================================================================

  logic        clk           = 1'b0;
  logic        hclk          = 1'b0;
  // With +power_up both resets are low from time zero, as at power-up
  logic        rst_n         = !$test$plusargs("power_up");
  logic        hresetn       = !$test$plusargs("power_up");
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
  wire         hready    [INSTANCES];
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

  // Each slave is alone on its bus, so hready is its own hreadyout. An
  // unknown hreadyout is reported by the bus model rather than passed back.
  for (genvar k = 0; k < INSTANCES; k++) begin : g_ready
    assign hready[k] = (hreadyout[k] !== 1'b0);
  end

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
    .ahb0_hready    (hready[0]),
    .ahb0_hrdata    (hrdata[0]),
    .ahb0_hreadyout (hreadyout[0]),
    .ahb0_hresp     (hresp[0]),
    .ahb1_hsel      (hsel[1]),
    .ahb1_haddr     (haddr[1]),
    .ahb1_htrans    (htrans[1]),
    .ahb1_hwrite    (hwrite[1]),
    .ahb1_hsize     (hsize[1]),
    .ahb1_hwdata    (hwdata[1]),
    .ahb1_hready    (hready[1]),
    .ahb1_hrdata    (hrdata[1]),
    .ahb1_hreadyout (hreadyout[1]),
    .ahb1_hresp     (hresp[1]),
    .ahb2_hsel      (hsel[2]),
    .ahb2_haddr     (haddr[2]),
    .ahb2_htrans    (htrans[2]),
    .ahb2_hwrite    (hwrite[2]),
    .ahb2_hsize     (hsize[2]),
    .ahb2_hwdata    (hwdata[2]),
    .ahb2_hready    (hready[2]),
    .ahb2_hrdata    (hrdata[2]),
    .ahb2_hreadyout (hreadyout[2]),
    .ahb2_hresp     (hresp[2]),
    .ahb3_hsel      (hsel[3]),
    .ahb3_haddr     (haddr[3]),
    .ahb3_htrans    (htrans[3]),
    .ahb3_hwrite    (hwrite[3]),
    .ahb3_hsize     (hsize[3]),
    .ahb3_hwdata    (hwdata[3]),
    .ahb3_hready    (hready[3]),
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

  real clk_period_ns = 7.5;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk at a phase that no multiple of the clk period meets
  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Every input but the resets changes on a falling edge of its clock. In
  // this simulator a change on the rising edge reaches the latch-based clock
  // gates only after the gated clocks are evaluated, and the design then
  // seems to take it a cycle late.

  // ========================================================================
  // Verdict
  // ========================================================================

  string  test_name   = "";
  int     error_count = 0;
  longint cycle       = 0;
  real    watchdog_ns = 1.0e6;
  bit     finishing   = 1'b0;

  // The run ends at its 40th error, since a lost word leaves every later
  // word of its instance unmatched.
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL %s: clk cycle %0d, %0t: %s", test_name, cycle, $realtime, message);
    if (error_count >= MAX_ERRORS) finishing = 1'b1;
  endfunction

  initial begin : finisher
    wait (finishing);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

  // The caller stops here for good and the finisher prints the verdict
  task automatic abort_run(string message);
    report_error(message);
    finishing = 1'b1;
    forever @(posedge hclk);
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    abort_run($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (tag %06h final %0d hit %0d target %0d atom %0d amp %0d %0d)", word,
                     word[63:43], word[42], word[41], word[40:39], word[38:32],
                     $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // ========================================================================
  // Vector sets
  // ========================================================================

  string       set_names      [SETS] = '{"basic", "edge", "limit", "randdict", "sparse", "workload",
                                         "last127"};

  // One bit above the width of each entry stays set where the file gave no
  // line, so a short or missing file is caught.
  logic [16:0] file_dict      [0:2047];
  logic [32:0] file_cfg       [0:3];
  logic [64:0] file_cells     [0:9*MAX_CELLS-1];
  logic [64:0] file_results   [0:MAX_WORDS-1];

  logic [15:0] set_dict       [SETS][0:2047];
  logic [63:0] set_beats      [SETS][0:9*MAX_CELLS-1];
  logic [63:0] set_words      [SETS][0:MAX_WORDS-1];
  int          set_first_word [SETS][0:MAX_CELLS-1];
  int          set_cell_words [SETS][0:MAX_CELLS-1];
  int          set_cells      [SETS];
  int          set_word_count [SETS];
  logic [31:0] set_limit      [SETS];
  logic [31:0] set_threshold  [SETS];

  function automatic bit file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_set(int s);
    string base;
    string name;
    int    word;
    int    count;

    name = set_names[s];
    base = {"tests/cases/", name};
    foreach (file_dict[i]) file_dict[i] = 17'h1_0000;
    foreach (file_cfg[i]) file_cfg[i] = {1'b1, 32'd0};
    foreach (file_cells[i]) file_cells[i] = {1'b1, 64'd0};
    foreach (file_results[i]) file_results[i] = {1'b1, 64'd0};

    if (!file_present({base, ".dict.hex"}) || !file_present({base, ".cfg.hex"}) ||
        !file_present({base, ".cells.hex"}) || !file_present({base, ".results.hex"}))
      abort_run($sformatf("vector set %s is incomplete under tests/cases", name));
    $readmemh({base, ".dict.hex"}, file_dict);
    $readmemh({base, ".cfg.hex"}, file_cfg);
    $readmemh({base, ".cells.hex"}, file_cells);
    $readmemh({base, ".results.hex"}, file_results);

    // configuration
    foreach (file_cfg[i])
      if (file_cfg[i][32]) abort_run($sformatf("%s.cfg.hex is short", name));
    set_limit[s]      = file_cfg[0][31:0];
    set_threshold[s]  = file_cfg[1][31:0];
    set_cells[s]      = int'(file_cfg[2][31:0]);
    set_word_count[s] = int'(file_cfg[3][31:0]);
    if (set_limit[s] > 3 || set_cells[s] < 1 || set_cells[s] > MAX_CELLS ||
        set_word_count[s] < set_cells[s] || set_word_count[s] > MAX_WORDS)
      abort_run($sformatf("%s.cfg.hex holds limit %0d, %0d cells, %0d words", name, set_limit[s],
                          set_cells[s], set_word_count[s]));

    // dictionary and cells
    foreach (file_dict[i]) begin
      if (file_dict[i][16]) abort_run($sformatf("%s.dict.hex is short", name));
      set_dict[s][i] = file_dict[i][15:0];
    end
    for (int line = 0; line < 9 * set_cells[s]; line++) begin
      if (file_cells[line][64]) abort_run($sformatf("%s.cells.hex is short", name));
      set_beats[s][line] = file_cells[line][63:0];
    end
    if (set_cells[s] < MAX_CELLS && !file_cells[9 * set_cells[s]][64])
      abort_run($sformatf("%s.cells.hex holds more than %0d cells", name, set_cells[s]));
    for (int cell_index = 0; cell_index < set_cells[s]; cell_index++)
      if (set_beats[s][9 * cell_index][63:21] != 0)
        abort_run($sformatf("%s.cells.hex: cell %0d has no header beat", name, cell_index));

    // results, grouped into cells by their final bit
    for (int line = 0; line < set_word_count[s]; line++) begin
      if (file_results[line][64]) abort_run($sformatf("%s.results.hex is short", name));
      set_words[s][line] = file_results[line][63:0];
    end
    if (set_word_count[s] < MAX_WORDS && !file_results[set_word_count[s]][64])
      abort_run($sformatf("%s.results.hex holds more than %0d words", name, set_word_count[s]));
    word = 0;
    for (int cell_index = 0; cell_index < set_cells[s]; cell_index++) begin
      set_first_word[s][cell_index] = word;
      count = 0;
      do begin
        if (word >= set_word_count[s])
          abort_run($sformatf("%s.results.hex ends inside cell %0d", name, cell_index));
        if (set_words[s][word][63:43] != set_beats[s][9 * cell_index][20:0])
          abort_run($sformatf("%s.results.hex: word %0d does not carry the tag of cell %0d", name,
                              word, cell_index));
        count++;
        word++;
      end while (!set_words[s][word - 1][42]);
      set_cell_words[s][cell_index] = count;
    end
    if (word != set_word_count[s])
      abort_run($sformatf("%s.results.hex holds %0d words after its last cell", name,
                          set_word_count[s] - word));
    $display("set %s: %0d cells, %0d result words, LIMIT %0d, THRESHOLD %0d", name, set_cells[s],
             set_word_count[s], set_limit[s], set_threshold[s]);
  endtask

  function automatic logic [31:0] dict_word(int s, logic [12:0] address);
    return {set_dict[s][address[11:1] + 1], set_dict[s][address[11:1]]};
  endfunction

  // ========================================================================
  // Cells for the dispatcher
  // ========================================================================

  typedef struct packed {
    logic        frame_start;
    logic        needs_credit;
    logic        valid;
    logic        last;
    logic [1:0]  tag;
    logic [63:0] data;
  } beat_t;

  beat_t       beat_queue   [INSTANCES][$];
  logic [63:0] expected     [INSTANCES][$];
  int          tag_owner    [logic [20:0]];
  int          cell_limit   [logic [20:0]];
  bit          below_floor  [logic [20:0]];

  // A planned cell is sent again when rst_n cuts it
  int          plan_set     [INSTANCES][$];
  int          plan_cell    [INSTANCES][$];
  int          plan_done    [INSTANCES];
  int          plan_sent    [INSTANCES];

  // Tags of the result words tell the instances apart, so each instance
  // flips bits 20:19 of the tags it is given by its own number.
  function automatic logic [20:0] row_tag(int k, logic [20:0] tag);
    return tag ^ (21'(k) << 19);
  endfunction

  function automatic void claim_tag(int k, logic [20:0] tag);
    if (tag_owner.exists(tag) && tag_owner[tag] != k) begin
      report_error($sformatf("tag %06h is given to instances %0d and %0d", tag, tag_owner[tag], k));
      finishing = 1'b1;
    end
    tag_owner[tag] = k;
  endfunction

  function automatic void push_beat(int k, logic frame_start, logic needs_credit, logic valid,
                                    logic last, logic [1:0] tag, logic [63:0] data);
    beat_t beat;
    beat.frame_start  = frame_start;
    beat.needs_credit = needs_credit;
    beat.valid        = valid;
    beat.last         = last;
    beat.tag          = tag;
    beat.data         = data;
    beat_queue[k].push_back(beat);
  endfunction

  function automatic void queue_cell(int k, int s, int cell_index);
    logic [20:0] tag;
    logic [63:0] data;
    longint      energy;
    int          first;

    tag = row_tag(k, set_beats[s][9 * cell_index][20:0]);
    claim_tag(k, tag);
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b0, 2'(k), {43'd0, tag});
    energy = 0;
    for (int beat = 1; beat <= 8; beat++) begin
      data = set_beats[s][9 * cell_index + beat];
      push_beat(k, 1'b0, 1'b0, 1'b1, beat == 8, 2'(k), data);
      for (int part = 0; part < 4; part++)
        energy += longint'($signed(data[16 * part +: 16])) * longint'($signed(data[16 * part +: 16]));
    end

    // what the solve cycles depend on besides the targets found
    cell_limit[tag]  = int'(set_limit[s]) + 1;
    below_floor[tag] = energy < 16 * longint'(set_threshold[s]);
    first = set_first_word[s][cell_index];
    for (int word = 0; word < set_cell_words[s][cell_index]; word++)
      expected[k].push_back({tag, set_words[s][first + word][42:0]});
  endfunction

  function automatic void plan_cells(int k, int s, int first, int count);
    plan_set[k].delete();
    plan_cell[k].delete();
    plan_done[k] = 0;
    plan_sent[k] = 0;
    for (int cell_index = first; cell_index < first + count; cell_index++) begin
      plan_set[k].push_back(s);
      plan_cell[k].push_back(cell_index);
      queue_cell(k, s, cell_index);
    end
  endfunction

  // Cells of the plan whose final word was not seen are queued again
  function automatic void requeue_plan(int k);
    for (int index = 0; index < plan_done[k]; index++) begin
      void'(plan_set[k].pop_front());
      void'(plan_cell[k].pop_front());
    end
    plan_done[k] = 0;
    plan_sent[k] = 0;
    foreach (plan_cell[k][index]) queue_cell(k, plan_set[k][index], plan_cell[k][index]);
  endfunction

  function automatic logic [31:0] small_sample();
    logic [12:0] part_i;
    logic [12:0] part_q;
    part_i = 13'($urandom);
    part_q = 13'($urandom);
    return {{3{part_i[12]}}, part_i, {3{part_q[12]}}, part_q};
  endfunction

  function automatic logic [20:0] quick_tag(int k, int number);
    return {2'(k), 3'b101, 16'(number)};
  endfunction

  function automatic void queue_quick(int k, int number, logic needs_credit = 1'b1,
                                      logic expect_word = 1'b1);
    logic [20:0] tag;
    tag = quick_tag(k, number);
    claim_tag(k, tag);
    cell_limit[tag]  = 4;
    below_floor[tag] = 1'b1;
    push_beat(k, 1'b1, needs_credit, 1'b1, 1'b0, 2'(k), {43'd0, tag});
    for (int beat = 1; beat <= 8; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, beat == 8, 2'(k), {small_sample(), small_sample()});
    if (expect_word) expected[k].push_back({tag, 1'b1, 1'b0, 41'd0});
  endfunction

  // ========================================================================
  // Solve cycles
  // ========================================================================

  // A cell's count runs from its last beat on the cell_in ports of its
  // instance to its final word on the res_out ports, as given in the
  // Meshwork-OMP interface specification, section 6.3.
  localparam int     PASS_CYCLES   = 2048 / LANES + LANES + LANE_STAGES + 3;
  localparam int     INTAKE_CYCLES = 18;
  localparam int     ENABLE_CYCLES = 6;
  localparam int     HISTORY       = 8192;
  localparam longint NEVER         = 64'd1 << 40;

  localparam int     STOPS         = 4;
  localparam int     STOP_ENERGY   = 0;
  localparam int     STOP_ZERO     = 1;
  localparam int     STOP_FLOOR    = 2;
  localparam int     STOP_LIMIT    = 3;

  // origin of the word on the east port, else an instance number
  localparam int     FROM_WEST     = 4;
  localparam int     FROM_NONE     = 5;
  localparam int     FROM_UNKNOWN  = 6;

  string       stop_names      [STOPS] = '{"energy", "zero score", "norm floor", "limit"};

  longint      arrival         [logic [20:0]];
  logic [20:0] sending_tag     = 21'd0;
  logic [2:0]  origin          [HISTORY];
  longint      idle_earliest   [INSTANCES];
  longint      idle_latest     [INSTANCES];
  longint      recent_earliest [INSTANCES][3];
  longint      recent_latest   [INSTANCES][3];
  int          recent_count    [INSTANCES];
  longint      first_word      [INSTANCES];
  longint      word_local      [INSTANCES][$];
  int          cell_words      [INSTANCES];
  longint      disabled_from   [INSTANCES][$];
  longint      disabled_to     [INSTANCES][$];
  int          cells_timed     = 0;
  int          cells_exact     = 0;
  int          cells_held      = 0;

  initial begin
    foreach (origin[i]) origin[i] = 3'(FROM_NONE);
    for (int k = 0; k < INSTANCES; k++) begin
      idle_earliest[k] = -NEVER;
      idle_latest[k]   = -NEVER;
      recent_count[k]  = 0;
      first_word[k]    = 0;
      cell_words[k]    = 0;
    end
  end

  // Cycle at which the pass after K targets starts
  function automatic int pass_start(int targets);
    return 23 + targets * (PASS_CYCLES + 55) + 16 * targets * (targets - 1) +
           4 * ((targets > 0) ? targets - 1 : 0);
  endfunction

  // Back-substitution and result words
  function automatic int hand_over(int targets);
    if (targets == 0) return 4;
    return 5 + targets + 6 * (targets - 1);
  endfunction

  // Pass result to the end of the norm test of the next pick
  function automatic int norm_test(int targets);
    return 29 + 32 * targets + 4 * ((targets > 0) ? 1 : 0);
  endfunction

  function automatic int solve_count(int targets, int stop);
    case (stop)
      STOP_ENERGY: return pass_start(targets) + 17 + hand_over(targets);
      STOP_ZERO:   return pass_start(targets) + PASS_CYCLES + 1 + hand_over(targets);
      STOP_FLOOR:  return pass_start(targets) + PASS_CYCLES + norm_test(targets) + hand_over(targets);
      default:     return pass_start(targets) - 7 + hand_over(targets);
    endcase
  endfunction

  // Four-lane counts of the specification's table, zero where no stop
  // gives that many targets
  function automatic int four_lane_count(int targets, int stop);
    case (targets)
      0:       return (stop == STOP_ENERGY) ?   44 : (stop == STOP_ZERO) ?  551 : (stop == STOP_FLOOR) ?  579 :    0;
      1:       return (stop == STOP_ENERGY) ?  624 : (stop == STOP_ZERO) ? 1131 : (stop == STOP_FLOOR) ? 1195 :  600;
      2:       return (stop == STOP_ENERGY) ? 1245 : (stop == STOP_ZERO) ? 1752 : (stop == STOP_FLOOR) ? 1848 : 1221;
      3:       return (stop == STOP_ENERGY) ? 1898 : (stop == STOP_ZERO) ? 2405 : (stop == STOP_FLOOR) ? 2533 : 1874;
      default: return (stop == STOP_LIMIT) ? 2559 : 0;
    endcase
  endfunction

  function automatic void check_four_lane_counts();
    if (LANES == 4 && LANE_STAGES == 4)
      for (int targets = 0; targets <= 4; targets++)
        for (int stop = 0; stop < STOPS; stop++)
          if (four_lane_count(targets, stop) != 0 && solve_count(targets, stop) != four_lane_count(targets, stop))
            report_error($sformatf("solve count %0d for %0d targets at %s, the table gives %0d",
                                   solve_count(targets, stop), targets, stop_names[stop],
                                   four_lane_count(targets, stop)));
  endfunction

  // The solver takes no cell while its enable is low. A window opens a cycle
  // before a write that clears CTRL takes effect and closes once a write
  // that sets it has passed the synchronizer.
  function automatic void note_enable(int k, logic value);
    bit open;
    open = disabled_to[k].size() != 0 && disabled_to[k][$] == NEVER;
    if (!value && !open) begin
      disabled_from[k].push_back(cycle - 1);
      disabled_to[k].push_back(NEVER);
    end else if (value && open) begin
      disabled_to[k][$] = cycle + ENABLE_CYCLES;
    end
  endfunction

  always @(negedge hresetn)
    for (int k = 0; k < INSTANCES; k++) note_enable(k, 1'b0);

  // hresetn low from time zero counts as a fall
  initial
    if (!hresetn)
      for (int k = 0; k < INSTANCES; k++) note_enable(k, 1'b0);

  // The cycle after the 16th queue write of a cell. A write waits while the
  // solver reads the queue, in the 16 cycles after an earlier cell starts.
  // With late set, every cycle that such a read may take counts as taken.
  function automatic longint queue_ready(int k, longint first_write, bit late);
    longint next;
    int     writes;
    bit     held;
    next   = first_write;
    writes = 0;
    while (writes < 16) begin
      held = 1'b0;
      for (int r = 0; r < recent_count[k]; r++) begin
        if (late && recent_latest[k][r] >= NEVER && next > recent_earliest[k][r]) return NEVER;
        if (late ? (next > recent_earliest[k][r] && next <= recent_latest[k][r] + 16)
                 : (next > recent_latest[k][r] && next <= recent_earliest[k][r] + 16))
          held = 1'b1;
      end
      if (!held) writes++;
      next++;
    end
    return next;
  endfunction

  function automatic bit upstream_or_own(int k, logic [2:0] from);
    return int'(from) == FROM_WEST || int'(from) <= k;
  endfunction

  // An own word leaves in the first slot that holds no upstream word, so in
  // every cycle in which a word was due and did not leave, the east port
  // shows a word of this instance or of one west of it
  function automatic bit slots_taken(int k, longint from_local, longint to_local);
    longint shift;
    shift = LINK_CYCLES * (INSTANCES - 1 - k);
    if (to_local - from_local >= HISTORY - 16) begin
      report_error($sformatf("instance %0d: final word %0d cycles after it was due, beyond the %0d kept",
                             k, to_local - from_local, HISTORY - 16));
      return 1'b0;
    end
    for (longint local_cycle = from_local; local_cycle < to_local; local_cycle++)
      if (!upstream_or_own(k, origin[(local_cycle + shift) % HISTORY])) return 1'b0;
    return 1'b1;
  endfunction

  // Earlier words still in the result buffer after a cycle. The newest
  // words belong to the cell being judged.
  function automatic int buffered(int k, longint at, int newest);
    int count;
    count = 0;
    for (int index = 0; index < word_local[k].size() - newest; index++)
      if (word_local[k][index] > at) count++;
    return count;
  endfunction

  // All words of a cell must fit into the result buffer before the first is
  // pushed, so earlier words still there can hold back the push
  function automatic longint buffer_due(int k, longint due, int words);
    longint push;
    if (due >= NEVER) return NEVER;
    push = due - words - 2;
    while (buffered(k, push, words) > BUFFER_WORDS - words) push++;
    return push + words + 2;
  endfunction

  // The start of a cell is bounded by its arrival, by the cycle in which the
  // previous cell left the solver and by the enable. A start known to the
  // cycle makes the count exact, and otherwise only the bounds are checked.
  function automatic void cell_finished(int k, logic [20:0] tag, int targets, int words);
    longint final_local;
    longint first_local;
    longint beat_local;
    longint start_earliest;
    longint start_latest;
    longint due_earliest;
    longint due_latest;
    longint soonest_due;
    longint exact_due;
    int     count;
    int     shortest;
    int     limit;
    int     fitting;
    int     fitting_stop;
    bit     exact;
    bit     left_free;
    string  dues;

    final_local = cycle - LINK_CYCLES * (INSTANCES - 1 - k);
    first_local = first_word[k] - LINK_CYCLES * (INSTANCES - 1 - k);
    if (!arrival.exists(tag) || !cell_limit.exists(tag) || !below_floor.exists(tag)) begin
      report_error($sformatf("instance %0d: cell %06h finished with no last beat sent", k, tag));
      return;
    end
    beat_local = arrival[tag] + LINK_CYCLES * k;
    limit      = cell_limit[tag];

    // start bounds
    start_earliest = queue_ready(k, beat_local + 2, 1'b0);
    start_latest   = queue_ready(k, beat_local + 2, 1'b1);
    if (idle_earliest[k] > start_earliest) start_earliest = idle_earliest[k];
    if (idle_latest[k] > start_latest) start_latest = idle_latest[k];
    for (int w = 0; w < disabled_from[k].size(); w++)
      if (start_latest >= disabled_from[k][w] && start_earliest <= disabled_to[k][w] &&
          disabled_to[k][w] > start_latest)
        start_latest = disabled_to[k][w];

    // No word that could hold back the first word passed just before it
    left_free = !upstream_or_own(k, origin[(first_word[k] - 1) % HISTORY]);

    // stops that give this many targets
    fitting      = 0;
    fitting_stop = STOP_ENERGY;
    soonest_due  = NEVER;
    exact_due    = NEVER;
    shortest     = 0;
    dues         = "";
    for (int stop = 0; stop < STOPS; stop++) begin
      if (targets > limit || (stop == STOP_LIMIT) != (targets == limit)) continue;
      if (targets == 0 && below_floor[tag] != (stop == STOP_ENERGY)) continue;
      count        = solve_count(targets, stop);
      due_earliest = buffer_due(k, start_earliest + count - INTAKE_CYCLES, words);
      due_latest   = buffer_due(k, (start_latest >= NEVER) ? NEVER : start_latest + count - INTAKE_CYCLES,
                                words);
      dues = {dues, $sformatf(", %0d", due_earliest - beat_local),
              (due_latest == due_earliest) ? "" :
              (due_latest >= NEVER) ? " or later" : $sformatf(" to %0d", due_latest - beat_local),
              $sformatf(" for %s", stop_names[stop])};
      if (final_local < due_earliest) continue;
      if (due_latest < NEVER && !slots_taken(k, due_latest, final_local)) continue;
      fitting++;
      fitting_stop = stop;
      exact_due    = due_latest;
      if (due_earliest < soonest_due) begin
        soonest_due = due_earliest;
        shortest    = count;
      end
    end

    cells_timed++;
    if (fitting == 0) begin
      report_error($sformatf("instance %0d: cell %06h with %0d targets: final word %0d cycles after its last beat, due after %s, or later while other words take the slots",
                             k, tag, targets, final_local - beat_local, dues.substr(2, dues.len() - 1)));
      idle_earliest[k] = start_earliest;
      idle_latest[k]   = final_local - 2;
      return;
    end
    exact = start_earliest == start_latest && fitting == 1;
    if (exact) begin
      cells_exact++;
      if (final_local != exact_due) cells_held++;
    end

    // The next cell can start in the cycle in which this one's final word is
    // written into the result buffer, and the words go in on consecutive
    // cycles.
    if (exact) begin
      idle_earliest[k] = exact_due - 2;
      idle_latest[k]   = exact_due - 2;
    end else if (left_free) begin
      idle_earliest[k] = first_local + words - 3;
      idle_latest[k]   = first_local + words - 3;
    end else begin
      idle_earliest[k] = soonest_due - 2;
      idle_latest[k]   = final_local - 2;
    end

    // start of this cell, for the queue writes of later ones
    if (left_free && fitting == 1) begin
      start_earliest = first_local + words - 1 - solve_count(targets, fitting_stop) + INTAKE_CYCLES;
      start_latest   = start_earliest;
    end else if (start_latest > final_local - shortest + INTAKE_CYCLES) begin
      start_latest = final_local - shortest + INTAKE_CYCLES;
    end
    for (int r = 2; r > 0; r--) begin
      recent_earliest[k][r] = recent_earliest[k][r - 1];
      recent_latest[k][r]   = recent_latest[k][r - 1];
    end
    recent_earliest[k][0] = start_earliest;
    recent_latest[k][0]   = start_latest;
    if (recent_count[k] < 3) recent_count[k]++;
    while (word_local[k].size() > BUFFER_WORDS) void'(word_local[k].pop_front());
  endfunction

  // Whatever the instances held is lost with rst_n, and each is idle after it
  function automatic void reset_solve_timing();
    for (int k = 0; k < INSTANCES; k++) begin
      idle_earliest[k] = -NEVER;
      idle_latest[k]   = -NEVER;
      recent_count[k]  = 0;
      cell_words[k]    = 0;
      word_local[k].delete();
    end
  endfunction

  function automatic void report_solve_cycles();
    $display("solve cycles: %0d cells, %0d timed exactly (%0d of them held on the result bus), %0d within bounds",
             cells_timed, cells_exact, cells_held, cells_timed - cells_exact);
    if (cells_timed != 0 && cells_exact == 0) report_error("no cell timed exactly");
  endfunction

  // ========================================================================
  // West ports
  // ========================================================================

  // The dispatcher holds one credit per instance after rst_n and sends a
  // whole frame at a time, round robin over the instances with a frame
  // ready. Upstream words and east credit bits are added at random.
  int          credits          [INSTANCES];
  int          credit_limit     [INSTANCES];
  int          credits_back     [INSTANCES];
  longint      credit_hold      [INSTANCES];
  int          frames_sent      [INSTANCES];
  int          upstream_percent = 0;
  int          credit_percent   = 0;
  logic [3:0]  credit_script    [$];
  bit          release_rst_n    = 1'b0;
  bit          release_traffic  = 1'b0;
  int          first_owner      = 0;
  int          frame_owner      = -1;
  int          next_owner       = 0;

  longint      last_beat_edge   = -1;

  // clk edges in a row that sample rst_n low
  int          rst_n_low_edges  = 0;
  bit          rst_n_seen_high  = 1'b0;
  longint      rst_n_first_low  = -1;

  // first west word and first east credit bits after arming, timed
  bit          word_probe         = 1'b0;
  longint      word_probe_cycle   = -1;
  logic [63:0] word_probe_data    = 64'd0;
  longint      word_latency       = -1;
  bit          credit_probe       = 1'b0;
  longint      credit_probe_cycle = -1;
  logic [3:0]  credit_probe_bits  = 4'd0;
  longint      credit_latency     = -1;

  initial begin
    for (int k = 0; k < INSTANCES; k++) begin
      credits[k]      = 0;
      credit_limit[k] = 1;
      credits_back[k] = 0;
      credit_hold[k]  = 0;
      frames_sent[k]  = 0;
      plan_done[k]    = 0;
      plan_sent[k]    = 0;
    end
  end

  // A credit bit is put in at the east only while the dispatcher holds the
  // instance's credit, and no frame goes to that instance until the bit has
  // left the west end, so a bit on credit_out is never both.
  function automatic bit may_inject(int k);
    return credits[k] == credit_limit[k] && frame_owner != k;
  endfunction

  // The fall of rst_n takes effect just after the second clk edge that
  // samples it low. The dispatcher shares the instances' reset, so it goes
  // on sending until then. At power-up it is held from the start.
  function automatic bit dispatcher_reset();
    return !rst_n && (rst_n_low_edges >= 2 || !rst_n_seen_high);
  endfunction

  function automatic int choose_owner();
    for (int step = 0; step < INSTANCES; step++) begin
      int k;
      k = (next_owner + step) % INSTANCES;
      if (beat_queue[k].size() != 0 && beat_queue[k][0].frame_start &&
          (!beat_queue[k][0].needs_credit || credits[k] > 0) && cycle > credit_hold[k]) begin
        next_owner = (k + 1) % INSTANCES;
        return k;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin : west_driver
    beat_t      beat;
    bit         first_cycle;
    logic [3:0] bits;

    // rst_n rises half a cycle before the edge that takes the first beat
    first_cycle = 1'b0;
    if (release_rst_n) begin
      rst_n         = 1'b1;
      release_rst_n = 1'b0;
      first_cycle   = release_traffic;
      next_owner    = first_owner;
      for (int k = 0; k < INSTANCES; k++) begin
        credits[k]      = 1;
        credit_limit[k] = 1;
      end
    end

    // cell bus
    beat.frame_start  = 1'b0;
    beat.needs_credit = 1'b0;
    beat.valid        = 1'b0;
    beat.last         = 1'($urandom);
    beat.tag          = 2'($urandom);
    beat.data         = {$urandom, $urandom};
    if (dispatcher_reset()) begin
      frame_owner = -1;
    end else begin
      if (frame_owner < 0) frame_owner = choose_owner();
      if (frame_owner >= 0) begin
        beat = beat_queue[frame_owner].pop_front();
        if (beat.needs_credit) credits[frame_owner]--;
        if (beat.frame_start) begin
          frames_sent[frame_owner]++;
          plan_sent[frame_owner]++;
          sending_tag = beat.data[20:0];
        end
        if (beat.valid && beat.last) begin
          last_beat_edge       = cycle + 1;
          arrival[sending_tag] = cycle + 1;
        end
        if (beat_queue[frame_owner].size() == 0 || beat_queue[frame_owner][0].frame_start)
          frame_owner = -1;
      end
      if (first_cycle && !(beat.valid && beat.frame_start))
        report_error("no header beat ready for the first cycle after rst_n");
    end
    cell_in_valid = beat.valid;
    cell_in_last  = beat.last;
    cell_in_tag   = beat.tag;
    cell_in_data  = beat.data;

    // upstream result words
    res_in_valid = !dispatcher_reset() && (first_cycle || int'($urandom % 100) < upstream_percent);
    res_in_data  = {$urandom, $urandom};
    if (res_in_valid && word_probe && word_probe_cycle < 0) begin
      word_probe_cycle = cycle + 1;
      word_probe_data  = res_in_data;
    end

    // east credit bits
    bits = 4'd0;
    if (!dispatcher_reset()) begin
      if (credit_script.size() != 0) begin
        bits = credit_script.pop_front();
        for (int k = 0; k < INSTANCES; k++)
          if (bits[k] && !may_inject(k)) begin
            report_error($sformatf("scripted credit bit %0d while instance %0d holds the slot", k, k));
            bits[k] = 1'b0;
          end
      end else begin
        for (int k = 0; k < INSTANCES; k++)
          if (may_inject(k) && (first_cycle || int'($urandom % 100) < credit_percent)) bits[k] = 1'b1;
      end
      for (int k = 0; k < INSTANCES; k++)
        if (bits[k]) credit_hold[k] = cycle + ROW_CYCLES + 2;
      if (bits != 4'd0 && credit_probe && credit_probe_cycle < 0) begin
        credit_probe_cycle = cycle + 1;
        credit_probe_bits  = bits;
      end
    end
    credit_in = bits;
  end

  // ========================================================================
  // East ports
  // ========================================================================

  // Words and credit bits put in at one end are due at the other end
  // ROW_CYCLES later whatever the instances do. Entry ROW_CYCLES-1 is due in
  // this cycle.
  logic [64:0] word_due       [ROW_CYCLES];
  logic [3:0]  credit_due     [ROW_CYCLES];
  int          west_words     = 0;
  int          words_seen     [INSTANCES];
  int          cells_done     [INSTANCES];
  int          drops_due      [INSTANCES];
  longint      final_cycles   [INSTANCES][$];
  realtime     final_times    [INSTANCES][$];

  initial begin
    foreach (word_due[i]) word_due[i] = '0;
    foreach (credit_due[i]) credit_due[i] = '0;
    for (int k = 0; k < INSTANCES; k++) begin
      words_seen[k] = 0;
      cells_done[k] = 0;
      drops_due[k]  = 0;
    end
  end

  function automatic void own_word(logic [63:0] word);
    int k;
    if (!tag_owner.exists(word[63:43])) begin
      report_error($sformatf("result word with an unknown tag: %s", describe(word)));
      return;
    end
    k = tag_owner[word[63:43]];
    words_seen[k]++;
    if (cell_words[k] == 0) first_word[k] = cycle;
    cell_words[k]++;
    word_local[k].push_back(cycle - LINK_CYCLES * (INSTANCES - 1 - k));
    if (expected[k].size() == 0) begin
      report_error($sformatf("instance %0d: unexpected result word %s", k, describe(word)));
    end else begin
      if (word !== expected[k][0])
        report_error($sformatf("instance %0d: result word expected %s seen %s", k,
                               describe(expected[k][0]), describe(word)));
      void'(expected[k].pop_front());
    end
    if (word[42]) begin
      cells_done[k]++;
      plan_done[k]++;
      final_cycles[k].push_back(cycle);
      final_times[k].push_back($realtime);
      cell_finished(k, word[63:43], word[41] ? cell_words[k] : 0, cell_words[k]);
      cell_words[k] = 0;
    end
  endfunction

  function automatic void check_result(logic [64:0] due);
    if (due[64]) begin
      origin[cycle % HISTORY] = 3'(FROM_WEST);
      if (res_out_valid !== 1'b1 || res_out_data !== due[63:0])
        report_error($sformatf("west word %016h not on the east port %0d cycles later, seen %b %016h",
                               due[63:0], ROW_CYCLES, res_out_valid, res_out_data));
      else
        west_words++;
    end else if (res_out_valid === 1'b1) begin
      if (tag_owner.exists(res_out_data[63:43]))
        origin[cycle % HISTORY] = 3'(tag_owner[res_out_data[63:43]]);
      else
        origin[cycle % HISTORY] = 3'(FROM_UNKNOWN);
      own_word(res_out_data);
    end else if (res_out_valid !== 1'b0) begin
      report_error("res_out_valid unknown");
    end
    if (word_probe && word_probe_cycle >= 0 && res_out_valid === 1'b1 &&
        res_out_data === word_probe_data) begin
      word_latency = cycle - word_probe_cycle;
      word_probe   = 1'b0;
    end
  endfunction

  function automatic void check_credits(logic [3:0] due);
    for (int k = 0; k < INSTANCES; k++) begin
      if (credit_out[k] === 1'b1) begin
        if (!due[k]) begin
          credits[k]++;
          credits_back[k]++;
          if (credits[k] > credit_limit[k])
            report_error($sformatf("credit %0d returned with no frame holding the slot", k));
        end
      end else if (credit_out[k] === 1'b0) begin
        if (due[k])
          report_error($sformatf("credit_in[%0d] not on credit_out %0d cycles later", k, ROW_CYCLES));
      end else begin
        report_error($sformatf("credit_out[%0d] unknown", k));
      end
    end
    if (credit_probe && credit_probe_cycle >= 0 && credit_out === credit_probe_bits) begin
      credit_latency = cycle - credit_probe_cycle;
      credit_probe   = 1'b0;
    end
  endfunction

  // Whatever the dispatcher was sending or counting is lost with the
  // instances' state
  function automatic void reset_dispatcher();
    foreach (word_due[i]) word_due[i] = '0;
    foreach (credit_due[i]) credit_due[i] = '0;
    credit_script.delete();
    frame_owner = -1;
    for (int k = 0; k < INSTANCES; k++) begin
      beat_queue[k].delete();
      expected[k].delete();
      credits[k]      = 0;
      credit_limit[k] = 1;
      credit_hold[k]  = 0;
      cells_done[k]   = 0;
      drops_due[k]    = 0;
    end
    reset_solve_timing();
  endfunction

  always @(posedge clk) begin : east_monitor
    cycle++;
    origin[cycle % HISTORY] = 3'(FROM_NONE);

    // edges under rst_n
    if (rst_n) begin
      rst_n_low_edges = 0;
      rst_n_seen_high = 1'b1;
    end else begin
      rst_n_low_edges++;
      if (rst_n_low_edges == 1) rst_n_first_low = cycle;
    end

    // The row runs on through the first two edges that sample rst_n low, so
    // they are judged as any other. At power-up its state is unknown until
    // then and they are not judged.
    if (rst_n_low_edges > 2) begin
      if (res_out_valid !== 1'b0 || credit_out !== 4'd0 || cell_out_valid !== 1'b0)
        report_error($sformatf("outputs at clk edge %0d under rst_n: res_out_valid %b credit_out %b cell_out_valid %b",
                               rst_n_low_edges, res_out_valid, credit_out, cell_out_valid));
    end else if (rst_n_seen_high) begin
      check_result(word_due[ROW_CYCLES-1]);
      check_credits(credit_due[ROW_CYCLES-1]);

      // Every tag value names an instance, so no beat leaves the east end
      if (cell_out_valid !== 1'b0)
        report_error($sformatf("cell beat on the east port: valid %b tag %0d data %016h",
                               cell_out_valid, cell_out_tag, cell_out_data));

      for (int i = ROW_CYCLES - 1; i > 0; i--) begin
        word_due[i]   = word_due[i - 1];
        credit_due[i] = credit_due[i - 1];
      end
      word_due[0]   = {res_in_valid, res_in_data};
      credit_due[0] = credit_in;
    end

    // the fall of rst_n takes effect
    if (rst_n_low_edges == 2) reset_dispatcher();
  end

  function automatic bit traffic_done();
    for (int k = 0; k < INSTANCES; k++)
      if (expected[k].size() != 0 || beat_queue[k].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_results(int max_cycles);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        for (int k = 0; k < INSTANCES; k++)
          if (expected[k].size() != 0)
            $display("  instance %0d: %0d words missing, next %s, %0d beats unsent", k,
                     expected[k].size(), describe(expected[k][0]), beat_queue[k].size());
        abort_run($sformatf("result words missing after %0d cycles", max_cycles));
      end
    end
    repeat (ROW_CYCLES + 8) @(posedge clk);
  endtask

  task automatic wait_sent(int max_cycles);
    int waited;
    waited = 0;
    while (beat_queue[0].size() + beat_queue[1].size() + beat_queue[2].size() +
           beat_queue[3].size() != 0 || frame_owner >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) abort_run("dispatcher stalled without credits");
    end
  endtask

  // ========================================================================
  // AHB-Lite masters, one per instance
  // ========================================================================

  logic [12:0] request_address  [INSTANCES][MAX_REQUESTS];
  logic [1:0]  request_trans    [INSTANCES][MAX_REQUESTS];
  logic        request_select   [INSTANCES][MAX_REQUESTS];
  logic        request_write    [INSTANCES][MAX_REQUESTS];
  logic [2:0]  request_size     [INSTANCES][MAX_REQUESTS];
  logic [31:0] request_wdata    [INSTANCES][MAX_REQUESTS];
  logic        request_judged   [INSTANCES][MAX_REQUESTS];
  logic        request_refused  [INSTANCES][MAX_REQUESTS];
  logic        request_quick    [INSTANCES][MAX_REQUESTS];
  logic [31:0] request_expected [INSTANCES][MAX_REQUESTS];
  logic [31:0] request_mask     [INSTANCES][MAX_REQUESTS];
  logic [31:0] response_rdata   [INSTANCES][MAX_REQUESTS];
  logic        response_error   [INSTANCES][MAX_REQUESTS];
  int          response_waits   [INSTANCES][MAX_REQUESTS];
  int          request_count    [INSTANCES];
  int          batches_posted   [INSTANCES];
  int          batches_done     [INSTANCES];
  bit          batch_release    [INSTANCES];

  initial begin
    for (int k = 0; k < INSTANCES; k++) begin
      request_count[k]  = 0;
      batches_posted[k] = 0;
      batches_done[k]   = 0;
      batch_release[k]  = 1'b0;
    end
  end

  function automatic void add_request(int k, logic write, logic [12:0] address, logic [2:0] size,
                                      logic [31:0] wdata, logic [1:0] trans = NONSEQ,
                                      logic select = 1'b1);
    int index;
    index = request_count[k];
    request_write[k][index]    = write;
    request_address[k][index]  = address;
    request_size[k][index]     = size;
    request_wdata[k][index]    = wdata;
    request_trans[k][index]    = trans;
    request_select[k][index]   = select;
    request_judged[k][index]   = 1'b0;
    request_refused[k][index]  = 1'b0;
    request_quick[k][index]    = 1'b0;
    request_expected[k][index] = 32'd0;
    request_mask[k][index]     = 32'd0;
    request_count[k]++;
  endfunction

  // Response of the last request added. A quick transfer has no wait
  // states, besides the first cycle of an ERROR.
  function automatic void expect_response(int k, logic refused, logic [31:0] value = 32'd0,
                                          logic [31:0] mask = 32'd0, logic quick = 1'b0);
    int index;
    index = request_count[k] - 1;
    request_judged[k][index]   = 1'b1;
    request_refused[k][index]  = refused;
    request_expected[k][index] = value;
    request_mask[k][index]     = mask;
    request_quick[k][index]    = quick;
  endfunction

  function automatic string response_name(logic error);
    return (error === 1'b1) ? "ERROR" : (error === 1'b0) ? "OKAY" : "unknown";
  endfunction

  function automatic void judge_response(int k, int index);
    logic [31:0] value;
    value = response_rdata[k][index];
    if (request_size[k][index] == HALF)
      value = request_address[k][index][1] ? {16'd0, value[31:16]} : {16'd0, value[15:0]};
    if (response_error[k][index] !== request_refused[k][index])
      report_error($sformatf("instance %0d: %s of %04h size %0d got %s, expected %s (read data %08h)",
                             k, request_write[k][index] ? "write" : "read",
                             request_address[k][index], request_size[k][index],
                             response_name(response_error[k][index]),
                             response_name(request_refused[k][index]), response_rdata[k][index]));
    else if (!request_write[k][index] &&
             ((value ^ request_expected[k][index]) & request_mask[k][index]) !== 32'd0)
      report_error($sformatf("instance %0d: read of %04h gave %08h, expected %08h under %08h", k,
                             request_address[k][index], value, request_expected[k][index],
                             request_mask[k][index]));
    if (request_quick[k][index] && response_waits[k][index] != int'(request_refused[k][index]))
      report_error($sformatf("instance %0d: %s of %04h took %0d wait states", k,
                             request_write[k][index] ? "write" : "read",
                             request_address[k][index], response_waits[k][index]));
  endfunction

  function automatic void drive_address(int k, int index);
    if (index < 0) begin
      hsel[k]   = 1'b0;
      htrans[k] = IDLE;
      haddr[k]  = 13'($urandom);
      hwrite[k] = 1'($urandom);
      hsize[k]  = WORD;
    end else begin
      hsel[k]   = request_select[k][index];
      htrans[k] = request_trans[k][index];
      haddr[k]  = request_address[k][index];
      hwrite[k] = request_write[k][index];
      hsize[k]  = request_size[k][index];
    end
  endfunction

  // The listed requests go back to back, each address phase beside the data
  // phase before it. With batch_release set, hresetn rises half a cycle
  // before the edge that takes the first address phase.
  task automatic execute_requests(int k);
    int address_index;
    int data_index;
    int done;
    int waits;
    bit error_started;

    address_index = 0;
    data_index    = -1;
    done          = 0;
    waits         = 0;
    error_started = 1'b0;
    @(negedge hclk);
    if (batch_release[k]) hresetn = 1'b1;
    drive_address(k, 0);
    while (done < request_count[k]) begin
      @(posedge hclk);
      if (hreadyout[k] === 1'b1) begin
        if (data_index >= 0) begin
          response_error[k][data_index] = hresp[k];
          response_rdata[k][data_index] = hrdata[k];
          response_waits[k][data_index] = waits;
          if (request_write[k][data_index] && request_select[k][data_index] &&
              request_trans[k][data_index][1] && request_address[k][data_index] == CTRL &&
              hresp[k] === 1'b0)
            note_enable(k, request_wdata[k][data_index][0]);
          if (hresp[k] === 1'b1 && !error_started)
            report_error($sformatf("instance %0d: ERROR to %04h without its first cycle", k,
                                   request_address[k][data_index]));
          if (hresp[k] !== 1'b0 && hresp[k] !== 1'b1)
            report_error($sformatf("instance %0d: hresp unknown for %04h", k,
                                   request_address[k][data_index]));
          done++;
        end else if (hresp[k] !== 1'b0) begin
          report_error($sformatf("instance %0d: hresp high with no transfer in its data phase", k));
        end
        data_index = address_index;
        if (address_index >= 0 && address_index + 1 < request_count[k])
          address_index++;
        else
          address_index = -1;
        waits         = 0;
        error_started = 1'b0;
        @(negedge hclk);
        drive_address(k, address_index);
        if (data_index >= 0 && request_write[k][data_index])
          hwdata[k] = request_wdata[k][data_index];
        else
          hwdata[k] = $urandom;
      end else if (hreadyout[k] === 1'b0) begin
        if (hresp[k] === 1'b1) begin
          if (error_started) report_error($sformatf("instance %0d: ERROR first cycle repeated", k));
          error_started = 1'b1;
        end else if (error_started) begin
          report_error($sformatf("instance %0d: hresp fell inside an ERROR response", k));
        end
        waits++;
        if (waits > 200)
          abort_run($sformatf("instance %0d: transfer to %04h not finished in 200 hclk cycles", k,
                              request_address[k][data_index]));
      end else begin
        abort_run($sformatf("instance %0d: hreadyout unknown", k));
      end
    end
    for (int index = 0; index < request_count[k]; index++)
      if (request_judged[k][index]) judge_response(k, index);
  endtask

  // One process per bus, so the engine is not copied into every caller.
  // Waits poll a clock edge, because every distinct wait condition adds a
  // trigger that this simulator evaluates in every time step.
  for (genvar k = 0; k < INSTANCES; k++) begin : g_master
    initial begin
      forever begin
        @(posedge hclk);
        if (batches_posted[k] != batches_done[k]) begin
          execute_requests(k);
          batches_done[k]++;
        end
      end
    end
  end

  task automatic run_requests(int k, bit with_release = 1'b0);
    batch_release[k] = with_release;
    batches_posted[k]++;
    do @(posedge hclk); while (batches_done[k] != batches_posted[k]);
    request_count[k] = 0;
    batch_release[k] = 1'b0;
  endtask

  task automatic ahb_write(int k, logic [12:0] address, logic [31:0] data, logic refused = 1'b0,
                           logic quick = 1'b0, logic [2:0] size = WORD);
    add_request(k, 1'b1, address, size, data);
    expect_response(k, refused, 32'd0, 32'd0, quick);
    run_requests(k);
  endtask

  task automatic ahb_read(int k, logic [12:0] address, output logic [31:0] data,
                          output logic error);
    add_request(k, 1'b0, address, WORD, 32'd0);
    run_requests(k);
    data  = response_rdata[k][0];
    error = response_error[k][0];
  endtask

  task automatic read_check(int k, logic [12:0] address, logic [31:0] value,
                            logic [31:0] mask = 32'hFFFF_FFFF, logic refused = 1'b0,
                            logic quick = 1'b0, logic [2:0] size = WORD);
    add_request(k, 1'b0, address, size, 32'd0);
    expect_response(k, refused, value, mask, quick);
    run_requests(k);
  endtask

  // ========================================================================
  // Steps on one instance
  // ========================================================================

  task automatic wait_stopped(int k);
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 400; poll++) begin
      ahb_read(k, STATUS, value, error);
      if (error === 1'b0 && value[1:0] === 2'b01) return;
    end
    abort_run($sformatf("instance %0d: STATUS.stopped never read 1", k));
  endtask

  task automatic load_dictionary(int k, int s);
    for (int word = 0; word < 1024; word++) begin
      add_request(k, 1'b1, 13'(4 * word), WORD, dict_word(s, 13'(4 * word)));
      expect_response(k, 1'b0);
    end
    run_requests(k);
  endtask

  // Words and halfwords from every bank, at other places on each instance
  task automatic read_dictionary(int k, int s);
    logic [12:0] address;
    for (int bank = 0; bank < 4; bank++) begin
      address = 13'(bank * 'h400 + k * 'h44 + 'h38);
      add_request(k, 1'b0, address, WORD, 32'd0);
      expect_response(k, 1'b0, dict_word(s, address), 32'hFFFF_FFFF);
      address = 13'(bank * 'h400 + 'h3FC - k * 'h24);
      add_request(k, 1'b0, address + 13'd2, HALF, 32'd0);
      expect_response(k, 1'b0, {16'd0, dict_word(s, address) >> 16}, 32'h0000_FFFF);
    end
    run_requests(k);
  endtask

  task automatic configure(int k, logic [31:0] limit_value, logic [31:0] threshold_value);
    ahb_write(k, LIMIT, limit_value, 1'b0, 1'b1);
    ahb_write(k, THRESHOLD, threshold_value, 1'b0, 1'b1);
    read_check(k, LIMIT, limit_value, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, THRESHOLD, threshold_value, 32'hFFFF_FFFF, 1'b0, 1'b1);
  endtask

  task automatic check_counts(int k);
    read_check(k, CELLS, 32'(cells_done[k]));
    read_check(k, DROPS, 32'(drops_due[k]));
    read_check(k, STATUS, 32'd0, 32'h0000_3F02);
  endtask

  task automatic start_instance(int k);
    wait_stopped(k);
    read_check(k, INST_ID, 32'(k), 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, 1'b1);
  endtask

  // steps
  localparam int STEP_START     = 0;
  localparam int STEP_LOAD      = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_QUICK     = 3;
  localparam int STEP_ENABLE    = 4;
  localparam int STEP_DISABLE   = 5;
  localparam int STEP_COUNTS    = 6;
  localparam int STEP_READBACK  = 7;
  localparam int STEP_REGISTERS = 8;
  localparam int STEP_STOPPED   = 9;
  localparam int STEP_RING      = 10;

  task automatic instance_step(int k, int step, int argument);
    case (step)
      STEP_START:     start_instance(k);
      STEP_LOAD:      load_dictionary(k, argument);
      STEP_CONFIGURE: configure(k, set_limit[argument], set_threshold[argument]);
      STEP_QUICK:     configure(k, 32'd3, QUICK_THRESHOLD);
      STEP_ENABLE:    ahb_write(k, CTRL, 32'd1, 1'b0, 1'b1);
      STEP_DISABLE: begin
        ahb_write(k, CTRL, 32'd0, 1'b0, 1'b1);
        wait_stopped(k);
      end
      STEP_COUNTS:    check_counts(k);
      STEP_READBACK:  read_dictionary(k, argument);
      STEP_REGISTERS: test_registers(k);
      STEP_STOPPED:   wait_stopped(k);
      STEP_RING:      queue_ring(k);
      default:        abort_run($sformatf("no step %0d", step));
    endcase
  endtask

  // One process per instance carries out the steps, so that their code is
  // not copied into every caller
  int step_code     [INSTANCES];
  int step_argument [INSTANCES];
  int steps_posted  [INSTANCES];
  int steps_done    [INSTANCES];

  initial begin
    for (int k = 0; k < INSTANCES; k++) begin
      steps_posted[k] = 0;
      steps_done[k]   = 0;
    end
  end

  for (genvar k = 0; k < INSTANCES; k++) begin : g_instance
    initial begin
      forever begin
        @(posedge hclk);
        if (steps_posted[k] != steps_done[k]) begin
          instance_step(k, step_code[k], step_argument[k]);
          steps_done[k]++;
        end
      end
    end
  end

  task automatic on_each(int step, int argument = 0);
    for (int k = 0; k < INSTANCES; k++) begin
      step_code[k]     = step;
      step_argument[k] = argument;
      steps_posted[k]++;
    end
    do @(posedge hclk);
    while (steps_done[0] != steps_posted[0] || steps_done[1] != steps_posted[1] ||
           steps_done[2] != steps_posted[2] || steps_done[3] != steps_posted[3]);
  endtask

  // ========================================================================
  // Register test on one instance
  // ========================================================================

  // A word near one end of a bank, the end and the place set by k
  function automatic logic [12:0] bank_address(int bank, int k);
    if ((bank + k) % 2 == 1) return 13'(bank * 'h400 + 'h3FC - k * 'h10);
    return 13'(bank * 'h400 + k * 'h10);
  endfunction

  task automatic test_registers(int k);
    logic [12:0] address;
    logic [31:0] stored [0:3];
    logic [31:0] mark;

    mark = {4{8'(8'h11 * (k + 1))}};
    wait_stopped(k);

    // reset values
    read_check(k, STATUS, 32'h0000_0001, STATUS_MASK);
    read_check(k, CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, LIMIT, 32'd3, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, THRESHOLD, 32'd0, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, DROPS, 32'd0);
    read_check(k, CELLS, 32'd0);
    read_check(k, INST_ID, 32'(k), 32'hFFFF_FFFF, 1'b0, 1'b1);

    // read-write fields
    add_request(k, 1'b1, LIMIT, WORD, 32'hFFFF_FFFF);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b0, 32'd3, 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b1, LIMIT, WORD, 32'hFFFF_FFFC);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b0, 32'd0, 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b1, THRESHOLD, WORD, 32'hA5A5_5A5A ^ mark);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, THRESHOLD, WORD, 32'd0);
    expect_response(k, 1'b0, 32'hA5A5_5A5A ^ mark, 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b1, THRESHOLD, WORD, ~(32'hA5A5_5A5A ^ mark));
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, LIMIT, WORD, 32'(k ^ 2));
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, THRESHOLD, WORD, 32'd0);
    expect_response(k, 1'b0, ~(32'hA5A5_5A5A ^ mark), 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b0, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b0, 32'(k ^ 2), 32'hFFFF_FFFF, 1'b1);
    run_requests(k);

    // Guarded writes right behind an enable see a stopped flag older than
    // the enable, and must still be refused.
    ahb_write(k, 13'h0040, 32'h5A5A_0F0F ^ mark);
    add_request(k, 1'b1, CTRL, WORD, 32'd1);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, THRESHOLD, WORD, 32'd9);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h0040, WORD, 32'h1122_3344);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    run_requests(k);
    read_check(k, THRESHOLD, ~(32'hA5A5_5A5A ^ mark), 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, LIMIT, 32'(k ^ 2), 32'hFFFF_FFFF, 1'b0, 1'b1);
    ahb_write(k, CTRL, 32'd0, 1'b0, 1'b1);
    wait_stopped(k);
    read_check(k, 13'h0040, 32'h5A5A_0F0F ^ mark);

    // CTRL keeps bit 0 alone
    ahb_write(k, CTRL, 32'hFFFF_FFFE, 1'b0, 1'b1);
    read_check(k, CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, 1'b1);
    ahb_write(k, CTRL, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, CTRL, 32'd1, 32'hFFFF_FFFF, 1'b0, 1'b1);

    // enabled: configuration and dictionary refused
    repeat (8) @(posedge hclk);
    read_check(k, STATUS, 32'd0, 32'd1);
    ahb_write(k, LIMIT, 32'd1, 1'b1, 1'b1);
    ahb_write(k, THRESHOLD, 32'd7, 1'b1, 1'b1);
    ahb_write(k, 13'h0100, 32'h0102_0304, 1'b1, 1'b1);
    read_check(k, 13'h0100, 32'd0, 32'd0, 1'b1, 1'b1);
    read_check(k, LIMIT, 32'(k ^ 2), 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, THRESHOLD, ~(32'hA5A5_5A5A ^ mark), 32'hFFFF_FFFF, 1'b0, 1'b1);
    ahb_write(k, CTRL, 32'd0, 1'b0, 1'b1);
    wait_stopped(k);

    // read-only registers keep their values
    add_request(k, 1'b1, STATUS, WORD, 32'hFFFF_FFFF);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, DROPS, WORD, 32'hFFFF_FFFF);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, CELLS, WORD, 32'hFFFF_FFFF);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, INST_ID, WORD, 32'hFFFF_FFFF);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, INST_ID, WORD, 32'd0);
    expect_response(k, 1'b0, 32'(k), 32'hFFFF_FFFF, 1'b1);
    run_requests(k);
    read_check(k, DROPS, 32'd0);
    read_check(k, CELLS, 32'd0);
    read_check(k, STATUS, 32'h0000_0001, STATUS_MASK);

    // reserved registers and range
    for (int index = 0; index < 4; index++) begin
      address = 13'h101C + 13'(index * 'h34 + k * 4);
      add_request(k, 1'b1, address, WORD, 32'hFFFF_FFFF);
      expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
      add_request(k, 1'b0, address, WORD, 32'd0);
      expect_response(k, 1'b0, 32'd0, 32'hFFFF_FFFF, 1'b1);
    end
    add_request(k, 1'b1, 13'h10FC, WORD, 32'hFFFF_FFFF);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h10FC, WORD, 32'd0);
    expect_response(k, 1'b0, 32'd0, 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b1, 13'h1100, WORD, 32'd1);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h1104 + 13'(k * 'h200), WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h1FFC, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h1FFE, HALF, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h1F01, BYTE, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    run_requests(k);

    // byte and unaligned transfers
    ahb_write(k, 13'h0010, 32'h1122_3344 ^ mark);
    add_request(k, 1'b1, 13'h0010, BYTE, 32'h5555_5555);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h0011, BYTE, 32'h6666_6666);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h0013, HALF, 32'h7777_7777);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h0012, WORD, 32'h8888_8888);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h0011, BYTE, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h0001, HALF, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h0006, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, LIMIT, BYTE, 32'd1);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h1006, WORD, 32'd1);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, INST_ID, BYTE, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h0010, WORD, 32'd0);
    expect_response(k, 1'b0, 32'h1122_3344 ^ mark, 32'hFFFF_FFFF);
    add_request(k, 1'b0, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b0, 32'(k ^ 2), 32'hFFFF_FFFF, 1'b1);
    run_requests(k);

    // words and halfwords in every bank
    foreach (stored[bank]) begin
      address      = bank_address(bank, k);
      stored[bank] = $urandom;
      add_request(k, 1'b1, address, WORD, stored[bank]);
      expect_response(k, 1'b0);
    end
    foreach (stored[bank]) begin
      address = bank_address(bank, k);
      add_request(k, 1'b0, address, WORD, 32'd0);
      expect_response(k, 1'b0, stored[bank], 32'hFFFF_FFFF);
      add_request(k, 1'b0, address, HALF, 32'd0);
      expect_response(k, 1'b0, {16'd0, stored[bank][15:0]}, 32'h0000_FFFF);
      add_request(k, 1'b0, address + 13'd2, HALF, 32'd0);
      expect_response(k, 1'b0, {16'd0, stored[bank][31:16]}, 32'h0000_FFFF);
    end
    run_requests(k);
    address = bank_address(2, k);
    ahb_write(k, address + 13'd2, {2{16'hBEEF ^ mark[15:0]}}, 1'b0, 1'b0, HALF);
    read_check(k, address, {16'hBEEF ^ mark[15:0], stored[2][15:0]});
    ahb_write(k, address, {2{16'h1234}}, 1'b0, 1'b0, HALF);
    read_check(k, address, {16'hBEEF ^ mark[15:0], 16'h1234});

    // pipelined transfers, also after an ERROR
    add_request(k, 1'b1, LIMIT, WORD, 32'd1);
    expect_response(k, 1'b0);
    add_request(k, 1'b0, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b0, 32'd1, 32'hFFFF_FFFF);
    add_request(k, 1'b1, THRESHOLD, WORD, 32'hCAFE_F00D ^ mark);
    expect_response(k, 1'b0);
    add_request(k, 1'b0, THRESHOLD, WORD, 32'd0);
    expect_response(k, 1'b0, 32'hCAFE_F00D ^ mark, 32'hFFFF_FFFF);
    add_request(k, 1'b0, 13'h1100, WORD, 32'd0);
    expect_response(k, 1'b1);
    add_request(k, 1'b0, INST_ID, WORD, 32'd0);
    expect_response(k, 1'b0, 32'(k), 32'hFFFF_FFFF);
    add_request(k, 1'b1, 13'h0020, WORD, 32'h0A0B_0C0D ^ mark);
    expect_response(k, 1'b0);
    add_request(k, 1'b0, 13'h0020, WORD, 32'd0);
    expect_response(k, 1'b0, 32'h0A0B_0C0D ^ mark, 32'hFFFF_FFFF);
    add_request(k, 1'b1, 13'h1FF0, WORD, 32'd0);
    expect_response(k, 1'b1);
    add_request(k, 1'b1, 13'h0024, WORD, 32'h7080_90A0);
    expect_response(k, 1'b0);
    add_request(k, 1'b0, 13'h0022, HALF, 32'd0);
    expect_response(k, 1'b0, {16'd0, 32'h0A0B_0C0D ^ mark} >> 16, 32'h0000_FFFF);
    add_request(k, 1'b0, 13'h0024, WORD, 32'd0);
    expect_response(k, 1'b0, 32'h7080_90A0, 32'hFFFF_FFFF);
    run_requests(k);

    // IDLE and BUSY transfers and unselected cycles get a zero-wait OKAY
    add_request(k, 1'b1, LIMIT, WORD, 32'd3, NONSEQ);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, THRESHOLD, WORD, 32'd9, BUSY);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, THRESHOLD, WORD, 32'd5, SEQ);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, LIMIT, WORD, 32'd0, IDLE);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, CTRL, WORD, 32'd1, NONSEQ, 1'b0);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, 13'h0100, WORD, 32'd6, IDLE, 1'b1);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, DROPS, WORD, 32'd0, BUSY, 1'b1);
    expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
    run_requests(k);
    read_check(k, LIMIT, 32'd3, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, THRESHOLD, 32'd5, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, 13'h0100, 32'd0, 32'd0);
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  // Both resets fall 1 ns into the run, before any clock edge, unless they
  // start low. The design must clear from any start in either case.
  initial begin : power_up
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
  end

  task automatic start_resets();
    repeat (6) @(posedge hclk);
    release_traffic = 1'b0;
    release_rst_n   = 1'b1;
    do @(posedge clk); while (rst_n !== 1'b1);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  // rst_n falls between clock edges, and the task returns on the falling
  // clk edge after the fall has taken effect
  task automatic fall_rst_n();
    rst_n = 1'b0;
    do @(negedge clk); while (rst_n_low_edges < 2);
  endtask

  // The header of the first frame, a west word and east credit bits all
  // come in the first cycle after rst_n rises.
  task automatic release_rst_n_with_traffic(int owner);
    if (beat_queue[owner].size() == 0)
      abort_run($sformatf("no frame for instance %0d to send after rst_n", owner));
    first_owner     = owner;
    release_traffic = 1'b1;
    release_rst_n   = 1'b1;
    do @(posedge clk); while (rst_n !== 1'b1);
  endtask

  task automatic fall_hresetn();
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.35);
    hresetn = 1'b0;
    for (int k = 0; k < INSTANCES; k++) begin
      hsel[k]   = 1'b0;
      htrans[k] = IDLE;
    end
  endtask

  task automatic wait_plans(int count, int max_cycles);
    int waited;
    waited = 0;
    while (plan_done[0] < count || plan_done[1] < count || plan_done[2] < count ||
           plan_done[3] < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles)
        abort_run($sformatf("cells done %0d %0d %0d %0d, waiting for %0d each", plan_done[0],
                            plan_done[1], plan_done[2], plan_done[3], count));
    end
  endtask

  task automatic wait_credits_home(int max_cycles);
    int waited;
    waited = 0;
    wait_sent(max_cycles);
    while (credits[0] != 1 || credits[1] != 1 || credits[2] != 1 || credits[3] != 1) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) abort_run("credits not back");
    end
  endtask

  task automatic cut_read(int k, int delay, logic [12:0] address);
    repeat (delay) @(posedge hclk);
    #1;
    add_request(k, 1'b0, address, WORD, 32'd0);
    expect_response(k, 1'b1);
    run_requests(k);
  endtask

  task automatic reset_checks(int k, int s);
    add_request(k, 1'b0, STATUS, WORD, 32'd0);
    expect_response(k, 1'b0, 32'h0000_0002, STATUS_MASK, 1'b1);
    add_request(k, 1'b0, DROPS, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, CELLS, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, 13'h0100, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, CTRL, WORD, 32'd0);
    expect_response(k, 1'b0, 32'd1, 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b0, LIMIT, WORD, 32'd0);
    expect_response(k, 1'b0, set_limit[s], 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b0, THRESHOLD, WORD, 32'd0);
    expect_response(k, 1'b0, set_threshold[s], 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b0, INST_ID, WORD, 32'd0);
    expect_response(k, 1'b0, 32'(k), 32'hFFFF_FFFF, 1'b1);
    add_request(k, 1'b0, STATUS, WORD, 32'd0);
    expect_response(k, 1'b0, 32'h0000_0002, STATUS_MASK, 1'b1);
    run_requests(k);
  endtask

  task automatic status_before_reset(int k);
    logic [31:0] value;
    logic        error;
    ahb_read(k, STATUS, value, error);
    if (error !== 1'b0) report_error($sformatf("instance %0d: STATUS read refused", k));
    $display("instance %0d: %0d cells queued before rst_n", k, value[13:8]);
  endtask

  // rst_n falls in mid-traffic, while a compute-domain read is under way on
  // every port, each at its own step of the handshake.
  task automatic rreset_mid_traffic(int owner, int s);
    // The queue count of this read stays in the slave's read register and
    // must not show in STATUS while rst_n is low.
    fork
      status_before_reset(0);
      status_before_reset(1);
      status_before_reset(2);
      status_before_reset(3);
    join

    @(posedge hclk);
    #1;
    fork
      cut_read(0, 0, DROPS);
      cut_read(1, 1, CELLS);
      cut_read(2, 0, CELLS);
      cut_read(3, 1, DROPS);
      begin
        repeat (2) @(posedge hclk);
        #(HCLK_PERIOD_NS * 1.3);
        fall_rst_n();
      end
    join

    repeat (3) @(posedge hclk);
    fork
      reset_checks(0, s);
      reset_checks(1, s);
      reset_checks(2, s);
      reset_checks(3, s);
    join
    for (int k = 0; k < INSTANCES; k++) requeue_plan(k);
    release_rst_n_with_traffic(owner);
  endtask

  // hresetn falls in mid-traffic. Each port has a transfer in the first
  // cycle after it rises, the solvers finish the cells they hold and take
  // no more until they are enabled again.
  task automatic hreset_mid_traffic(int s);
    logic [12:0] first_read  [INSTANCES] = '{CTRL, LIMIT, THRESHOLD, INST_ID};
    logic [31:0] first_value [INSTANCES] = '{32'd0, 32'd3, 32'd0, 32'd3};

    fall_hresetn();
    repeat (5) @(posedge hclk);
    for (int k = 0; k < INSTANCES; k++) begin
      add_request(k, 1'b0, first_read[k], WORD, 32'd0);
      expect_response(k, 1'b0, first_value[k], 32'hFFFF_FFFF, 1'b1);
      add_request(k, 1'b0, CTRL, WORD, 32'd0);
      expect_response(k, 1'b0, 32'd0, 32'hFFFF_FFFF, 1'b1);
      add_request(k, 1'b0, LIMIT, WORD, 32'd0);
      expect_response(k, 1'b0, 32'd3, 32'hFFFF_FFFF, 1'b1);
      add_request(k, 1'b0, THRESHOLD, WORD, 32'd0);
      expect_response(k, 1'b0, 32'd0, 32'hFFFF_FFFF, 1'b1);
    end
    fork
      run_requests(0, 1'b1);
      run_requests(1, 1'b1);
      run_requests(2, 1'b1);
      run_requests(3, 1'b1);
    join

    check_held("hresetn");
    on_each(STEP_CONFIGURE, s);
    on_each(STEP_ENABLE);
  endtask

  // LIMIT and THRESHOLD hold other values than their defaults when hresetn
  // falls. Reads from the first cycle after it rises see the defaults,
  // which are taken on the second hclk edge. A write in the first cycle
  // lands on that edge and must win. Each instance takes one of the cases.
  task automatic limits_after_hresetn();
    logic [12:0] first_address;
    logic [12:0] second_address;
    logic [31:0] limit_value;
    logic [31:0] threshold_value;
    bit          write;

    fork
      configure(0, 32'd1, 32'h0BAD_0000);
      configure(1, 32'd1, 32'h0BAD_0001);
      configure(2, 32'd1, 32'h0BAD_0002);
      configure(3, 32'd1, 32'h0BAD_0003);
    join
    fall_hresetn();
    repeat (5) @(posedge hclk);

    // instances 0 and 1 read, 2 and 3 write, even ones LIMIT first
    for (int k = 0; k < INSTANCES; k++) begin
      first_address   = (k % 2 == 0) ? LIMIT : THRESHOLD;
      second_address  = (k % 2 == 0) ? THRESHOLD : LIMIT;
      write           = (k >= 2);
      limit_value     = write ? 32'd2 : 32'd3;
      threshold_value = write ? 32'h0000_5A5A + 32'(k) : 32'd0;
      if (write) begin
        add_request(k, 1'b1, first_address, WORD,
                    (first_address == LIMIT) ? limit_value : threshold_value);
        expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
        add_request(k, 1'b1, second_address, WORD,
                    (second_address == LIMIT) ? limit_value : threshold_value);
        expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
      end else begin
        add_request(k, 1'b0, first_address, WORD, 32'd0);
        expect_response(k, 1'b0, (first_address == LIMIT) ? limit_value : threshold_value,
                        32'hFFFF_FFFF, 1'b1);
        add_request(k, 1'b0, second_address, WORD, 32'd0);
        expect_response(k, 1'b0, (second_address == LIMIT) ? limit_value : threshold_value,
                        32'hFFFF_FFFF, 1'b1);
      end
      add_request(k, 1'b0, LIMIT, WORD, 32'd0);
      expect_response(k, 1'b0, limit_value, 32'hFFFF_FFFF, 1'b1);
      add_request(k, 1'b0, THRESHOLD, WORD, 32'd0);
      expect_response(k, 1'b0, threshold_value, 32'hFFFF_FFFF, 1'b1);
    end
    fork
      run_requests(0, 1'b1);
      run_requests(1, 1'b1);
      run_requests(2, 1'b1);
      run_requests(3, 1'b1);
    join
  endtask

  // With the enable cleared, every solver finishes the cell it holds, takes
  // no other and leaves the rest of the plan in its queue
  task automatic check_held(string cause);
    int seen [INSTANCES];

    on_each(STEP_STOPPED);
    wait_credits_home(20000);
    repeat (ROW_CYCLES + 8) @(posedge clk);
    for (int k = 0; k < INSTANCES; k++) seen[k] = words_seen[k];
    repeat (600) @(posedge clk);
    for (int k = 0; k < INSTANCES; k++)
      if (words_seen[k] != seen[k])
        report_error($sformatf("instance %0d took a cell with its enable cleared by %s", k, cause));
    fork
      read_check(0, STATUS, 32'((plan_sent[0] - plan_done[0]) << 8) | 32'd1, STATUS_MASK);
      read_check(1, STATUS, 32'((plan_sent[1] - plan_done[1]) << 8) | 32'd1, STATUS_MASK);
      read_check(2, STATUS, 32'((plan_sent[2] - plan_done[2]) << 8) | 32'd1, STATUS_MASK);
      read_check(3, STATUS, 32'((plan_sent[3] - plan_done[3]) << 8) | 32'd1, STATUS_MASK);
    join
  endtask

  // CTRL is cleared while a cell runs. A guarded write right behind it is
  // refused, and the configuration stays.
  task automatic disable_one(int k, int s);
    ahb_write(k, CTRL, 32'd0, 1'b0, 1'b1);
    ahb_write(k, LIMIT, ~set_limit[s] & 32'd3, 1'b1, 1'b1);
    ahb_write(k, THRESHOLD, ~set_threshold[s], 1'b1, 1'b1);
    wait_stopped(k);
    read_check(k, LIMIT, set_limit[s], 32'hFFFF_FFFF, 1'b0, 1'b1);
    read_check(k, THRESHOLD, set_threshold[s], 32'hFFFF_FFFF, 1'b0, 1'b1);
  endtask

  task automatic disable_mid_traffic(int s);
    fork
      disable_one(0, s);
      disable_one(1, s);
      disable_one(2, s);
      disable_one(3, s);
    join
    check_held("a CTRL write");
    on_each(STEP_ENABLE);
  endtask

  // rst_n falls so that instance 0 sees the last beat of a frame at the
  // first or the second clk edge under it. The frame is lost with no credit
  // and no count.
  task automatic rreset_at_frame_end(int edge_index);
    int returned;

    returned       = credits_back[0];
    last_beat_edge = -1;
    queue_quick(0, 'h400 + edge_index);
    do begin
      @(negedge clk);
      #1;
    end while (beat_queue[0].size() != edge_index - 1);
    #(clk_period_ns * 0.25);
    fall_rst_n();
    if (last_beat_edge - rst_n_first_low + 1 != edge_index)
      report_error($sformatf("the frame meant to end at clk edge %0d under rst_n ended at edge %0d",
                             edge_index, last_beat_edge - rst_n_first_low + 1));
    if (credits_back[0] != returned)
      report_error($sformatf("credit returned for a frame that ended at clk edge %0d under rst_n",
                             edge_index));

    repeat (5) @(posedge hclk);
    queue_quick(2, 'h410 + edge_index);
    release_rst_n_with_traffic(2);
    wait_results(CELL_TIMEOUT);
    repeat (60) @(posedge clk);
    on_each(STEP_COUNTS);
  endtask

  task automatic start_cut_write(int k, int delay, logic [12:0] address, logic [31:0] data);
    repeat (delay) @(posedge hclk);
    @(negedge hclk);
    hsel[k]   = 1'b1;
    htrans[k] = NONSEQ;
    haddr[k]  = address;
    hwrite[k] = 1'b1;
    hsize[k]  = WORD;
    @(negedge hclk);
    hsel[k]   = 1'b0;
    htrans[k] = IDLE;
    hwdata[k] = data;
  endtask

  task automatic check_cut_write(int k, int s, logic [12:0] address);
    logic [31:0] old_value;
    old_value = dict_word(s, address);
    if (response_error[k][0] !== 1'b0 ||
        (response_rdata[k][0] !== old_value && response_rdata[k][0] !== ~old_value))
      report_error($sformatf("instance %0d: cut write to %04h reads %08h (%s), expected %08h or %08h",
                             k, address, response_rdata[k][0], response_name(response_error[k][0]),
                             old_value, ~old_value));
    else
      $display("instance %0d: the write cut by hresetn %0s", k,
               (response_rdata[k][0] === old_value) ? "was lost" : "landed");
    read_check(k, address ^ 13'h0100, dict_word(s, address ^ 13'h0100));
    ahb_write(k, address, old_value);
    read_check(k, address, old_value);
  endtask

  // hresetn cuts one dictionary write on every port, each at its own step
  // of the handshake, and each port reads the word in the first cycle
  // after hresetn rises. The write may or may not have landed.
  task automatic cut_dictionary_writes(int s);
    logic [12:0] address [INSTANCES];

    for (int k = 0; k < INSTANCES; k++) address[k] = 13'(k * 'h400 + 'h240 + k * 8);
    @(posedge hclk);
    #1;
    fork
      start_cut_write(0, 4, address[0], ~dict_word(s, address[0]));
      start_cut_write(1, 3, address[1], ~dict_word(s, address[1]));
      start_cut_write(2, 2, address[2], ~dict_word(s, address[2]));
      start_cut_write(3, 1, address[3], ~dict_word(s, address[3]));
      begin
        repeat (5) @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.35);
        hresetn = 1'b0;
      end
    join
    for (int k = 0; k < INSTANCES; k++) begin
      hsel[k]   = 1'b0;
      htrans[k] = IDLE;
    end
    repeat (5) @(posedge hclk);

    for (int k = 0; k < INSTANCES; k++) add_request(k, 1'b0, address[k], WORD, 32'd0);
    fork
      run_requests(0, 1'b1);
      run_requests(1, 1'b1);
      run_requests(2, 1'b1);
      run_requests(3, 1'b1);
    join
    fork
      check_cut_write(0, s, address[0]);
      check_cut_write(1, s, address[1]);
      check_cut_write(2, s, address[2]);
      check_cut_write(3, s, address[3]);
    join
  endtask

  function automatic logic [12:0] reset_word_address(int k);
    return 13'(((k + 1) % INSTANCES) * 'h400 + 'h0C8 + k * 8);
  endfunction

  // A STATUS read that starts its handshake just before the slave sees the
  // reset can get ERROR, so it only counts as not yet.
  task automatic wait_compute_reset(int k);
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 20; poll++) begin
      ahb_read(k, STATUS, value, error);
      if (error === 1'b0 && value[1] === 1'b1) return;
    end
    abort_run($sformatf("instance %0d: STATUS.compute_reset never read 1", k));
  endtask

  task automatic refuse_in_rreset(int k, logic [31:0] value);
    logic [12:0] address;

    address = reset_word_address(k);
    wait_compute_reset(k);
    add_request(k, 1'b0, STATUS, WORD, 32'd0);
    expect_response(k, 1'b0, 32'h0000_0003, STATUS_MASK, 1'b1);
    add_request(k, 1'b1, address, WORD, ~value);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, address, WORD, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b1, address + 13'd2, HALF, ~value);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, address + 13'd2, HALF, 32'd0);
    expect_response(k, 1'b1, 32'd0, 32'd0, 1'b1);
    add_request(k, 1'b0, CTRL, WORD, 32'd0);
    expect_response(k, 1'b0, 32'd0, 32'hFFFF_FFFF, 1'b1);
    run_requests(k);
  endtask

  // rst_n holds the compute domain with every solver stopped. Dictionary
  // transfers get ERROR with no wait state before it, and the words stay.
  task automatic dictionary_in_rreset();
    logic [31:0] value [INSTANCES];

    on_each(STEP_STOPPED);
    foreach (value[k]) value[k] = $urandom;
    fork
      ahb_write(0, reset_word_address(0), value[0]);
      ahb_write(1, reset_word_address(1), value[1]);
      ahb_write(2, reset_word_address(2), value[2]);
      ahb_write(3, reset_word_address(3), value[3]);
    join

    fall_rst_n();
    fork
      refuse_in_rreset(0, value[0]);
      refuse_in_rreset(1, value[1]);
      refuse_in_rreset(2, value[2]);
      refuse_in_rreset(3, value[3]);
    join

    release_traffic = 1'b0;
    release_rst_n   = 1'b1;
    do @(posedge clk); while (rst_n !== 1'b1);
    on_each(STEP_STOPPED);
    fork
      read_check(0, reset_word_address(0), value[0]);
      read_check(1, reset_word_address(1), value[1]);
      read_check(2, reset_word_address(2), value[2]);
      read_check(3, reset_word_address(3), value[3]);
    join
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  // Intervals between the final words of one instance's four-target cells,
  // with every queue full and the result bus nearly free. The steady window
  // runs from the first cell that every instance has finished to the last
  // final word of the instance that ends first, while all four solve.
  task automatic report_throughput();
    longint  longest;
    longint  slowest;
    longint  total_rate;
    longint  total;
    longint  rate;
    int      counted;
    realtime steady_start;
    realtime steady_end;

    longest      = 0;
    slowest      = -1;
    total_rate   = 0;
    steady_start = 0;
    steady_end   = -1;
    for (int k = 0; k < INSTANCES; k++) begin
      if (final_times[k].size() == 0) continue;
      if (final_times[k][0] > steady_start) steady_start = final_times[k][0];
      if (steady_end < 0 || final_times[k][$] < steady_end) steady_end = final_times[k][$];
    end
    for (int k = 0; k < INSTANCES; k++) begin
      total   = 0;
      counted = 0;
      for (int index = 1; index < final_cycles[k].size(); index++) begin
        total += final_cycles[k][index] - final_cycles[k][index - 1];
        if (final_cycles[k][index] - final_cycles[k][index - 1] > longest)
          longest = final_cycles[k][index] - final_cycles[k][index - 1];
        counted++;
      end
      if (counted == 0) begin
        report_error($sformatf("instance %0d: no back-to-back cells", k));
        continue;
      end
      rate = (longint'(counted) * COMPUTE_HZ) / total;
      $display("instance %0d: %0d cells per second", k, rate);
      total_rate += rate;
      if (slowest < 0 || rate < slowest) slowest = rate;
    end
    $display("FIGURE cell_cycles %0d", longest);
    $display("FIGURE cells_per_s %0d", slowest);
    $display("FIGURE row_cells_per_s %0d", total_rate);
    $display("FIGURE steady_start_ns %0d", longint'(steady_start));
    $display("FIGURE steady_end_ns %0d", longint'(steady_end));
    if (steady_end <= steady_start) report_error("no window in which all four instances solve");
    if (longest > longint'(CELL_CYCLES_GOAL))
      report_error($sformatf("cell_cycles %0d above %0d", longest, CELL_CYCLES_GOAL));
    if (slowest < longint'(CELLS_PER_S_GOAL))
      report_error($sformatf("cells_per_s %0d below %0d", slowest, CELLS_PER_S_GOAL));
  endtask

  // Ten cells of the workload set on each instance, all solving at once
  task automatic run_workload();
    load_set(SET_WORKLOAD);
    on_each(STEP_START);
    on_each(STEP_LOAD, SET_WORKLOAD);
    on_each(STEP_CONFIGURE, SET_WORKLOAD);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_WORKLOAD, 10 * k, 10);
    wait_sent(4000);
    upstream_percent = 10;
    credit_percent   = 1;
    for (int k = 0; k < INSTANCES; k++) begin
      final_cycles[k].delete();
      final_times[k].delete();
    end
    on_each(STEP_ENABLE);
    wait_results(12 * CELL_TIMEOUT);
    upstream_percent = 0;
    credit_percent   = 0;
    report_throughput();
    on_each(STEP_COUNTS);
    on_each(STEP_DISABLE);
    on_each(STEP_READBACK, SET_WORKLOAD);
  endtask

  // The steering dictionary with the edge, limit and basic sets, hresetn in
  // the limit cells and rst_n in the basic cells
  task automatic run_steering();
    load_set(SET_EDGE);
    load_set(SET_LIMIT);
    load_set(SET_BASIC);
    on_each(STEP_START);
    on_each(STEP_LOAD, SET_EDGE);
    on_each(STEP_READBACK, SET_EDGE);
    cut_dictionary_writes(SET_EDGE);

    // edge cells
    on_each(STEP_CONFIGURE, SET_EDGE);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_EDGE, 0, set_cells[SET_EDGE]);
    upstream_percent = 20;
    credit_percent   = 2;
    on_each(STEP_ENABLE);
    wait_results(set_cells[SET_EDGE] * CELL_TIMEOUT);
    on_each(STEP_COUNTS);

    // limit cells, hresetn after the third
    on_each(STEP_DISABLE);
    on_each(STEP_CONFIGURE, SET_LIMIT);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_LIMIT, 0, set_cells[SET_LIMIT]);
    on_each(STEP_ENABLE);
    wait_plans(3, 3 * CELL_TIMEOUT);
    hreset_mid_traffic(SET_LIMIT);
    wait_results(set_cells[SET_LIMIT] * CELL_TIMEOUT);
    on_each(STEP_COUNTS);

    // a quarter of the basic cells on each instance, rst_n after the second
    on_each(STEP_DISABLE);
    on_each(STEP_CONFIGURE, SET_BASIC);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_BASIC, 6 * k, 6);
    on_each(STEP_ENABLE);
    wait_plans(2, 3 * CELL_TIMEOUT);
    rreset_mid_traffic(3, SET_BASIC);
    wait_results(8 * CELL_TIMEOUT);
    upstream_percent = 0;
    credit_percent   = 0;
    on_each(STEP_COUNTS);
    on_each(STEP_DISABLE);
    on_each(STEP_READBACK, SET_BASIC);
  endtask

  task automatic run_randdict();
    load_set(SET_RANDDICT);
    on_each(STEP_START);
    on_each(STEP_LOAD, SET_RANDDICT);
    on_each(STEP_CONFIGURE, SET_RANDDICT);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_RANDDICT, 0, set_cells[SET_RANDDICT]);
    upstream_percent = 20;
    credit_percent   = 2;
    on_each(STEP_ENABLE);
    wait_plans(4, 5 * CELL_TIMEOUT);
    disable_mid_traffic(SET_RANDDICT);
    wait_results(set_cells[SET_RANDDICT] * CELL_TIMEOUT);
    upstream_percent = 0;
    credit_percent   = 0;
    on_each(STEP_COUNTS);
    on_each(STEP_DISABLE);
    on_each(STEP_READBACK, SET_RANDDICT);
  endtask

  // The sparse set, with rst_n after the third cell
  task automatic run_sparse();
    load_set(SET_SPARSE);
    on_each(STEP_START);
    on_each(STEP_LOAD, SET_SPARSE);
    on_each(STEP_CONFIGURE, SET_SPARSE);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_SPARSE, 0, set_cells[SET_SPARSE]);
    upstream_percent = 20;
    credit_percent   = 2;
    on_each(STEP_ENABLE);
    wait_plans(3, 3 * CELL_TIMEOUT);
    rreset_mid_traffic(0, SET_SPARSE);
    wait_results(set_cells[SET_SPARSE] * CELL_TIMEOUT);
    upstream_percent = 0;
    credit_percent   = 0;
    on_each(STEP_COUNTS);
    on_each(STEP_DISABLE);
    on_each(STEP_READBACK, SET_SPARSE);
  endtask

  // The last127 set whole on each instance. Every pass after the pick of
  // atom 127 ends on a take that the argmax skips.
  task automatic run_last127();
    load_set(SET_LAST127);
    on_each(STEP_START);
    on_each(STEP_LOAD, SET_LAST127);
    on_each(STEP_CONFIGURE, SET_LAST127);
    for (int k = 0; k < INSTANCES; k++) plan_cells(k, SET_LAST127, 0, set_cells[SET_LAST127]);
    upstream_percent = 20;
    credit_percent   = 2;
    on_each(STEP_ENABLE);
    wait_results(set_cells[SET_LAST127] * CELL_TIMEOUT);
    upstream_percent = 0;
    credit_percent   = 0;
    on_each(STEP_COUNTS);
  endtask

  // West words alone, then with own words, then with every slot taken
  task automatic run_passthru();
    int total;
    int held;

    on_each(STEP_START);
    on_each(STEP_QUICK);
    on_each(STEP_ENABLE);
    upstream_percent = 85;
    credit_percent   = 5;
    word_probe       = 1'b1;
    credit_probe     = 1'b1;
    repeat (300) @(posedge clk);
    $display("FIGURE passthru_cycles %0d", word_latency);
    $display("FIGURE credit_cycles %0d", credit_latency);
    if (word_latency != ROW_CYCLES)
      report_error($sformatf("west word took %0d cycles to the east port", word_latency));
    if (credit_latency != ROW_CYCLES)
      report_error($sformatf("east credit bits took %0d cycles to the west port", credit_latency));

    total = 24;
    for (int k = 0; k < INSTANCES; k++)
      for (int number = 0; number < total; number++) queue_quick(k, number);
    while (credits_back[0] < 8 || credits_back[1] < 8 || credits_back[2] < 8 || credits_back[3] < 8)
      @(posedge clk);

    // no free slot, so own words wait in the result buffers
    upstream_percent = 100;
    repeat (ROW_CYCLES + 4) @(posedge clk);
    held = words_seen[0] + words_seen[1] + words_seen[2] + words_seen[3];
    repeat (800) @(posedge clk);
    if (words_seen[0] + words_seen[1] + words_seen[2] + words_seen[3] != held)
      report_error("own word inserted while every upstream slot was full");
    if (traffic_done()) report_error("no own word waited for a free slot");
    upstream_percent = 85;
    wait_results(total * 400);
    upstream_percent = 0;
    credit_percent   = 0;
    on_each(STEP_COUNTS);
    $display("row: %0d west words passed through", west_words);
  endtask

  task automatic check_drops(int k);
    read_check(k, DROPS, 32'(drops_due[k]));
  endtask

  // Sends the frames queued for instance k and checks the credits and drops
  // they give on k and on the instance named in a stray beat
  task automatic send_and_check(int k, int other, int drops, int credits_added);
    int returned;
    int returned_other;

    returned         = credits_back[k];
    returned_other   = (other >= 0) ? credits_back[other] : 0;
    credit_limit[k]  = (credits_added > 1) ? credits_added : 1;
    if (other >= 0) credit_limit[other] = 2;
    wait_sent(2000);
    wait_results(CELL_TIMEOUT);
    repeat (60) @(posedge clk);
    if (credits_back[k] - returned != credits_added)
      report_error($sformatf("instance %0d: %0d credits for a malformed frame, expected %0d", k,
                             credits_back[k] - returned, credits_added));
    drops_due[k] += drops;
    if (other >= 0) begin
      if (credits_back[other] - returned_other != 1)
        report_error($sformatf("instance %0d: %0d credits for a stray beat, expected 1", other,
                               credits_back[other] - returned_other));
      drops_due[other] += 1;
      credits[other]      = 1;
      credit_limit[other] = 1;
    end
    credits[k]      = 1;
    credit_limit[k] = 1;
    on_each(STEP_COUNTS);
  endtask

  task automatic malformed_frames(int k);
    logic [63:0] header;
    int          other;

    header = {43'd0, quick_tag(k, 'h300)};
    other  = (k + 1) % INSTANCES;

    // a lone header with last high
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b1, 2'(k), header);
    send_and_check(k, -1, 1, 1);

    // The same, with a good cell at once behind it. Its header opens a frame
    // after the beat with last high and claims the slot just freed.
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b1, 2'(k), header);
    queue_quick(k, 'h301, 1'b0);
    send_and_check(k, -1, 1, 2);

    // last on the fifth beat
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b0, 2'(k), header);
    for (int beat = 1; beat <= 4; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, beat == 4, 2'(k), {small_sample(), small_sample()});
    send_and_check(k, -1, 1, 1);

    // no last on the ninth beat
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b0, 2'(k), header);
    for (int beat = 1; beat <= 8; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, 1'b0, 2'(k), {small_sample(), small_sample()});
    send_and_check(k, -1, 1, 1);

    // The tenth beat follows the break at beat 9 and opens a frame of its
    // own, which claims the freed slot and is dropped as too short.
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b0, 2'(k), header);
    for (int beat = 1; beat <= 9; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, beat == 9, 2'(k), {small_sample(), small_sample()});
    send_and_check(k, -1, 2, 2);

    // a gap after beat 3, then five beats that make a short frame
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b0, 2'(k), header);
    for (int beat = 1; beat <= 3; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, 1'b0, 2'(k), {small_sample(), small_sample()});
    push_beat(k, 1'b0, 1'b0, 1'b0, 1'b1, 2'(k), {small_sample(), small_sample()});
    for (int beat = 4; beat <= 8; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, beat == 8, 2'(k), {small_sample(), small_sample()});
    send_and_check(k, -1, 2, 2);

    // a beat for the next instance after beat 3, which opens a frame there
    push_beat(k, 1'b1, 1'b1, 1'b1, 1'b0, 2'(k), header);
    for (int beat = 1; beat <= 3; beat++)
      push_beat(k, 1'b0, 1'b0, 1'b1, 1'b0, 2'(k), {small_sample(), small_sample()});
    push_beat(k, 1'b0, 1'b0, 1'b1, 1'b0, 2'(other), {small_sample(), small_sample()});
    push_beat(k, 1'b0, 1'b0, 1'b0, 1'b0, 2'(k), {small_sample(), small_sample()});
    send_and_check(k, other, 1, 1);
  endtask

  // Queue full, a frame without a credit, malformed frames and the credit
  // chain end to end
  task automatic run_credits();
    int total;

    total = QUEUE_CELLS + 1;
    on_each(STEP_START);
    on_each(STEP_QUICK);

    // solvers disabled: every queue and then every slot fills
    for (int k = 0; k < INSTANCES; k++)
      for (int number = 0; number < total; number++) queue_quick(k, number);
    wait_sent(total * INSTANCES * 80);
    repeat (300) @(posedge clk);
    for (int k = 0; k < INSTANCES; k++)
      if (credits_back[k] != QUEUE_CELLS || credits[k] != 0)
        report_error($sformatf("instance %0d: %0d credits back with its queue full, expected %0d",
                               k, credits_back[k], QUEUE_CELLS));
    fork
      read_check(0, STATUS, (32'(QUEUE_CELLS) << 8) | 32'd1, STATUS_MASK);
      read_check(1, STATUS, (32'(QUEUE_CELLS) << 8) | 32'd1, STATUS_MASK);
      read_check(2, STATUS, (32'(QUEUE_CELLS) << 8) | 32'd1, STATUS_MASK);
      read_check(3, STATUS, (32'(QUEUE_CELLS) << 8) | 32'd1, STATUS_MASK);
    join

    // a frame sent without a credit finds the slot busy
    for (int k = 0; k < INSTANCES; k++) begin
      queue_quick(k, 'h100, 1'b0, 1'b0);
      drops_due[k] = 1;
    end
    wait_sent(400);
    repeat (60) @(posedge clk);
    for (int k = 0; k < INSTANCES; k++)
      if (credits_back[k] != QUEUE_CELLS)
        report_error($sformatf("instance %0d: credit returned for a dropped frame", k));
    fork
      check_drops(0);
      check_drops(1);
      check_drops(2);
      check_drops(3);
    join

    // drain in order
    on_each(STEP_ENABLE);
    wait_results(total * 400);
    for (int k = 0; k < INSTANCES; k++)
      if (credits_back[k] != total || credits[k] != 1)
        report_error($sformatf("instance %0d: %0d credits back for %0d cells, %0d held", k,
                               credits_back[k], total, credits[k]));
    on_each(STEP_COUNTS);

    // every pattern of east credit bits, the first one timed
    credit_probe = 1'b1;
    for (int pattern = 1; pattern < 16; pattern++) begin
      credit_script.push_back(4'(pattern));
      repeat (pattern % 3) credit_script.push_back(4'd0);
    end
    while (credit_script.size() != 0) @(posedge clk);
    repeat (ROW_CYCLES + 4) @(posedge clk);
    $display("FIGURE credit_cycles %0d", credit_latency);
    if (credit_latency != ROW_CYCLES)
      report_error($sformatf("east credit bits took %0d cycles to the west port", credit_latency));

    for (int k = 0; k < INSTANCES; k++) malformed_frames(k);
    rreset_at_frame_end(1);
    rreset_at_frame_end(2);

    // the slots still take good cells
    for (int k = 0; k < INSTANCES; k++) queue_quick(k, 'h200);
    wait_results(4 * CELL_TIMEOUT);
    on_each(STEP_COUNTS);
  endtask

  // The frames queued for instance k have left the dispatcher and reached
  // the intake
  task automatic wait_frames(int k);
    int waited;
    waited = 0;
    while (beat_queue[k].size() != 0 || frame_owner == k) begin
      @(posedge clk);
      waited++;
      if (waited > 40 * 80) abort_run($sformatf("instance %0d: no credit for a queued frame", k));
    end
    repeat (ROW_CYCLES + 8) @(posedge clk);
  endtask

  // The solver takes one cell at a time from a full queue while the next
  // cell waits in the staging slot, so the head of the queue stands at
  // every place of the ring with a claimed slot behind it
  task automatic queue_ring(int k);
    int number;

    for (number = 0; number <= QUEUE_CELLS; number++) queue_quick(k, number);
    wait_frames(k);
    for (int place = 0; place < QUEUE_CELLS; place++) begin
      read_check(k, STATUS, (32'(QUEUE_CELLS) << 8) | 32'd1, STATUS_MASK);
      queue_quick(k, number++);

      // enable for one hclk cycle
      add_request(k, 1'b1, CTRL, WORD, 32'd1);
      expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
      add_request(k, 1'b1, CTRL, WORD, 32'd0);
      expect_response(k, 1'b0, 32'd0, 32'd0, 1'b1);
      run_requests(k);
      wait_frames(k);
    end
  endtask

  // Every place of the queue holds the head of a full queue in turn, then
  // the queues drain in order
  task automatic run_queue();
    on_each(STEP_START);
    on_each(STEP_QUICK);
    on_each(STEP_RING);
    on_each(STEP_ENABLE);
    wait_results(2 * QUEUE_CELLS * 400);
    for (int k = 0; k < INSTANCES; k++)
      if (credits_back[k] != 2 * QUEUE_CELLS + 1 || credits[k] != 1)
        report_error($sformatf("instance %0d: %0d credits back for %0d cells, %0d held", k,
                               credits_back[k], 2 * QUEUE_CELLS + 1, credits[k]));
    on_each(STEP_COUNTS);
  endtask

  // Register test on every port, LIMIT and THRESHOLD around hresetn, then
  // the dictionary under rst_n
  task automatic run_ahb();
    on_each(STEP_REGISTERS);
    limits_after_hresetn();
    dictionary_in_rreset();
  endtask

  // ========================================================================
  // Run selection
  // ========================================================================

  initial begin : sequencer
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "steering", "randdict", "sparse": watchdog_ns = 1.5e6;
      "credits", "passthru", "ahb", "queue":        watchdog_ns = 4.0e5;
      "last127":                                    watchdog_ns = 6.0e5;
      default: begin
        watchdog_ns = 1.0e3;
        abort_run($sformatf("unknown test '%s'", test_name));
      end
    endcase
    check_four_lane_counts();
    start_resets();
    case (test_name)
      "workload": run_workload();
      "steering": run_steering();
      "randdict": run_randdict();
      "sparse":   run_sparse();
      "last127":  run_last127();
      "credits":  run_credits();
      "queue":    run_queue();
      "passthru": run_passthru();
      "ahb":      run_ahb();
      default:    abort_run($sformatf("unknown test '%s'", test_name));
    endcase
    report_solve_cycles();
    repeat (10) @(posedge clk);
    finishing = 1'b1;
  end

endmodule
