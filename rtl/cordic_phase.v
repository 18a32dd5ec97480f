// ============================================================================
// cordic_phase.v    Sample phase by ten CORDIC steps
// ============================================================================

module cordic_phase (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] slot,
    input  wire [7:0] sample_i,
    input  wire [7:0] sample_q,
    output wire [7:0] theta
);

    // ------------------------------------------------------------------------
    // Step table
    // ------------------------------------------------------------------------

    // The first pair of steps runs 0-1, 2-3 and 4-5 in slot cycles 0, 1
    // and 2, the second pair runs 6-7 and 8-9 in cycles 0 and 1 of the next
    // slot. A sample enters in cycle 0 and its phase is read in cycle 2 of
    // the following slot.

    localparam [11:0] ATAN0 = 12'd512;
    localparam [11:0] ATAN1 = 12'd302;
    localparam [11:0] ATAN2 = 12'd160;
    localparam [11:0] ATAN3 = 12'd81;
    localparam [11:0] ATAN4 = 12'd41;
    localparam [11:0] ATAN5 = 12'd20;
    localparam [11:0] ATAN6 = 12'd10;
    localparam [11:0] ATAN7 = 12'd5;
    localparam [11:0] ATAN8 = 12'd3;
    localparam [11:0] ATAN9 = 12'd1;

    function [41:0] rotate;
        input [14:0] x;
        input [14:0] y;
        input [11:0] z;
        input [14:0] x_shifted;
        input [14:0] y_shifted;
        input [11:0] angle;
        begin
            if (y[14]) begin
                rotate = {x - y_shifted, y + x_shifted, z - angle};
            end else begin
                rotate = {x + y_shifted, y - x_shifted, z + angle};
            end
        end
    endfunction

    reg  signed [14:0] first_x;
    reg  signed [14:0] first_y;
    reg         [11:0] first_z;
    reg  signed [14:0] second_x;
    reg  signed [14:0] second_y;
    reg         [11:0] second_z;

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
    // Steps 0 to 5
    // ------------------------------------------------------------------------

    wire signed [14:0] a_x = (slot == 2'd0) ? fold_x : first_x;
    wire signed [14:0] a_y = (slot == 2'd0) ? fold_y : first_y;
    wire        [11:0] a_z = (slot == 2'd0) ? fold_z : first_z;

    wire signed [14:0] a_x_shifted = (slot == 2'd0) ? a_x : (slot == 2'd1) ? (a_x >>> 2) : (a_x >>> 4);
    wire signed [14:0] a_y_shifted = (slot == 2'd0) ? a_y : (slot == 2'd1) ? (a_y >>> 2) : (a_y >>> 4);
    wire        [11:0] a_angle     = (slot == 2'd0) ? ATAN0 : (slot == 2'd1) ? ATAN2 : ATAN4;

    wire        [41:0] a_out = rotate(a_x, a_y, a_z, a_x_shifted, a_y_shifted, a_angle);
    wire signed [14:0] b_x   = a_out[41:27];
    wire signed [14:0] b_y   = a_out[26:12];
    wire        [11:0] b_z   = a_out[11:0];

    wire signed [14:0] b_x_shifted = (slot == 2'd0) ? (b_x >>> 1) : (slot == 2'd1) ? (b_x >>> 3) : (b_x >>> 5);
    wire signed [14:0] b_y_shifted = (slot == 2'd0) ? (b_y >>> 1) : (slot == 2'd1) ? (b_y >>> 3) : (b_y >>> 5);
    wire        [11:0] b_angle     = (slot == 2'd0) ? ATAN1 : (slot == 2'd1) ? ATAN3 : ATAN5;

    wire        [41:0] b_out = rotate(b_x, b_y, b_z, b_x_shifted, b_y_shifted, b_angle);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_x <= 15'd0;
            first_y <= 15'd0;
            first_z <= 12'd0;
        end else begin
            first_x <= b_out[41:27];
            first_y <= b_out[26:12];
            first_z <= b_out[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Steps 6 to 9
    // ------------------------------------------------------------------------

    wire signed [14:0] c_x_shifted = (slot == 2'd0) ? (second_x >>> 6) : (second_x >>> 8);
    wire signed [14:0] c_y_shifted = (slot == 2'd0) ? (second_y >>> 6) : (second_y >>> 8);
    wire        [11:0] c_angle     = (slot == 2'd0) ? ATAN6 : ATAN8;

    wire        [41:0] c_out = rotate(second_x, second_y, second_z, c_x_shifted, c_y_shifted, c_angle);
    wire signed [14:0] d_x   = c_out[41:27];
    wire signed [14:0] d_y   = c_out[26:12];
    wire        [11:0] d_z   = c_out[11:0];

    wire signed [14:0] d_x_shifted = (slot == 2'd0) ? (d_x >>> 7) : (d_x >>> 9);
    wire signed [14:0] d_y_shifted = (slot == 2'd0) ? (d_y >>> 7) : (d_y >>> 9);
    wire        [11:0] d_angle     = (slot == 2'd0) ? ATAN7 : ATAN9;

    wire        [41:0] d_out = rotate(d_x, d_y, d_z, d_x_shifted, d_y_shifted, d_angle);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_x <= 15'd0;
            second_y <= 15'd0;
            second_z <= 12'd0;
        end else if (slot == 2'd2) begin
            second_x <= b_out[41:27];
            second_y <= b_out[26:12];
            second_z <= b_out[11:0];
        end else begin
            second_x <= d_out[41:27];
            second_y <= d_out[26:12];
            second_z <= d_out[11:0];
        end
    end

    // Base and rounding were preloaded into z, so the phase is its top byte.
    assign theta = second_z[11:4];

endmodule
