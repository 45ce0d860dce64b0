// ==========================================================================
// tiny_link.sv   Three-stage link block for the row timing tests
// ==========================================================================

module tiny_link (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       cell_in_valid,
    input  logic [3:0] cell_in_data,
    output logic       cell_out_valid,
    output logic [3:0] cell_out_data,
    input  logic [1:0] credit_in,
    output logic [1:0] credit_out
);

    logic [2:0] valid;
    logic [3:0] data [3];
    logic [1:0] credit [3];
    logic [2:0] stage_clock;

    // Valid and credit stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            credit[0] <= '0;
            credit[1] <= '0;
            credit[2] <= '0;
        end else begin
            valid <= {valid[1:0], cell_in_valid};
            credit[0] <= credit_in;
            credit[1] <= credit[0];
            credit[2] <= credit[1];
        end
    end

    // Data stages gated by valid
    sg13g2_slgcp_1 u_gate0 (.CLK(clk), .GATE(cell_in_valid), .SCE(scan_en), .GCLK(stage_clock[0]));
    sg13g2_slgcp_1 u_gate1 (.CLK(clk), .GATE(valid[0]), .SCE(scan_en), .GCLK(stage_clock[1]));
    sg13g2_slgcp_1 u_gate2 (.CLK(clk), .GATE(valid[1]), .SCE(scan_en), .GCLK(stage_clock[2]));

    always_ff @(posedge stage_clock[0]) data[0] <= cell_in_data;
    always_ff @(posedge stage_clock[1]) data[1] <= data[0];
    always_ff @(posedge stage_clock[2]) data[2] <= data[1];

    assign cell_out_valid = valid[2];
    assign cell_out_data = data[2];
    assign credit_out = credit[2];

endmodule
