// ==========================================================================
// cell_models.sv   Functional kit cells for the mutant tests
// ==========================================================================

// --------------------------------------------------------------------------
// Clock gate
// --------------------------------------------------------------------------

// The enable is held by a latch that is open while CLK is low
module sg13g2_slgcp_1 (
    input  logic GATE,
    input  logic SCE,
    input  logic CLK,
    output logic GCLK
);

    logic held;

    always_latch begin
        if (!CLK) begin
            held = GATE | SCE;
        end
    end

    assign GCLK = CLK & held;

endmodule

// --------------------------------------------------------------------------
// Single-port SRAM
// --------------------------------------------------------------------------

module mutant_test_sram #(
    parameter int ADDR_BITS = 6,
    parameter int DATA_BITS = 64
) (
    input  logic                 clk,
    input  logic                 men,
    input  logic                 wen,
    input  logic                 ren,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [DATA_BITS-1:0] din,
    input  logic [DATA_BITS-1:0] bm,
    output logic [DATA_BITS-1:0] dout
);

    logic [DATA_BITS-1:0] memory [2**ADDR_BITS];

    initial begin
        for (int word = 0; word < 2**ADDR_BITS; word++) begin
            memory[word] = '0;
        end
        dout = '0;
    end

    always_ff @(posedge clk) begin
        if (men && wen) begin
            memory[addr] <= (memory[addr] & ~bm) | (din & bm);
        end
        if (men && ren) begin
            dout <= memory[addr];
        end
    end

endmodule

// --------------------------------------------------------------------------
// SRAM macros
// --------------------------------------------------------------------------

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    mutant_test_sram #(.ADDR_BITS(6), .DATA_BITS(64)) u_array (
        .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN),
        .addr (A_ADDR), .din (A_DIN), .bm (A_BM), .dout (A_DOUT)
    );

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM
);

    mutant_test_sram #(.ADDR_BITS(9), .DATA_BITS(16)) u_array (
        .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN),
        .addr (A_ADDR), .din (A_DIN), .bm (A_BM), .dout (A_DOUT)
    );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    mutant_test_sram #(.ADDR_BITS(9), .DATA_BITS(32)) u_array (
        .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN),
        .addr (A_ADDR), .din (A_DIN), .bm (A_BM), .dout (A_DOUT)
    );

endmodule
