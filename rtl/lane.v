// ============================================================================
// lane.v    Complex multiply-accumulate lane
// ============================================================================

module lane #(
    parameter TRAIN = 0
) (
    input  wire        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    // sample register
    input  wire        shift,
    input  wire        inject,
    input  wire [15:0] chain_in,
    input  wire [15:0] feed,
    output reg  [15:0] sample,

    // operand
    input  wire [15:0] reference,

    // accumulator
    input  wire        acc_enable,
    input  wire        acc_first,

    // training controls, left open in alignment lanes
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        direct_load,
    input  wire [15:0] direct,
    input  wire [1:0]  operand_mode,
    input  wire        operand_load,
    input  wire        operand_error,
    input  wire [31:0] error,
    input  wire        acc_round,
    input  wire [1:0]  acc_mode,
    input  wire        weight_clear,
    input  wire        weight_update,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [23:0] acc_re,
    output reg  [23:0] acc_im
);

    localparam WIDTH         = TRAIN ? 16 : 8;
    localparam PRODUCT       = WIDTH + 8;

    localparam MODE_CONJ     = 2'd0;
    localparam MODE_MULT     = 2'd1;
    localparam MODE_UPDATE   = 2'd2;

    localparam OPERAND_REF   = 2'd0;
    localparam OPERAND_SELF  = 2'd1;

    wire signed [WIDTH-1:0]   operand_i;
    wire signed [WIDTH-1:0]   operand_q;
    wire signed [7:0]         sample_i;
    wire signed [7:0]         sample_q;

    reg  signed [PRODUCT-1:0] product_ii;
    reg  signed [PRODUCT-1:0] product_qq;
    reg  signed [PRODUCT-1:0] product_iq;
    reg  signed [PRODUCT-1:0] product_qi;

    wire                      negate_qq;
    wire                      negate_iq;
    wire                      negate_qi;
    wire [23:0]               start;
    wire [23:0]               term_ii;
    wire [23:0]               term_qq;
    wire [23:0]               term_iq;
    wire [23:0]               term_qi;

    assign sample_i = sample[15:8];
    assign sample_q = sample[7:0];

    generate
        if (TRAIN) begin : g_train

            reg  [31:0] operand;
            reg  [15:0] weight_i;
            reg  [15:0] weight_q;
            wire [20:0] sum_i;
            wire [20:0] sum_q;
            wire [15:0] updated_i;
            wire [15:0] updated_q;
            wire [31:0] weight_data;
            wire [31:0] weight_next;
            wire        weight_clk;
            wire        operand_clk;

            // ----------------------------------------------------------------
            // Sample register
            // ----------------------------------------------------------------

            always @(posedge clk) begin
                if (direct_load) begin
                    sample <= direct;
                end else if (shift) begin
                    sample <= inject ? feed : chain_in;
                end
            end

            // ----------------------------------------------------------------
            // Weight and operand registers
            // ----------------------------------------------------------------

            // w + ((u + 8) >>> 4), the accumulator already holds u + 8
            assign sum_i = {{5{weight_i[15]}}, weight_i} + {acc_re[23], acc_re[23:4]};
            assign sum_q = {{5{weight_q[15]}}, weight_q} + {acc_im[23], acc_im[23:4]};

            assign updated_i = (sum_i[20:15] == {6{sum_i[20]}}) ? sum_i[15:0] : {sum_i[20], {15{~sum_i[20]}}};
            assign updated_q = (sum_q[20:15] == {6{sum_q[20]}}) ? sum_q[15:0] : {sum_q[20], {15{~sum_q[20]}}};

            assign weight_data = weight_clear ? 32'd0 : {updated_i, updated_q};
            assign weight_next = (weight_clear | weight_update) ? weight_data : {weight_i, weight_q};

            camden_clock_gate u_weight_gate (
                .clk     (clk),
                .enable  (weight_clear | weight_update),
                .scan_en (scan_en),
                .gclk    (weight_clk)
            );

            always @(posedge weight_clk) begin
                weight_i <= weight_data[31:16];
                weight_q <= weight_data[15:0];
            end

            camden_clock_gate u_operand_gate (
                .clk     (clk),
                .enable  (operand_load),
                .scan_en (scan_en),
                .gclk    (operand_clk)
            );

            always @(posedge operand_clk) begin
                operand <= operand_error ? error : weight_next;
            end

            // multiplier operand
            assign operand_i = (operand_mode == OPERAND_REF)  ? {{8{reference[15]}}, reference[15:8]} :
                               (operand_mode == OPERAND_SELF) ? {{8{sample[15]}}, sample[15:8]} :
                                                                operand[31:16];
            assign operand_q = (operand_mode == OPERAND_REF)  ? {{8{reference[7]}}, reference[7:0]} :
                               (operand_mode == OPERAND_SELF) ? {{8{sample[7]}}, sample[7:0]} :
                                                                operand[15:0];

            // conj(o) * s, o * s or conj(s) * o
            assign negate_qq = (acc_mode == MODE_MULT);
            assign negate_qi = (acc_mode == MODE_CONJ);
            assign negate_iq = (acc_mode == MODE_UPDATE);

            assign start = {20'd0, acc_round, 3'd0};

        end else begin : g_align

            // ----------------------------------------------------------------
            // Sample register
            // ----------------------------------------------------------------

            always @(posedge clk) begin
                if (shift) begin
                    sample <= inject ? feed : chain_in;
                end
            end

            assign operand_i = reference[15:8];
            assign operand_q = reference[7:0];

            assign negate_qq = 1'b0;
            assign negate_qi = 1'b1;
            assign negate_iq = 1'b0;

            assign start = 24'd0;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        product_ii <= operand_i * sample_i;
        product_qq <= operand_q * sample_q;
        product_iq <= operand_i * sample_q;
        product_qi <= operand_q * sample_i;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // A negated term is its complement plus the carry-in below, at most one per sum.
    assign term_ii = {{(24-PRODUCT){product_ii[PRODUCT-1]}}, product_ii};
    assign term_qq = {{(24-PRODUCT){product_qq[PRODUCT-1]}}, product_qq} ^ {24{negate_qq}};
    assign term_iq = {{(24-PRODUCT){product_iq[PRODUCT-1]}}, product_iq} ^ {24{negate_iq}};
    assign term_qi = {{(24-PRODUCT){product_qi[PRODUCT-1]}}, product_qi} ^ {24{negate_qi}};

    always @(posedge clk) begin
        if (acc_enable) begin
            acc_re <= (acc_first ? start : acc_re) + term_ii + term_qq + {23'd0, negate_qq};
            acc_im <= (acc_first ? start : acc_im) + term_iq + term_qi + {23'd0, negate_iq | negate_qi};
        end
    end

endmodule
