// ============================================================================
// link_tx.v    Transmit FIFO, pad registers and credit count
// ============================================================================

module link_tx (
    input  wire        clk,
    input  wire        restart_n,
    input  wire        clk_link,
    input  wire        link_restart_n,
    input  wire        scan_en,

    // transmit FIFO write side
    input  wire        txf_write,
    input  wire [15:0] txf_data,
    input  wire        txf_last,
    output wire [5:0]  txf_free,

    // transmit pads
    output reg  [15:0] tx_data,
    output reg         tx_valid,
    output reg         tx_last,
    input  wire        tx_credit,

    // credit counter running
    output reg         credit_ready
);

    // ------------------------------------------------------------------------
    // Transmit FIFO
    // ------------------------------------------------------------------------

    wire        send;
    wire [16:0] read_data;
    wire        read_empty;

    link_fifo #(
        .WIDTH (17)
    ) u_fifo (
        .scan_en            (scan_en),
        .write_clk          (clk),
        .write_rst_n        (restart_n),
        .write_enable       (txf_write),
        .write_data         ({txf_last, txf_data}),
        .write_full         (),
        .write_free         (txf_free),
        .write_read_pointer (),
        .read_clk           (clk_link),
        .read_rst_n         (link_restart_n),
        .read_enable        (send),
        .read_data          (read_data),
        .read_empty         (read_empty)
    );

    // ------------------------------------------------------------------------
    // Credit count
    // ------------------------------------------------------------------------

    reg       credit_pad;
    reg [7:0] credit_count;

    assign send = ~read_empty & (credit_count != 8'd0);

    // Credits beyond 255 are not counted. A larger host buffer is then only
    // partly used, and no word is ever sent without a credit.
    always @(posedge clk_link or negedge link_restart_n) begin
        if (!link_restart_n) begin
            credit_pad   <= 1'b0;
            credit_count <= 8'd0;
            credit_ready <= 1'b0;
        end else begin
            credit_pad   <= tx_credit;
            credit_ready <= 1'b1;
            if (credit_pad & ~send & (credit_count != 8'hFF)) begin
                credit_count <= credit_count + 8'd1;
            end else if (~credit_pad & send) begin
                credit_count <= credit_count - 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pad output registers
    // ------------------------------------------------------------------------

    always @(posedge clk_link or negedge link_restart_n) begin
        if (!link_restart_n) begin
            tx_valid <= 1'b0;
            tx_last  <= 1'b0;
            tx_data  <= 16'd0;
        end else begin
            tx_valid <= send;
            tx_last  <= send & read_data[16];
            if (send) begin
                tx_data <= read_data[15:0];
            end
        end
    end

endmodule
