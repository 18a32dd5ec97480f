// ============================================================================
// camden_sram_512x64.v    512x64 SRAM wrapper with registered read data
// ============================================================================

module camden_sram_512x64 (
    input  wire        clk,
    input  wire        test_mode,

    // functional port
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,

    // BIST port
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,

    output reg  [63:0] dout
);

    wire [63:0] macro_dout;

    // Enables are held off in test mode so that scan never writes the array.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men & ~test_mode),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & ~test_mode),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // read data register beside the macro
    always @(posedge clk) begin
        dout <= macro_dout;
    end

endmodule
