// ============================================================================
// link_rx.v    Receive pad registers, FIFO and credit return
// ============================================================================

module link_rx (
    input  wire        clk_link,
    input  wire        link_restart_n,
    input  wire        clk,
    input  wire        restart_n,
    input  wire        scan_en,

    // receive pads
    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    output reg         rx_credit,

    // transmit credit counter running
    input  wire        credit_ready,

    // receive FIFO read side
    output wire        rxf_valid,
    output wire [15:0] rxf_data,
    output wire        rxf_last,
    input  wire        rxf_pop,

    output wire        rx_overflow
);

    // ------------------------------------------------------------------------
    // Pad input registers
    // ------------------------------------------------------------------------

    reg [15:0] pad_data;
    reg        pad_last;
    reg        pad_valid;

    always @(posedge clk_link) begin
        pad_data <= rx_data;
        pad_last <= rx_last;
    end

    always @(posedge clk_link or negedge link_restart_n) begin
        if (!link_restart_n) begin
            pad_valid <= 1'b0;
        end else begin
            pad_valid <= rx_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Receive FIFO
    // ------------------------------------------------------------------------

    wire       write_full;
    wire [5:0] read_pointer;
    wire       read_empty;

    link_fifo #(
        .WIDTH (17)
    ) u_fifo (
        .scan_en            (scan_en),
        .write_clk          (clk_link),
        .write_rst_n        (link_restart_n),
        .write_enable       (pad_valid),
        .write_data         ({pad_last, pad_data}),
        .write_full         (write_full),
        .write_free         (),
        .write_read_pointer (read_pointer),
        .read_clk           (clk),
        .read_rst_n         (restart_n),
        .read_enable        (rxf_pop),
        .read_data          ({rxf_last, rxf_data}),
        .read_empty         (read_empty)
    );

    assign rxf_valid = ~read_empty;

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    // The host may send up to credit_limit, which runs 32 words ahead of the
    // read pointer, so a restart with both at zero returns all 32 credits.
    reg  [5:0] credit_limit;
    wire       credit_owed;

    assign credit_owed = credit_ready & (credit_limit != {~read_pointer[5], read_pointer[4:0]});

    always @(posedge clk_link or negedge link_restart_n) begin
        if (!link_restart_n) begin
            credit_limit <= 6'd0;
            rx_credit    <= 1'b0;
        end else begin
            credit_limit <= credit_limit + {5'd0, credit_owed};
            rx_credit    <= credit_owed;
        end
    end

    // ------------------------------------------------------------------------
    // Overflow flag
    // ------------------------------------------------------------------------

    reg overflow;

    always @(posedge clk_link or negedge link_restart_n) begin
        if (!link_restart_n) begin
            overflow <= 1'b0;
        end else if (pad_valid & write_full) begin
            overflow <= 1'b1;
        end
    end

    camden_sync u_overflow_sync (
        .clk   (clk),
        .rst_n (restart_n),
        .d     (overflow),
        .q     (rx_overflow)
    );

endmodule
