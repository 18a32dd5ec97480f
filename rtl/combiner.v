// ============================================================================
// combiner.v    Four-antenna combine of the live bursts
// ============================================================================

module combiner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  instant,

    // weight_bank read port
    output wire [3:0]  wb_rd_channel,
    input  wire        wb_rd_live,
    input  wire [23:0] wb_rd_weight0,
    input  wire [23:0] wb_rd_weight1,
    input  wire [23:0] wb_rd_weight2,
    input  wire [23:0] wb_rd_weight3,
    input  wire [5:0]  wb_rd_delay0,
    input  wire [5:0]  wb_rd_delay1,
    input  wire [5:0]  wb_rd_delay2,
    input  wire [5:0]  wb_rd_delay3,
    input  wire [7:0]  wb_rd_anchor,
    input  wire [15:0] wb_live,
    input  wire [15:0] stale,
    output reg         wb_end,
    output reg  [3:0]  wb_end_channel,

    // delay read port
    output reg         dl_rd_req,
    output reg  [1:0]  dl_rd_antenna,
    output wire [3:0]  dl_rd_channel,
    output reg  [7:0]  dl_rd_instant,
    input  wire        dl_rd_gnt,
    input  wire [15:0] dl_rd_data,

    input  wire [7:0]  cfg_burst_len,

    // symbol bus
    output reg         sym_valid,
    output reg  [3:0]  sym_channel,
    output reg  [7:0]  sym_index,
    output reg  [23:0] sym_prev,
    output reg  [23:0] sym_curr,

    // overrun event
    output reg         ev_overrun,
    output reg  [3:0]  ev_overrun_channel,
    output reg         ev_overrun_stale,
    output reg  [7:0]  ev_overrun_lost
);

    localparam [2:0] FETCH   = 3'd0;
    localparam [2:0] READ    = 3'd1;
    localparam [2:0] LOOK    = 3'd2;
    localparam [2:0] SUM     = 3'd3;
    localparam [2:0] DECIDE  = 3'd4;
    localparam [2:0] COMBINE = 3'd5;

    // Age of the oldest sample allowed at the first visit
    localparam [7:0] AGE_LIMIT = 8'd60;

    reg  [2:0]  state;
    reg  [3:0]  visit_channel;
    reg  [15:0] active;
    reg  [7:0]  j_look;
    reg         active_look;
    reg         live_look;
    reg         stale_look;
    reg  [5:0]  dmin_look;
    reg  [5:0]  dmax_look;
    reg  [7:0]  read_base;
    reg  [7:0]  newest_age;
    reg  [7:0]  first_age;
    reg  [7:0]  antenna_base [0:3];
    reg         again;
    reg         final_symbol;

    wire        finish;

    assign wb_rd_channel = visit_channel;
    assign dl_rd_channel = visit_channel;

    // ------------------------------------------------------------------------
    // Newly frozen channels
    // ------------------------------------------------------------------------

    // The instant of the freeze is held until the channel's first visit, so
    // the lost count depends on the freeze alone and not on the scan.
    wire [15:0] fresh;
    wire        fresh_any;
    reg         fresh_seen;
    reg  [7:0]  freeze_instant;
    reg  [3:0]  fresh_channel;
    integer     k;

    assign fresh     = wb_live & ~active;
    assign fresh_any = |fresh;

    always @(*) begin
        fresh_channel = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (fresh[k]) begin
                fresh_channel = k[3:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_seen     <= 1'b0;
            freeze_instant <= 8'd0;
        end else begin
            fresh_seen <= fresh_any;
            if (!fresh_seen) begin
                freeze_instant <= instant;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Visit pipeline
    // ------------------------------------------------------------------------

    wire [5:0] delay [0:3];
    wire [5:0] low01;
    wire [5:0] low23;
    wire [5:0] high01;
    wire [5:0] high23;
    wire [5:0] dmin;
    wire [5:0] dmax;

    assign delay[0] = wb_rd_delay0;
    assign delay[1] = wb_rd_delay1;
    assign delay[2] = wb_rd_delay2;
    assign delay[3] = wb_rd_delay3;

    assign low01  = ($signed(delay[0]) < $signed(delay[1])) ? delay[0] : delay[1];
    assign low23  = ($signed(delay[2]) < $signed(delay[3])) ? delay[2] : delay[3];
    assign high01 = ($signed(delay[0]) > $signed(delay[1])) ? delay[0] : delay[1];
    assign high23 = ($signed(delay[2]) > $signed(delay[3])) ? delay[2] : delay[3];
    assign dmin   = ($signed(low01) < $signed(low23)) ? low01 : low23;
    assign dmax   = ($signed(high01) > $signed(high23)) ? high01 : high23;

    // j bank and active flags, read in FETCH
    wire [7:0] j_bank [0:15];

    always @(posedge clk) begin
        if (state == FETCH) begin
            j_look      <= j_bank[visit_channel];
            active_look <= active[visit_channel];
        end
    end

    // The bank word arrives from flops in LOOK and stays valid for the
    // visit, because the read channel follows visit_channel.
    always @(posedge clk) begin
        if (state == LOOK) begin
            live_look <= wb_rd_live;
            stale_look <= stale[visit_channel];
            dmin_look <= dmin;
            dmax_look <= dmax;
            read_base <= wb_rd_anchor + {j_look[5:0] - 6'd1, 2'b00};
        end
    end

    // Ages of the newest and oldest samples, and each antenna's first read.
    // The age is taken one cycle before the decision, which only delays a
    // symbol that becomes ready in that cycle to the next visit.
    always @(posedge clk) begin
        if (state == SUM) begin
            newest_age      <= instant - (read_base + {{2{dmax_look[5]}}, dmax_look} + 8'd4);
            first_age       <= freeze_instant - (wb_rd_anchor + {{2{dmin_look[5]}}, dmin_look});
            antenna_base[0] <= read_base + {{2{delay[0][5]}}, delay[0]};
            antenna_base[1] <= read_base + {{2{delay[1][5]}}, delay[1]};
            antenna_base[2] <= read_base + {{2{delay[2][5]}}, delay[2]};
            antenna_base[3] <= read_base + {{2{delay[3][5]}}, delay[3]};
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // Ages are taken modulo 256, and an age with bit 7 set is a future
    // instant, so a symbol is ready for ages 1 to 127.
    wire       ready;
    wire [5:0] next_age;
    wire       next_ready;
    wire       late;
    wire [7:0] lost;
    wire       all_lost;
    wire       first_visit;
    wire       running;
    wire       start;

    assign ready        = (newest_age != 8'd0) & ~newest_age[7];
    assign next_age     = newest_age[7:2] - 6'd1;
    assign next_ready   = ((next_age != 6'd0) | (newest_age[1:0] != 2'b00)) & ~next_age[5];
    assign late         = first_age > AGE_LIMIT;
    assign lost         = late ? (first_age - AGE_LIMIT + 8'd3) >> 2 : 8'd0;
    assign all_lost     = stale_look | (lost >= cfg_burst_len);

    assign first_visit = (state == DECIDE) & live_look & ~active_look;
    assign running     = live_look & active_look & (j_look != 8'd0);
    assign start       = (state == DECIDE) & running & ready;

    // ------------------------------------------------------------------------
    // j bank
    // ------------------------------------------------------------------------

    wire       j_write;
    wire [7:0] j_value;

    assign j_write = first_visit | finish;
    assign j_value = first_visit ? (all_lost ? 8'd0 : lost + 8'd1) :
                                   (final_symbol ? 8'd0 : j_look + 8'd1);

    // One gated bank per channel, since a channel's j changes once a symbol.
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_j
            wire       j_clock;
            reg  [7:0] j_store;

            localparam [3:0] CHANNEL = c;

            camden_clock_gate u_gate (
                .clk     (clk),
                .enable  (j_write & (visit_channel == CHANNEL)),
                .scan_en (scan_en),
                .gclk    (j_clock)
            );

            always @(posedge j_clock) begin
                j_store <= j_value;
            end

            assign j_bank[c] = j_store;
        end
    endgenerate

    // active follows wb_live down once the burst has ended
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 16'd0;
        end else begin
            active <= (active | ({15'd0, first_visit} << visit_channel)) & wb_live;
        end
    end

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // A channel is visited again after a symbol when the next one was
    // already ready at the decision, which clears the backlog of a late
    // burst in one run. Otherwise the scan moves on, since a revisit that
    // finds nothing costs a whole visit. A newly frozen channel goes first.
    wire       leave;
    wire       stay;
    wire [3:0] next_channel;

    assign leave = ((state == DECIDE) & ~start) | finish;
    assign stay  = (first_visit & ~all_lost) | (finish & ~final_symbol & again);

    assign next_channel = fresh_any ? fresh_channel :
                          stay      ? visit_channel :
                                      visit_channel + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= FETCH;
            visit_channel <= 4'd0;
        end else begin
            case (state)
                FETCH:   state <= READ;
                READ:    state <= LOOK;
                LOOK:    state <= SUM;
                SUM:     state <= DECIDE;
                DECIDE:  state <= start ? COMBINE : FETCH;
                default: state <= finish ? FETCH : COMBINE;
            endcase
            if (leave) begin
                visit_channel <= next_channel;
            end
        end
    end

    // symbol flags held for the finish
    always @(posedge clk) begin
        if (start) begin
            again        <= next_ready;
            final_symbol <= j_look >= cfg_burst_len;
        end
    end

    // ------------------------------------------------------------------------
    // Delay reads
    // ------------------------------------------------------------------------

    // One read is in flight at a time, and it is issued only when the
    // buffer will be free for its data.
    reg  [3:0]  read_index;
    reg         read_d1;
    reg         read_d2;
    reg  [15:0] buffer;
    reg         buffer_full;
    reg  [15:0] sample;
    reg         sample_valid;
    reg  [2:0]  sample_index;
    reg  [1:0]  step;
    wire        take;
    wire        issue;
    wire [7:0]  read_start;

    assign take  = buffer_full & (~sample_valid | (step == 2'd3));
    assign issue = (state == COMBINE) & ~read_index[3] & ~dl_rd_req & ~read_d1 & ~read_d2 &
                   (~buffer_full | take);

    assign read_start = antenna_base[read_index[1:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dl_rd_req   <= 1'b0;
            read_d1     <= 1'b0;
            read_d2     <= 1'b0;
            buffer_full <= 1'b0;
        end else begin
            if (issue) begin
                dl_rd_req <= 1'b1;
            end else if (dl_rd_gnt) begin
                dl_rd_req <= 1'b0;
            end
            read_d1 <= dl_rd_req & dl_rd_gnt;
            read_d2 <= read_d1;
            if (read_d2) begin
                buffer_full <= 1'b1;
            end else if (take) begin
                buffer_full <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_index <= 4'd0;
        end else if (issue) begin
            read_index <= read_index + 4'd1;
        end
        if (issue) begin
            dl_rd_antenna <= read_index[1:0];
            dl_rd_instant <= read_start + {5'd0, read_index[2], 2'b00};
        end
        if (read_d2) begin
            buffer <= dl_rd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply schedule
    // ------------------------------------------------------------------------

    // Four steps per sample on one real multiplier:
    // Re += WI*xI, Re -= WQ*xQ, Im += WI*xQ, Im += WQ*xI.
    // The sample is negated for the second step so that the accumulator
    // only adds, and it takes nine bits because -(-128) does not fit in eight.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= take | (sample_valid & (step != 2'd3));
        end
    end

    always @(posedge clk) begin
        if (take) begin
            sample <= buffer;
        end
        if (start) begin
            sample_index <= 3'd0;
        end else if (sample_valid & (step == 2'd3)) begin
            sample_index <= sample_index + 3'd1;
        end
        if (take) begin
            step <= 2'd0;
        end else if (sample_valid) begin
            step <= step + 2'd1;
        end
    end

    reg  [23:0] weight;

    always @(*) begin
        case (sample_index[1:0])
            2'd0:    weight = wb_rd_weight0;
            2'd1:    weight = wb_rd_weight1;
            2'd2:    weight = wb_rd_weight2;
            default: weight = wb_rd_weight3;
        endcase
    end

    // operand stage
    reg  [11:0] mul_weight;
    reg  [8:0]  mul_sample;
    reg         op1_valid;
    reg         op1_imag;
    reg         op1_first;
    reg         op1_last;
    reg         op1_curr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op1_valid <= 1'b0;
        end else begin
            op1_valid <= sample_valid;
        end
    end

    always @(posedge clk) begin
        mul_weight <= step[0] ? weight[11:0] : weight[23:12];
        mul_sample <= (step == 2'd1) ? -{sample[7], sample[7:0]} :
                      (step == 2'd2) ? {sample[7], sample[7:0]} :
                                       {sample[15], sample[15:8]};
        op1_imag   <= step[1];
        op1_first  <= ~step[0] & (sample_index[1:0] == 2'd0);
        op1_last   <= (step == 2'd3) & (sample_index[1:0] == 2'd3);
        op1_curr   <= sample_index[2];
    end

    // product stage
    reg  [20:0] product;
    reg         op2_valid;
    reg         op2_imag;
    reg         op2_first;
    reg         op2_last;
    reg         op2_curr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op2_valid <= 1'b0;
        end else begin
            op2_valid <= op1_valid;
        end
    end

    always @(posedge clk) begin
        product   <= $signed(mul_weight) * $signed(mul_sample);
        op2_imag  <= op1_imag;
        op2_first <= op1_first;
        op2_last  <= op1_last;
        op2_curr  <= op1_curr;
    end

    // ------------------------------------------------------------------------
    // Accumulation and rounding
    // ------------------------------------------------------------------------

    // Each sum starts at 128, which is the rounding constant of the >>> 8.
    reg  [22:0] acc_re;
    reg  [22:0] acc_im;
    wire [22:0] acc_base;
    wire [22:0] acc_term;
    wire [13:0] sum_low;
    wire [9:0]  sum_high0;
    wire [9:0]  sum_high1;
    wire [22:0] acc_sum;
    reg         op3_last;
    reg         op3_curr;

    assign acc_base = op2_first ? 23'd128 : (op2_imag ? acc_im : acc_re);
    assign acc_term = {{2{product[20]}}, product};

    // Carry select at bit 13, because the ripple from the base select takes
    // most of the period at the slow corner. The sum with a carry in is
    // written as a - ~b so that synthesis keeps the two upper adders apart.
    assign sum_low   = {1'b0, acc_base[12:0]} + {1'b0, acc_term[12:0]};
    assign sum_high0 = acc_base[22:13] + acc_term[22:13];
    assign sum_high1 = acc_base[22:13] - ~acc_term[22:13];
    assign acc_sum   = {({10{sum_low[13]}} & sum_high1) | ({10{~sum_low[13]}} & sum_high0), sum_low[12:0]};

    always @(posedge clk) begin
        if (op2_valid & ~op2_imag) begin
            acc_re <= acc_sum;
        end
        if (op2_valid & op2_imag) begin
            acc_im <= acc_sum;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op3_last <= 1'b0;
            op3_curr <= 1'b0;
        end else begin
            op3_last <= op2_valid & op2_last;
            op3_curr <= op2_curr;
        end
    end

    function [11:0] sat12;
        input [14:0] value;
        begin
            if (~value[14] & (value[13:11] != 3'b000)) begin
                sat12 = 12'h7FF;
            end else if (value[14] & (value[13:11] != 3'b111)) begin
                sat12 = 12'h800;
            end else begin
                sat12 = value[11:0];
            end
        end
    endfunction

    wire [23:0] z;

    assign z = {sat12(acc_re[22:8]), sat12(acc_im[22:8])};

    assign finish = op3_last & op3_curr;

    // ------------------------------------------------------------------------
    // Symbol bus
    // ------------------------------------------------------------------------

    wire prev_clock;
    wire curr_clock;

    camden_clock_gate u_prev_gate (
        .clk     (clk),
        .enable  (op3_last & ~op3_curr),
        .scan_en (scan_en),
        .gclk    (prev_clock)
    );

    camden_clock_gate u_curr_gate (
        .clk     (clk),
        .enable  (finish),
        .scan_en (scan_en),
        .gclk    (curr_clock)
    );

    always @(posedge prev_clock) begin
        sym_prev <= z;
    end

    always @(posedge curr_clock) begin
        sym_curr    <= z;
        sym_channel <= visit_channel;
        sym_index   <= j_look;
    end

    // ------------------------------------------------------------------------
    // Burst end and overrun event
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid          <= 1'b0;
            wb_end             <= 1'b0;
            wb_end_channel     <= 4'd0;
            ev_overrun         <= 1'b0;
            ev_overrun_channel <= 4'd0;
            ev_overrun_stale   <= 1'b0;
            ev_overrun_lost    <= 8'd0;
        end else begin
            sym_valid  <= finish;
            wb_end     <= (first_visit & all_lost) | (finish & final_symbol);
            ev_overrun <= first_visit & (late | stale_look);
            if (first_visit | finish) begin
                wb_end_channel <= visit_channel;
            end
            if (first_visit) begin
                ev_overrun_channel <= visit_channel;
                ev_overrun_stale   <= stale_look;
                ev_overrun_lost    <= all_lost ? cfg_burst_len : lost;
            end
        end
    end

endmodule
