// ============================================================================
// cordic_phase.v    Sample phase by ten CORDIC steps
// ============================================================================

module cordic_phase (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] sample_i,
    input  wire [7:0] sample_q,
    output wire [7:0] theta
);

    // ------------------------------------------------------------------------
    // Step table
    // ------------------------------------------------------------------------

    // Two steps run per cycle, with a register after every odd step, so the
    // phase of a sample appears five cycles after it is applied.

    localparam [119:0] ANGLES = {12'd1, 12'd3, 12'd5, 12'd10, 12'd20,
                                 12'd41, 12'd81, 12'd160, 12'd302, 12'd512};

    // ------------------------------------------------------------------------
    // Half-plane fold
    // ------------------------------------------------------------------------

    wire               negative = sample_i[7];
    wire signed [14:0] scaled_i = {{3{sample_i[7]}}, sample_i, 4'd0};
    wire signed [14:0] scaled_q = {{3{sample_q[7]}}, sample_q, 4'd0};
    wire signed [14:0] fold_x   = negative ? -scaled_i : scaled_i;
    wire signed [14:0] fold_y   = negative ? -scaled_q : scaled_q;
    wire        [11:0] fold_z   = {negative, 7'd0, 4'd8};

    // ------------------------------------------------------------------------
    // Steps 0 to 9
    // ------------------------------------------------------------------------

    // Entry k of each chain is the value before step k.
    wire [164:0] x_chain;
    wire [164:0] y_chain;
    wire [131:0] z_chain;

    assign x_chain[14:0] = fold_x;
    assign y_chain[14:0] = fold_y;
    assign z_chain[11:0] = fold_z;

    genvar step;
    generate
        for (step = 0; step < 10; step = step + 1) begin : g_step
            wire signed [14:0] x     = x_chain[15*step +: 15];
            wire signed [14:0] y     = y_chain[15*step +: 15];
            wire        [11:0] z     = z_chain[12*step +: 12];
            wire        [11:0] angle = ANGLES[12*step +: 12];
            wire signed [14:0] x_shifted = x >>> step;
            wire signed [14:0] y_shifted = y >>> step;
            wire signed [14:0] x_next    = y[14] ? x - y_shifted : x + y_shifted;
            wire signed [14:0] y_next    = y[14] ? y + x_shifted : y - x_shifted;
            wire        [11:0] z_next    = y[14] ? z - angle : z + angle;

            if (step % 2 == 0) begin : g_through
                assign x_chain[15*(step+1) +: 15] = x_next;
                assign y_chain[15*(step+1) +: 15] = y_next;
                assign z_chain[12*(step+1) +: 12] = z_next;
            end else begin : g_stage
                reg  [14:0] x_stage;
                reg  [14:0] y_stage;
                reg  [11:0] z_stage;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        x_stage <= 15'd0;
                        y_stage <= 15'd0;
                        z_stage <= 12'd0;
                    end else begin
                        x_stage <= x_next;
                        y_stage <= y_next;
                        z_stage <= z_next;
                    end
                end

                assign x_chain[15*(step+1) +: 15] = x_stage;
                assign y_chain[15*(step+1) +: 15] = y_stage;
                assign z_chain[12*(step+1) +: 12] = z_stage;
            end
        end
    endgenerate

    // Base and rounding were preloaded into z, so the phase is its top byte.
    assign theta = z_chain[12*10+4 +: 8];

endmodule
