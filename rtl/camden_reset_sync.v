// ============================================================================
// camden_reset_sync.v    Reset synchronizer with test-mode bypass
// ============================================================================

module camden_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset pin directly in test mode.
    camden_clock_mux u_bypass (
        .clk0   (stage2),
        .clk1   (rst_in_n),
        .select (test_mode),
        .clk    (rst_out_n)
    );

endmodule
