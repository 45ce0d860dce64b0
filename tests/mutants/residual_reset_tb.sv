// ==========================================================================
// residual_reset_tb.sv   Compute reset of the residual file in mid-pass
// ==========================================================================

module residual_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ----------------------------------------------------------------------
    // Case
    // ----------------------------------------------------------------------

    // The residual file is loaded through its own ports, which starts a
    // correlation pass of 512 samples. rst_n then falls 100 cycles into the
    // pass. The compute reset must stop the broadcast, so the unit's sample
    // and control outputs must stay still from then until well past the end
    // that the pass would have had.
    localparam int PASS_CYCLES  = 2048 / 4;
    localparam int RESET_AFTER  = 100;
    localparam int RESET_CYCLES = 4;
    localparam int WATCH_CYCLES = PASS_CYCLES + 100;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    always #3.75 clk = ~clk;
    always #10.0 hclk = ~hclk;

    logic [3:0]  credit_out;
    logic        cell_out_valid;
    logic        cell_out_last;
    logic [1:0]  cell_out_tag;
    logic [63:0] cell_out_data;
    logic        res_out_valid;
    logic [63:0] res_out_data;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [7:0]  scan_out;

    int errors = 0;

    // ----------------------------------------------------------------------
    // Block
    // ----------------------------------------------------------------------

    omp dut (
        .cell_in_valid  (1'b0),
        .cell_in_last   (1'b0),
        .cell_in_tag    (2'd0),
        .cell_in_data   (64'd0),
        .res_in_valid   (1'b0),
        .res_in_data    (64'd0),
        .credit_out     (credit_out),
        .cell_out_valid (cell_out_valid),
        .cell_out_last  (cell_out_last),
        .cell_out_tag   (cell_out_tag),
        .cell_out_data  (cell_out_data),
        .res_out_valid  (res_out_valid),
        .res_out_data   (res_out_data),
        .credit_in      (4'd0),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (13'd0),
        .ahb_htrans     (2'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd2),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .clk            (clk),
        .hclk           (hclk),
        .rst_n          (rst_n),
        .hresetn        (hresetn),
        .inst_id        (2'd0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ----------------------------------------------------------------------
    // Residual outputs
    // ----------------------------------------------------------------------

    logic               lane_start;
    logic               lane_abort;
    logic               energy_valid;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    assign lane_start   = dut.u_residual.lane_start;
    assign lane_abort   = dut.u_residual.lane_abort;
    assign energy_valid = dut.u_residual.energy_valid;
    assign sample_i     = dut.u_residual.sample_i;
    assign sample_q     = dut.u_residual.sample_q;

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        logic signed [11:0] held_i;
        logic signed [11:0] held_q;
        int                 moves;

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        repeat (4) @(negedge clk);

        // Load the file through the unit's load port. The sequencer holds
        // the port idle without a cell, so the harness overrides it.
        for (int sample = 0; sample < 16; sample++) begin
            force dut.u_residual.load_valid = 1'b1;
            force dut.u_residual.load_index = 4'(sample);
            force dut.u_residual.load_data  = {16'(sample * 512), 16'(-sample * 512)};
            @(negedge clk);
        end
        force dut.u_residual.load_valid = 1'b0;
        @(negedge clk);
        release dut.u_residual.load_valid;
        release dut.u_residual.load_index;
        release dut.u_residual.load_data;

        // The broadcast must be running before the reset
        moves = 0;
        held_i = sample_i;
        held_q = sample_q;
        repeat (RESET_AFTER) begin
            @(negedge clk);
            if (sample_i != held_i || sample_q != held_q) begin
                moves++;
            end
            held_i = sample_i;
            held_q = sample_q;
        end
        if (moves < RESET_AFTER / 2) begin
            $display("FAIL the pass did not start, %0d sample changes", moves);
            errors++;
        end

        // The compute reset asserts after the second clk edge with rst_n low
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        moves = 0;
        held_i = sample_i;
        held_q = sample_q;
        repeat (WATCH_CYCLES) begin
            @(negedge clk);
            if (sample_i != held_i || sample_q != held_q) begin
                moves++;
            end
            held_i = sample_i;
            held_q = sample_q;
            if (lane_start || lane_abort || energy_valid) begin
                $display("FAIL residual control output high at %0t after the reset", $time);
                errors++;
            end
        end
        if (moves != 0) begin
            $display("FAIL the sample changed in %0d cycles after the compute reset", moves);
            errors++;
        end

        if (errors != 0) begin
            $fatal(1, "FAIL residual_reset, %0d errors", errors);
        end
        $display("PASS residual_reset");
        $finish;
    end

endmodule
