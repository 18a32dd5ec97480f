// ============================================================================
// d8psk_det.v    Differential 8PSK detection and soft bits
// ============================================================================

module d8psk_det (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // symbol bus
    input  wire        sym_valid,
    input  wire [3:0]  sym_channel,
    input  wire [7:0]  sym_index,
    input  wire [23:0] sym_prev,
    input  wire [23:0] sym_curr,

    // soft bits
    output reg         soft_valid,
    output wire [3:0]  soft_channel,
    output wire [7:0]  soft_index,
    output wire [14:0] soft_bits
);

    // Rotation by 22.5 degrees, scaled by 512
    localparam [11:0] ROT_COS = 12'd473;
    localparam [11:0] ROT_SIN = 12'd196;

    // ------------------------------------------------------------------------
    // Symbol capture
    // ------------------------------------------------------------------------

    // One symbol is worked on at a time for 18 cycles. The combiner spends
    // at least 32 cycles on each symbol, so a new one never arrives early.
    wire        capture_clock;
    reg  [11:0] curr_re;
    reg  [11:0] curr_im;
    reg  [11:0] prev_re;
    reg  [11:0] prev_im;
    reg  [3:0]  channel;
    reg  [7:0]  index;

    camden_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (sym_valid),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    always @(posedge capture_clock) begin
        curr_re <= sym_curr[23:12];
        curr_im <= sym_curr[11:0];
        prev_re <= sym_prev[23:12];
        prev_im <= sym_prev[11:0];
        channel <= sym_channel;
        index   <= sym_index;
    end

    assign soft_channel = channel;
    assign soft_index   = index;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg       busy;
    reg [4:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            count      <= 5'd0;
            soft_valid <= 1'b0;
        end else begin
            soft_valid <= busy & (count == 5'd17);
            if (sym_valid) begin
                busy  <= 1'b1;
                count <= 5'd0;
            end else if (busy) begin
                busy  <= (count != 5'd17);
                count <= count + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    // Re v and Im v are split into a signed high part and an unsigned low
    // part of 12 bits, so that one 13 by 12 multiplier serves both stages.
    localparam [2:0] X_CURR_RE = 3'd0;
    localparam [2:0] X_CURR_IM = 3'd1;
    localparam [2:0] X_RE_LOW  = 3'd2;
    localparam [2:0] X_RE_HIGH = 3'd3;
    localparam [2:0] X_IM_LOW  = 3'd4;
    localparam [2:0] X_IM_HIGH = 3'd5;

    localparam [1:0] Y_PREV_RE = 2'd0;
    localparam [1:0] Y_PREV_IM = 2'd1;
    localparam [1:0] Y_COS     = 2'd2;
    localparam [1:0] Y_SIN     = 2'd3;

    reg  [24:0] v_re;
    reg  [24:0] v_im;
    reg  [2:0]  x_select;
    reg  [1:0]  y_select;
    reg  [12:0] x_operand;
    reg  [11:0] y_operand;
    reg  [12:0] mul_x;
    reg  [11:0] mul_y;
    reg  [24:0] product;

    // v = curr * conj(prev), then ar and aq from the rotation
    always @(*) begin
        case (count)
            5'd0:    begin x_select = X_CURR_RE; y_select = Y_PREV_RE; end
            5'd1:    begin x_select = X_CURR_IM; y_select = Y_PREV_IM; end
            5'd2:    begin x_select = X_CURR_IM; y_select = Y_PREV_RE; end
            5'd3:    begin x_select = X_CURR_RE; y_select = Y_PREV_IM; end
            5'd4:    begin x_select = X_RE_LOW;  y_select = Y_COS;     end
            5'd5:    begin x_select = X_RE_HIGH; y_select = Y_COS;     end
            5'd6:    begin x_select = X_IM_LOW;  y_select = Y_SIN;     end
            5'd7:    begin x_select = X_IM_HIGH; y_select = Y_SIN;     end
            5'd8:    begin x_select = X_RE_LOW;  y_select = Y_SIN;     end
            5'd9:    begin x_select = X_RE_HIGH; y_select = Y_SIN;     end
            5'd10:   begin x_select = X_IM_LOW;  y_select = Y_COS;     end
            default: begin x_select = X_IM_HIGH; y_select = Y_COS;     end
        endcase
    end

    always @(*) begin
        case (x_select)
            X_CURR_RE: x_operand = {curr_re[11], curr_re};
            X_CURR_IM: x_operand = {curr_im[11], curr_im};
            X_RE_LOW:  x_operand = {1'b0, v_re[11:0]};
            X_RE_HIGH: x_operand = v_re[24:12];
            X_IM_LOW:  x_operand = {1'b0, v_im[11:0]};
            default:   x_operand = v_im[24:12];
        endcase
        case (y_select)
            Y_PREV_RE: y_operand = prev_re;
            Y_PREV_IM: y_operand = prev_im;
            Y_COS:     y_operand = ROT_COS;
            default:   y_operand = ROT_SIN;
        endcase
    end

    always @(posedge clk) begin
        mul_x   <= x_operand;
        mul_y   <= y_operand;
        product <= $signed(mul_x) * $signed(mul_y);
    end

    // ------------------------------------------------------------------------
    // Adder
    // ------------------------------------------------------------------------

    // The adder works two cycles behind the operand select, and its controls
    // are decoded a cycle ahead into registers. After the last product it
    // negates ar and aq and forms |aq| - |ar| for the soft bits.
    localparam [1:0] BASE_ZERO = 2'd0;
    localparam [1:0] BASE_RE   = 2'd1;
    localparam [1:0] BASE_IM   = 2'd2;
    localparam [1:0] BASE_ACC  = 2'd3;

    localparam [1:0] TERM_LOW  = 2'd0;
    localparam [1:0] TERM_HIGH = 2'd1;
    localparam [1:0] TERM_RE   = 2'd2;
    localparam [1:0] TERM_ACC  = 2'd3;

    wire [4:0]  count_next;
    reg  [1:0]  base_next;
    reg  [1:0]  term_next;
    reg         subtract_next;
    reg  [1:0]  base_select;
    reg  [1:0]  term_select;
    reg         subtract;

    assign count_next = sym_valid ? 5'd0 : count + 5'd1;

    always @(*) begin
        base_next     = BASE_ACC;
        term_next     = TERM_LOW;
        subtract_next = 1'b0;
        case (count_next)
            5'd2:    begin base_next = BASE_ZERO;                                            end
            5'd3:    begin base_next = BASE_RE;                                              end
            5'd4:    begin base_next = BASE_ZERO;                                            end
            5'd5:    begin base_next = BASE_IM;                         subtract_next = 1'b1; end
            5'd6:    begin base_next = BASE_ZERO;                                            end
            5'd7:    begin                        term_next = TERM_HIGH;                     end
            5'd8:    begin                                              subtract_next = 1'b1; end
            5'd9:    begin                        term_next = TERM_HIGH; subtract_next = 1'b1; end
            5'd10:   begin base_next = BASE_ZERO;                                            end
            5'd11:   begin                        term_next = TERM_HIGH;                     end
            5'd12:   begin                                                                   end
            5'd13:   begin                        term_next = TERM_HIGH;                     end
            5'd14:   begin base_next = BASE_ZERO; term_next = TERM_RE;  subtract_next = 1'b1; end
            5'd15:   begin base_next = BASE_ZERO; term_next = TERM_ACC; subtract_next = 1'b1; end
            default: begin                        term_next = TERM_RE;  subtract_next = 1'b1; end
        endcase
    end

    always @(posedge clk) begin
        base_select <= base_next;
        term_select <= term_next;
        subtract    <= subtract_next;
    end

    reg  [33:0] acc;
    reg  [33:0] base;
    reg  [33:0] term;
    wire [33:0] addend;
    wire [12:0] sum_low;
    wire [11:0] sum_mid0;
    wire [11:0] sum_mid1;
    wire [10:0] sum_high0;
    wire [10:0] sum_high1;
    wire        carry_mid;
    wire [33:0] sum;

    always @(*) begin
        case (base_select)
            BASE_ZERO: base = 34'd0;
            BASE_RE:   base = {{9{v_re[24]}}, v_re};
            BASE_IM:   base = {{9{v_im[24]}}, v_im};
            default:   base = acc;
        endcase
        case (term_select)
            TERM_LOW:  term = {{9{product[24]}}, product};
            TERM_HIGH: term = {product[21:0], 12'd0};
            TERM_RE:   term = {{9{v_re[24]}}, v_re};
            default:   term = {{9{acc[33]}}, acc[33:9]};
        endcase
    end

    // Carry select in three sections of 12, 11 and 11 bits, because a 34-bit
    // ripple does not fit the period at the slow corner. The sums with a
    // carry in are written as a - ~b, which maps to one adder, and the
    // selects as and-or, which keeps synthesis from sharing the two adders.
    assign addend    = subtract ? ~term : term;
    assign sum_low   = {1'b0, base[11:0]} + {1'b0, addend[11:0]} + {12'd0, subtract};
    assign sum_mid0  = {1'b0, base[22:12]} + {1'b0, addend[22:12]};
    assign sum_mid1  = {1'b0, base[22:12]} - {1'b1, ~addend[22:12]};
    assign sum_high0 = base[33:23] + addend[33:23];
    assign sum_high1 = base[33:23] - ~addend[33:23];
    assign carry_mid = (sum_low[12] & sum_mid1[11]) | (~sum_low[12] & sum_mid0[11]);
    assign sum       = {({11{carry_mid}} & sum_high1) | ({11{~carry_mid}} & sum_high0),
                        ({11{sum_low[12]}} & sum_mid1[10:0]) | ({11{~sum_low[12]}} & sum_mid0[10:0]),
                        sum_low[11:0]};

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // v_re takes ar once its last use as an operand is past, and then |ar|.
    // acc takes |aq| in the same way. v_im holds -ar, -aq and |aq| - |ar| in
    // turn for the clamps, which are kept off the adder path.
    function [4:0] clamp15;
        input [15:0] value;
        begin
            if ($signed(value) > 16'sd15) begin
                clamp15 = 5'd15;
            end else if ($signed(value) < -16'sd15) begin
                clamp15 = 5'b10001;
            end else begin
                clamp15 = value[4:0];
            end
        end
    endfunction

    reg  [4:0] soft2;
    reg  [4:0] soft1;
    reg  [4:0] soft0;

    always @(posedge clk) begin
        if (busy) begin
            case (count)
                5'd2, 5'd3: v_re <= sum[24:0];
                5'd10:      v_re <= acc[33:9];
                5'd14:      v_re <= v_re[24] ? sum[24:0] : v_re;
                default:    v_re <= v_re;
            endcase
            case (count)
                5'd4, 5'd5, 5'd14, 5'd15, 5'd16: v_im <= sum[24:0];
                default:                         v_im <= v_im;
            endcase
            case (count)
                5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13: acc <= sum;
                5'd15:   acc <= acc[33] ? {9'd0, sum[24:0]} : {9'd0, acc[33:9]};
                default: acc <= acc;
            endcase
            if (count == 5'd15) begin
                soft1 <= clamp15(v_im[24:9]);
            end
            if (count == 5'd16) begin
                soft2 <= clamp15(v_im[24:9]);
            end
            if (count == 5'd17) begin
                soft0 <= clamp15(v_im[24:9]);
            end
        end
    end

    assign soft_bits = {soft2, soft1, soft0};

endmodule
