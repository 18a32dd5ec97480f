// ============================================================================
// weight_bank.v    Frozen weights, delays and anchors of 16 channels
// ============================================================================

module weight_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // write from lane_seq
    input  wire        wb_valid,
    input  wire [3:0]  wb_channel,
    input  wire [23:0] wb_weight0,
    input  wire [23:0] wb_weight1,
    input  wire [23:0] wb_weight2,
    input  wire [23:0] wb_weight3,
    input  wire [5:0]  wb_delay0,
    input  wire [5:0]  wb_delay1,
    input  wire [5:0]  wb_delay2,
    input  wire [5:0]  wb_delay3,
    input  wire [7:0]  wb_anchor,

    // read from the combiner
    input  wire [3:0]  wb_rd_channel,
    output wire        wb_rd_live,
    output wire [23:0] wb_rd_weight0,
    output wire [23:0] wb_rd_weight1,
    output wire [23:0] wb_rd_weight2,
    output wire [23:0] wb_rd_weight3,
    output wire [5:0]  wb_rd_delay0,
    output wire [5:0]  wb_rd_delay1,
    output wire [5:0]  wb_rd_delay2,
    output wire [5:0]  wb_rd_delay3,
    output wire [7:0]  wb_rd_anchor,

    // live flags
    output wire [15:0] wb_live,
    input  wire        wb_end,
    input  wire [3:0]  wb_end_channel
);

    wire [127:0]  write_word;
    wire [2047:0] banks;
    reg  [15:0]   live;
    reg  [3:0]    read_channel;
    reg           read_live;
    reg  [127:0]  read_word;

    assign write_word = {wb_anchor,
                         wb_delay3, wb_delay2, wb_delay1, wb_delay0,
                         wb_weight3, wb_weight2, wb_weight1, wb_weight0};

    // ------------------------------------------------------------------------
    // Channel banks
    // ------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_bank

            reg  [127:0] bank;
            wire         bank_clk;

            camden_clock_gate u_gate (
                .clk     (clk),
                .enable  (wb_valid & (wb_channel == c)),
                .scan_en (scan_en),
                .gclk    (bank_clk)
            );

            always @(posedge bank_clk) begin
                bank <= write_word;
            end

            assign banks[128*c +: 128] = bank;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Live flags
    // ------------------------------------------------------------------------

    // A freeze and an end never meet on one channel, the freeze is kept if they do.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 16'd0;
        end else begin
            if (wb_end) begin
                live[wb_end_channel] <= 1'b0;
            end
            if (wb_valid) begin
                live[wb_channel] <= 1'b1;
            end
        end
    end

    assign wb_live = live;

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The channel and the selected word are both registered, so the word
    // leaves the bank from flops two cycles after the request. The mux spans
    // the whole bank and the combiner sits across the upper snapshot row.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_channel <= 4'd0;
            read_live    <= 1'b0;
        end else begin
            read_channel <= wb_rd_channel;
            read_live    <= live[read_channel];
        end
    end

    always @(posedge clk) begin
        read_word <= banks[128*read_channel +: 128];
    end

    assign wb_rd_live    = read_live;
    assign wb_rd_weight0 = read_word[23:0];
    assign wb_rd_weight1 = read_word[47:24];
    assign wb_rd_weight2 = read_word[71:48];
    assign wb_rd_weight3 = read_word[95:72];
    assign wb_rd_delay0  = read_word[101:96];
    assign wb_rd_delay1  = read_word[107:102];
    assign wb_rd_delay2  = read_word[113:108];
    assign wb_rd_delay3  = read_word[119:114];
    assign wb_rd_anchor  = read_word[127:120];

endmodule
