// ==========================================================================
// omp_lane_control.sv   Read sequence and tags shared by the lanes
// ==========================================================================

module omp_lane_control #(
    parameter int LANES = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    input  logic                          start,
    input  logic                          abort,

    output logic                          reading,
    output logic                          read_next,
    output logic [4/LANES-1:0]            read_select,
    output logic [8:0]                    read_addr,
    output logic [$clog2(128/LANES)+3:0]  count2,
    output logic [$clog2(128/LANES)+3:0]  count3
);

    localparam int BANKS      = 4 / LANES;
    localparam int SLOT_BITS  = $clog2(128 / LANES);
    localparam int COUNT_BITS = SLOT_BITS + 4;
    localparam int LAST_READ  = 2048 / LANES - 1;

    logic                  control_clk;
    logic                  pipe_clk;

    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_d;
    logic [COUNT_BITS-1:0] count1;
    logic                  reading1;
    logic                  reading2;

    // ----------------------------------------------------------------------
    // Read sequence
    // ----------------------------------------------------------------------

    assign read_next = start | (reading & ~abort & (count != COUNT_BITS'(LAST_READ)));
    assign count_d   = start ? '0 : count + 1'b1;

    // At two lanes the slot's low bit picks the bank, so the lane alternates
    if (BANKS == 1) begin : g_one_bank
        assign read_select = 1'b1;
        assign read_addr   = count_d[8:0];
    end else begin : g_two_banks
        assign read_select = {count_d[4], ~count_d[4]};
        assign read_addr   = {count_d[COUNT_BITS-1:5], count_d[3:0]};
    end

    omp_clock_gate u_control_gate (
        .clk_in      (clk),
        .enable      (start | reading | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            count   <= '0;
        end else begin
            reading <= read_next;
            count   <= count_d;
        end
    end

    // ----------------------------------------------------------------------
    // Pipeline tags
    // ----------------------------------------------------------------------

    // Each lane keeps its own valid bits, because a dictionary access can
    // take one lane's port in a read cycle. The tags follow every read.
    omp_clock_gate u_pipe_gate (
        .clk_in      (clk),
        .enable      (reading | reading1 | reading2 | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (pipe_clk)
    );

    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading1 <= 1'b0;
            reading2 <= 1'b0;
            count1   <= '0;
            count2   <= '0;
            count3   <= '0;
        end else begin
            reading1 <= reading;
            reading2 <= reading1;
            count1   <= count;
            count2   <= count1;
            count3   <= count2;
        end
    end

endmodule
