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

    // reference sample
    input  wire [15:0] reference,

    // accumulator
    input  wire        acc_enable,
    input  wire        acc_first,

    // training controls, mostly left open in alignment lanes
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        direct_load,
    input  wire [15:0] direct,
    input  wire        operand_load,
    input  wire [1:0]  operand_source,
    input  wire [31:0] error,
    input  wire        acc_round,
    input  wire        acc_mult,
    input  wire        weight_clear,
    input  wire        weight_update,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [23:0] acc_re,
    output reg  [23:0] acc_im
);

    localparam WIDTH           = TRAIN ? 16 : 8;
    localparam PRODUCT         = WIDTH + 8;

    localparam SOURCE_REF      = 2'd0;
    localparam SOURCE_SAMPLE   = 2'd1;
    localparam SOURCE_WEIGHT   = 2'd2;

    // Controls arrive one cycle ahead of use and are registered here, so
    // every lane stage starts from a flop of its own lane.
    reg                       shift_q;
    reg                       inject_q;
    reg                       acc_enable_q;
    reg                       acc_first_q;

    wire signed [WIDTH-1:0]   operand_i;
    wire signed [WIDTH-1:0]   operand_q;
    wire signed [7:0]         sample_i;
    wire signed [7:0]         sample_q;

    reg  signed [PRODUCT-1:0] product_ii;
    reg  signed [PRODUCT-1:0] product_qq;
    reg  signed [PRODUCT-1:0] product_iq;
    reg  signed [PRODUCT-1:0] product_qi;

    wire                      negate_qq;
    wire                      negate_qi;
    wire [23:0]               start;
    wire [23:0]               term_ii;
    wire [23:0]               term_qq;
    wire [23:0]               term_iq;
    wire [23:0]               term_qi;

    assign sample_i = sample[15:8];
    assign sample_q = sample[7:0];

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        shift_q      <= shift;
        inject_q     <= inject;
        acc_enable_q <= acc_enable;
        acc_first_q  <= acc_first;
    end

    generate
        if (TRAIN) begin : g_train

            reg         direct_load_q;
            reg         operand_load_q;
            reg  [1:0]  operand_source_q;
            reg         acc_round_q;
            reg         acc_mult_q;
            reg         weight_clear_q;
            reg         weight_update_q;
            reg  [31:0] operand;
            reg  [15:0] weight_i;
            reg  [15:0] weight_q;
            // the low four bits only carry into the kept ones
            /* verilator lint_off UNUSEDSIGNAL */
            wire [24:0] sum_i;
            wire [24:0] sum_q;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [15:0] updated_i;
            wire [15:0] updated_q;
            wire [31:0] weight_data;
            wire [31:0] weight_next;
            wire [31:0] operand_data;
            wire        weight_clk;
            wire        operand_clk;

            always @(posedge clk) begin
                direct_load_q    <= direct_load;
                operand_load_q   <= operand_load;
                operand_source_q <= operand_source;
                acc_round_q      <= acc_round;
                acc_mult_q       <= acc_mult;
                weight_clear_q   <= weight_clear;
                weight_update_q  <= weight_update;
            end

            // ----------------------------------------------------------------
            // Sample register
            // ----------------------------------------------------------------

            always @(posedge clk) begin
                if (direct_load_q) begin
                    sample <= direct;
                end else if (shift_q) begin
                    sample <= inject_q ? feed : chain_in;
                end
            end

            // ----------------------------------------------------------------
            // Weight update
            // ----------------------------------------------------------------

            // The update adds the products straight into 16 w + 8, so u is never
            // held in the accumulator. The complemented iq term needs a carry-in,
            // which joins the rounding constant as 9.
            assign sum_i = {{5{weight_i[15]}}, weight_i, 4'b1000}
                         + {product_ii[23], product_ii}
                         + {product_qq[23], product_qq};
            assign sum_q = {{5{weight_q[15]}}, weight_q, 4'b1001}
                         + {product_qi[23], product_qi}
                         + ~{product_iq[23], product_iq};

            assign updated_i = (sum_i[24:19] == {6{sum_i[24]}}) ? sum_i[19:4] : {sum_i[24], {15{~sum_i[24]}}};
            assign updated_q = (sum_q[24:19] == {6{sum_q[24]}}) ? sum_q[19:4] : {sum_q[24], {15{~sum_q[24]}}};

            assign weight_data = weight_clear_q ? 32'd0 : {updated_i, updated_q};
            assign weight_next = (weight_clear_q | weight_update_q) ? weight_data : {weight_i, weight_q};

            camden_clock_gate u_weight_gate (
                .clk     (clk),
                .enable  (weight_clear_q | weight_update_q),
                .scan_en (scan_en),
                .gclk    (weight_clk)
            );

            always @(posedge weight_clk) begin
                weight_i <= weight_data[31:16];
                weight_q <= weight_data[15:0];
            end

            // ----------------------------------------------------------------
            // Operand register
            // ----------------------------------------------------------------

            // The operand is the only multiplier input besides the sample, so
            // the reference and the power sample are loaded into it.
            assign operand_data = (operand_source_q == SOURCE_REF)    ? {{8{reference[15]}}, reference[15:8], {8{reference[7]}}, reference[7:0]} :
                                  (operand_source_q == SOURCE_SAMPLE) ? {{8{direct[15]}}, direct[15:8], {8{direct[7]}}, direct[7:0]} :
                                  (operand_source_q == SOURCE_WEIGHT) ? weight_next :
                                                                        error;

            camden_clock_gate u_operand_gate (
                .clk     (clk),
                .enable  (operand_load_q),
                .scan_en (scan_en),
                .gclk    (operand_clk)
            );

            always @(posedge operand_clk) begin
                operand <= operand_data;
            end

            assign operand_i = operand[31:16];
            assign operand_q = operand[15:0];

            // conj(o) * s or o * s
            assign negate_qq = acc_mult_q;
            assign negate_qi = ~acc_mult_q;

            assign start = {20'd0, acc_round_q, 3'd0};

        end else begin : g_align

            reg         direct_load_q;
            reg         direct_square_q;
            reg  [15:0] held_reference;

            always @(posedge clk) begin
                direct_load_q   <= direct_load;
                direct_square_q <= (operand_source == SOURCE_SAMPLE);
            end

            // ----------------------------------------------------------------
            // Sample and reference registers
            // ----------------------------------------------------------------

            // The power pass and fine timing load the lane from its own
            // antenna's stream. The power pass squares the sample, and fine
            // timing takes the training point from the low bytes of the error
            // broadcast.
            always @(posedge clk) begin
                if (direct_load_q) begin
                    sample         <= direct;
                    held_reference <= direct_square_q ? direct : {error[23:16], error[7:0]};
                end else if (shift_q) begin
                    sample         <= inject_q ? feed : chain_in;
                    held_reference <= reference;
                end
            end

            assign operand_i = held_reference[15:8];
            assign operand_q = held_reference[7:0];

            assign negate_qq = 1'b0;
            assign negate_qi = 1'b1;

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
    assign term_iq = {{(24-PRODUCT){product_iq[PRODUCT-1]}}, product_iq};
    assign term_qi = {{(24-PRODUCT){product_qi[PRODUCT-1]}}, product_qi} ^ {24{negate_qi}};

    always @(posedge clk) begin
        if (acc_enable_q) begin
            acc_re <= (acc_first_q ? start : acc_re) + term_ii + term_qq + {23'd0, negate_qq};
            acc_im <= (acc_first_q ? start : acc_im) + term_iq + term_qi + {23'd0, negate_qi};
        end
    end

endmodule
