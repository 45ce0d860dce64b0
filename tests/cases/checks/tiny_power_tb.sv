// ==========================================================================
// tiny_power_tb.sv   Load and idle activity of the link block
// ==========================================================================

`timescale 1ns/1ps

module tiny_power_tb;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       cell_in_valid = 1'b0;
    logic [3:0] cell_in_data = 4'd0;
    logic [1:0] credit_in = 2'd0;
    wire        cell_out_valid;
    wire  [3:0] cell_out_data;
    wire  [1:0] credit_out;
    bit         load;

    always #4.1665 clk = ~clk;

    tiny_link dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .cell_in_valid(cell_in_valid),
        .cell_in_data(cell_in_data),
        .cell_out_valid(cell_out_valid),
        .cell_out_data(cell_out_data),
        .credit_in(credit_in),
        .credit_out(credit_out)
    );

    initial begin
        load = $test$plusargs("load");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // Window
        if (load)
            $display("FIGURE steady_start_ns %0d", longint'($realtime));
        else
            $display("FIGURE idle_start_ns %0d", longint'($realtime));
        repeat (400) begin
            @(negedge clk);
            if (load) begin
                cell_in_valid = 1'b1;
                cell_in_data = $urandom;
                credit_in = $urandom;
            end
        end
        if (load)
            $display("FIGURE steady_end_ns %0d", longint'($realtime));
        else
            $display("FIGURE idle_end_ns %0d", longint'($realtime));
        repeat (4) @(negedge clk);
        $finish;
    end

endmodule
