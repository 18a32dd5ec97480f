// ============================================================================
// lane_array.v    Multiply-accumulate lanes with sample chains
// ============================================================================

module lane_array #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        scan_en,

    // sample chains and reference broadcast
    input  wire        shift,
    input  wire [3:0]  inject_lane,
    input  wire [63:0] stream,
    input  wire [63:0] second,
    input  wire        split,
    input  wire [1:0]  low_antenna,
    input  wire [1:0]  high_antenna,
    input  wire [1:0]  reference_antenna,

    // training lanes
    input  wire        direct_load,
    input  wire        direct_unit,
    input  wire        operand_load,
    input  wire [1:0]  operand_source,
    input  wire [31:0] error,
    input  wire        weight_clear,
    input  wire        weight_update,

    // accumulators
    input  wire        acc_enable,
    input  wire        acc_align,
    input  wire        acc_first,
    input  wire        acc_round,
    input  wire        acc_mult,

    // results
    input  wire        read_pair,
    input  wire [3:0]  read_lane,
    output reg  [23:0] read_re,
    output reg  [23:0] read_im,
    output reg  [23:0] read_re2,
    output reg  [23:0] read_im2,
    output wire [95:0] train_re,
    output wire [95:0] train_im
);

    reg  [63:0]          stream_q;
    reg  [63:0]          second_q;
    reg                  split_q;
    reg  [1:0]           low_q;
    reg  [1:0]           high_q;
    reg  [1:0]           reference_q;
    reg                  unit_q;
    wire [15:0]          feed_low;
    wire [15:0]          feed_high;
    wire [15:0]          reference;
    // the sample of lane 0 leaves the chain
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16*LANES-1:0]  samples;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [24*LANES-1:0]  lane_re;
    wire [24*LANES-1:0]  lane_im;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    // The stream words are registered with the lane controls, which the lanes
    // register themselves, so the whole array runs one cycle behind lane_seq.
    always @(posedge clk) begin
        stream_q    <= stream;
        second_q    <= second;
        split_q     <= split;
        low_q       <= low_antenna;
        high_q      <= high_antenna;
        reference_q <= reference_antenna;
        unit_q      <= direct_unit;
    end

    assign feed_low  = stream_q[16*low_q +: 16];
    assign feed_high = stream_q[16*high_q +: 16];
    assign reference = stream_q[16*reference_q +: 16];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane

            // Each lane takes its neighbour above, the top lane the upper feed.
            // While a pass within one antenna fills, the chain moves by two
            // samples a step, the top two lanes taking both samples of the step.
            wire [15:0] chain_in;

            if (j == LANES - 1) begin : g_top
                assign chain_in = split_q ? second_q[16*low_q +: 16] : feed_high;
            end else if (j == LANES - 2) begin : g_below_top
                assign chain_in = split_q ? feed_low : samples[16*j+16 +: 16];
            end else begin : g_inner
                assign chain_in = split_q ? samples[16*j+32 +: 16] : samples[16*j+16 +: 16];
            end

            if (j < 4) begin : g_train
                lane #(
                    .TRAIN          (1)
                ) u_lane (
                    .clk            (clk),
                    .scan_en        (scan_en),
                    .shift          (shift),
                    .inject         (inject_lane == j),
                    .chain_in       (chain_in),
                    .feed           (feed_low),
                    .direct_load    (direct_load),
                    .direct         (unit_q ? 16'h0100 : stream_q[16*j +: 16]),
                    .sample         (samples[16*j +: 16]),
                    .reference      (reference),
                    .operand_load   (operand_load),
                    .operand_source (operand_source),
                    .error          (error),
                    .acc_enable     (acc_enable),
                    .acc_first      (acc_first),
                    .acc_round      (acc_round),
                    .acc_mult       (acc_mult),
                    .weight_clear   (weight_clear),
                    .weight_update  (weight_update),
                    .acc_re         (lane_re[24*j +: 24]),
                    .acc_im         (lane_im[24*j +: 24])
                );
            end else begin : g_align
                lane #(
                    .TRAIN          (0)
                ) u_lane (
                    .clk            (clk),
                    .scan_en        (1'b0),
                    .shift          (shift),
                    .inject         (inject_lane == j),
                    .chain_in       (chain_in),
                    .feed           (feed_low),
                    .direct_load    (direct_load),
                    .direct         (second_q[16*(j%4) +: 16]),
                    .sample         (samples[16*j +: 16]),
                    .reference      (reference),
                    .operand_load   (1'b0),
                    .operand_source (operand_source),
                    .error          (error),
                    .acc_enable     (acc_align),
                    .acc_first      (acc_first),
                    .acc_round      (1'b0),
                    .acc_mult       (1'b0),
                    .weight_clear   (1'b0),
                    .weight_update  (1'b0),
                    .acc_re         (lane_re[24*j +: 24]),
                    .acc_im         (lane_im[24*j +: 24])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // Two registered read ports, an even lane and the odd lane above it; the
    // metrics are formed on the next cycle. A power read of lane a gives the
    // even half of antenna a on the real side and the odd half, from lane
    // a + 4, on the imaginary side, whose own part is 0.
    wire [3:0] read_odd;

    assign read_odd = read_lane | 4'd1;

    always @(posedge clk) begin
        read_re  <= lane_re[24*read_lane +: 24];
        read_im  <= read_pair ? lane_re[24*read_lane[1:0]+96 +: 24] : lane_im[24*read_lane +: 24];
        read_re2 <= lane_re[24*read_odd +: 24];
        read_im2 <= read_pair ? lane_re[24*read_odd[1:0]+96 +: 24] : lane_im[24*read_odd +: 24];
    end

    assign train_re = lane_re[95:0];
    assign train_im = lane_im[95:0];

endmodule
