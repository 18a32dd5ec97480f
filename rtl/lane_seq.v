// ============================================================================
// lane_seq.v    Power, alignment, timing and NLMS schedule of the lanes
// ============================================================================

module lane_seq #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // job from snap_ctl
    input  wire        job_valid,
    input  wire [3:0]  job_channel,
    input  wire [7:0]  job_e,
    input  wire [3:0]  job_mask,
    input  wire [5:0]  job_offset0,
    input  wire [5:0]  job_offset1,
    input  wire [5:0]  job_offset2,
    input  wire [5:0]  job_offset3,
    input  wire        job_queued,
    output wire        job_take,

    // snapshot read port
    output wire [3:0]  snap_rd_req,
    output wire [8:0]  snap_rd_addr0,
    output wire [8:0]  snap_rd_addr1,
    output wire [8:0]  snap_rd_addr2,
    output wire [8:0]  snap_rd_addr3,
    input  wire [3:0]  snap_rd_gnt,
    input  wire [63:0] snap_rd_data0,
    input  wire [63:0] snap_rd_data1,
    input  wire [63:0] snap_rd_data2,
    input  wire [63:0] snap_rd_data3,

    // configuration
    input  wire [2:0]  cfg_step,
    input  wire [2:0]  cfg_passes,

    // weight bank write
    output wire        wb_valid,
    output wire [3:0]  wb_channel,
    output wire [23:0] wb_weight0,
    output wire [23:0] wb_weight1,
    output wire [23:0] wb_weight2,
    output wire [23:0] wb_weight3,
    output wire [5:0]  wb_delay0,
    output wire [5:0]  wb_delay1,
    output wire [5:0]  wb_delay2,
    output wire [5:0]  wb_delay3,
    output wire [7:0]  wb_anchor,

    // training end
    output wire        train_done,
    output wire [3:0]  train_channel,

    // frozen event
    output wire        ev_frozen,
    output wire [3:0]  ev_frozen_channel,
    output wire [15:0] ev_frozen_cycles,
    output wire        ev_frozen_queued
);

    localparam integer FILL_END  = LANES - 1;

    localparam       SPLIT        = (LANES == 8);
    localparam [5:0] LANE_LAG     = LANES[5:0];
    localparam [3:0] LANE_COUNT   = LANES[3:0];
    localparam [3:0] LAST_LANE    = FILL_END[3:0];
    localparam [6:0] POWER_STEPS  = 7'd32;
    localparam [6:0] TIMING_SPAN  = 7'd62;
    localparam [6:0] TIMING_STEPS = 7'd16;

    localparam S_IDLE       = 4'd0;
    localparam S_POWER      = 4'd1;
    localparam S_REFERENCE  = 4'd2;
    localparam S_ALIGN      = 4'd3;
    localparam S_DELAYS     = 4'd4;
    localparam S_LOAD       = 4'd5;
    localparam S_UPDATE     = 4'd6;
    localparam S_FREEZE     = 4'd7;
    localparam S_TIMING     = 4'd8;

    localparam F_IDLE       = 3'd0;
    localparam F_POWER      = 3'd1;
    localparam F_HOLD       = 3'd2;
    localparam F_ALIGN      = 3'd3;
    localparam F_NLMS       = 3'd4;
    localparam F_TIMING     = 3'd5;

    localparam SOURCE_REF    = 2'd0;
    localparam SOURCE_SAMPLE = 2'd1;
    localparam SOURCE_WEIGHT = 2'd2;
    localparam SOURCE_ERROR  = 2'd3;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // job bank
    reg  [3:0]   channel;
    reg  [7:0]   burst_e;
    reg  [3:0]   mask;
    reg  [23:0]  offsets;
    reg          queued;
    reg  [2:0]   step;
    reg  [2:0]   passes;
    wire         job_clk;

    // lane array clock
    reg  [2:0]   array_drain;
    wire         array_enable;
    wire         array_clk;

    // sequencer
    reg  [3:0]   state;
    reg  [6:0]   step_count;
    reg  [1:0]   low_group;
    reg  [5:0]   low_lag;
    reg  [2:0]   phase;
    reg  [3:0]   symbol;
    reg  [2:0]   pass;
    reg  [15:0]  cycles;

    // burst results
    reg  [1:0]   reference;
    reg  [7:0]   anchor;
    reg  [4:0]   shift_total;
    reg  [23:0]  delays;

    // fetch schedule
    reg  [2:0]   fetch_state;
    reg  [3:0]   fetch_done;
    reg  [1:0]   fetch_group;
    reg  [5:0]   fetch_lag;
    reg  [3:0]   fetch_symbol;
    reg  [2:0]   fetch_pass;

    // stream buffers
    wire [3:0]   offer;
    wire [3:0]   accept;
    wire [3:0]   avail;
    wire [3:0]   pop;
    wire [31:0]  offer_start;
    wire [27:0]  offer_len;
    wire [63:0]  stream;
    wire [63:0]  second;
    wire [7:0]   timing_phase;
    reg          word_step;
    reg  [3:0]   stream_pairs;
    reg  [3:0]   stream_wraps;
    wire         timing_last;
    wire         split_fill;
    wire [255:0] snap_data;
    wire [35:0]  snap_addr;

    // accumulator pipeline
    reg          step_valid_d1;
    reg          step_valid_d2;
    reg          step_first_d1;
    reg          step_first_d2;
    reg          step_align_d1;
    reg          step_align_d2;
    reg          pass_end_d1;
    reg          pass_end_d2;
    reg          pass_end_d3;
    reg          power_end_d1;
    reg          power_end_d2;
    reg          power_end_d3;
    reg          timing_end_d1;
    reg          timing_end_d2;
    reg          timing_end_d3;

    // readout and peak search
    reg          read_active;
    reg          read_power;
    reg          read_timing;
    reg  [3:0]   read_lane;
    reg          pick_active;
    reg          pick_power;
    reg          pick_timing;
    reg  [3:0]   pick_lane;
    reg  [1:0]   pair_group;
    reg  [5:0]   pair_lag;
    reg          tag_active;
    reg          tag_valid;
    reg          tag_valid_b;
    reg          tag_first_b;
    reg          tag_last_b;
    reg  [5:0]   tag_lag_b;
    reg  [1:0]   tag_antenna_b;
    reg          tag_first;
    reg          tag_last;
    reg          tag_power;
    reg          tag_timing;
    reg          tag_late;
    reg          tag_end;
    reg  [5:0]   tag_lag;
    reg  [1:0]   tag_antenna;
    reg  [22:0]  metric;
    reg  [22:0]  metric_b;
    reg  [22:0]  best;
    reg  [5:0]   best_lag;
    reg          found;
    reg          reference_ready;
    reg          delays_ready;

    // fine timing
    reg  [23:0]  timing_diff;
    reg          timing_ready;
    wire [3:0]   timing_over;
    wire         timing_late;

    // NLMS error
    reg  [19:0]  sum_re;
    reg  [13:0]  sum_im;
    reg  [31:0]  error;

    // lane array
    wire         shift;
    wire [3:0]   inject_lane;
    wire         direct_load;
    wire         direct_unit;
    wire         operand_load;
    wire [1:0]   operand_source;
    wire         error_load;
    wire         weight_clear;
    wire         weight_update;
    wire         acc_enable;
    wire         acc_align;
    wire         acc_first;
    wire         acc_round;
    wire         acc_mult;
    wire [23:0]  read_re;
    wire [23:0]  read_im;
    wire [23:0]  read_re2;
    wire [23:0]  read_im2;
    wire [95:0]  train_re;
    wire [95:0]  train_im;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // antenna of alignment group g, the antennas other than r in order
    function [1:0] group_antenna;
        input [1:0] group;
        input [1:0] ref_antenna;
        begin
            group_antenna = (group >= ref_antenna) ? group + 2'd1 : group;
        end
    endfunction

    // lanes of a pass left in the group that starts it
    function [3:0] low_lanes;
        input [5:0] lag;
        reg   [5:0] left;
        begin
            left      = 6'd33 - lag;
            low_lanes = (left < LANE_LAG) ? left[3:0] : LANE_COUNT;
        end
    endfunction

    // cumulative training symbol index D_k
    function [2:0] training_index;
        input [3:0] k;
        begin
            case (k)
                4'd0:    training_index = 3'd0;
                4'd1:    training_index = 3'd3;
                4'd2:    training_index = 3'd5;
                4'd3:    training_index = 3'd1;
                4'd4:    training_index = 3'd1;
                4'd5:    training_index = 3'd2;
                4'd6:    training_index = 3'd0;
                4'd7:    training_index = 3'd4;
                4'd8:    training_index = 3'd5;
                4'd9:    training_index = 3'd4;
                4'd10:   training_index = 3'd6;
                4'd11:   training_index = 3'd3;
                4'd12:   training_index = 3'd1;
                4'd13:   training_index = 3'd6;
                4'd14:   training_index = 3'd5;
                default: training_index = 3'd0;
            endcase
        end
    endfunction

    // training constellation point {I, Q}
    function [15:0] training_point;
        input [2:0] index;
        begin
            case (index)
                3'd0:    training_point = {8'sd64,  8'sd0};
                3'd1:    training_point = {8'sd45,  8'sd45};
                3'd2:    training_point = {8'sd0,   8'sd64};
                3'd3:    training_point = {-8'sd45, 8'sd45};
                3'd4:    training_point = {-8'sd64, 8'sd0};
                3'd5:    training_point = {-8'sd45, -8'sd45};
                3'd6:    training_point = {8'sd0,   -8'sd64};
                default: training_point = {8'sd45,  -8'sd45};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Job bank
    // ------------------------------------------------------------------------

    assign job_take = (state == S_IDLE) & job_valid;

    camden_clock_gate u_job_gate (
        .clk     (clk),
        .enable  (job_take),
        .scan_en (scan_en),
        .gclk    (job_clk)
    );

    // step and passes are held from take-up to freeze
    always @(posedge job_clk) begin
        channel <= job_channel;
        burst_e <= job_e;
        mask    <= job_mask;
        offsets <= {job_offset3, job_offset2, job_offset1, job_offset0};
        queued  <= job_queued;
        step    <= cfg_step;
        passes  <= cfg_passes;
    end

    // ------------------------------------------------------------------------
    // Lane array clock
    // ------------------------------------------------------------------------

    // The gate stays open through reset and for four cycles after the state
    // returns to idle, so every array register settles to the value that a
    // free-running clock would leave in it before the clock stops.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            array_drain <= 3'd4;
        end else if (state != S_IDLE) begin
            array_drain <= 3'd4;
        end else if (array_drain != 3'd0) begin
            array_drain <= array_drain - 3'd1;
        end
    end

    assign array_enable = job_take | (state != S_IDLE) | (array_drain != 3'd0);

    camden_clock_gate u_array_gate (
        .clk     (clk),
        .enable  (array_enable),
        .scan_en (scan_en),
        .gclk    (array_clk)
    );

    // ------------------------------------------------------------------------
    // Pass geometry
    // ------------------------------------------------------------------------

    reg  [3:0]  low_count;
    reg  [3:0]  high_count;
    wire [1:0]  low_antenna;
    wire [1:0]  high_antenna;
    wire        last_pass;
    wire [3:0]  fetch_low_count;
    wire [3:0]  fetch_high_count;
    wire [1:0]  fetch_low_antenna;
    wire [1:0]  fetch_high_antenna;
    wire        fetch_last_pass;

    assign low_antenna        = group_antenna(low_group, reference);
    assign high_antenna       = group_antenna(low_group + 2'd1, reference);
    assign last_pass          = (low_group == 2'd2) & ({1'b0, low_lag} + {1'b0, LANE_LAG} >= 7'd33);

    assign fetch_low_count    = low_lanes(fetch_lag);
    assign fetch_high_count   = (fetch_group == 2'd2) ? 4'd0 : LANE_COUNT - fetch_low_count;
    assign fetch_low_antenna  = group_antenna(fetch_group, reference);
    assign fetch_high_antenna = group_antenna(fetch_group + 2'd1, reference);
    assign fetch_last_pass    = (fetch_group == 2'd2) & ({1'b0, fetch_lag} + {1'b0, LANE_LAG} >= 7'd33);

    // A pass within one antenna shifts its chain by two samples a step while
    // it fills, so it fills in 4 steps. A pass over two antennas fills each
    // segment from its own stream. The fill never goes below 4 steps, the
    // time to read the lanes of the last pass. The geometry of a pass is
    // registered when it is chosen, to keep it off the stream pops.
    reg         split;
    reg  [6:0]  pass_fill;
    reg  [6:0]  pass_last;
    wire        lag_wraps;
    wire [5:0]  next_lag;
    wire [1:0]  next_group;
    wire [3:0]  next_low;
    wire [3:0]  next_high;
    wire        next_split;
    wire [3:0]  low_fill;
    wire [3:0]  high_fill;
    wire [6:0]  next_fill;

    assign lag_wraps  = ({1'b0, low_lag} + {1'b0, LANE_LAG} >= 7'd33);
    assign next_lag   = (state != S_ALIGN) ? 6'd0 : lag_wraps ? low_lag + LANE_LAG - 6'd33 : low_lag + LANE_LAG;
    assign next_group = (state != S_ALIGN) ? 2'd0 : lag_wraps ? low_group + 2'd1 : low_group;
    assign next_low   = low_lanes(next_lag);
    assign next_high  = (next_group == 2'd2) ? 4'd0 : LANE_COUNT - next_low;
    assign next_split = SPLIT & (next_low == LANE_COUNT);
    assign low_fill   = next_low - 4'd1;
    assign high_fill  = (next_high == 4'd0) ? 4'd0 : next_high - 4'd1;
    assign next_fill  = next_split                                   ? 7'd3 :
                        ((low_fill >= high_fill) & (low_fill > 4'd3)) ? {3'd0, low_fill} :
                        (high_fill > 4'd3)                           ? {3'd0, high_fill} :
                                                                       7'd3;

    // ------------------------------------------------------------------------
    // Fetch schedule
    // ------------------------------------------------------------------------

    wire [3:0]  fetch_need;
    wire [3:0]  fetch_align_need;
    wire        fetch_all;
    wire        fetch_last_symbol;

    assign fetch_align_need  = (4'd1 << reference)
                             | (4'd1 << fetch_low_antenna)
                             | ((fetch_high_count != 4'd0) ? (4'd1 << fetch_high_antenna) : 4'd0);

    assign fetch_need        = (fetch_state == F_POWER)  ? 4'b1111 :
                               (fetch_state == F_ALIGN)  ? fetch_align_need :
                               (fetch_state == F_TIMING) ? 4'b1111 :
                               (fetch_state == F_NLMS)   ? 4'b1111 :
                                                           4'b0000;

    assign offer             = fetch_need & ~fetch_done;
    assign fetch_all         = ((fetch_done | accept) & fetch_need) == fetch_need;
    assign fetch_last_symbol = (fetch_symbol == 4'd15) & ({1'b0, fetch_pass} + 4'd1 >= {1'b0, passes});

    genvar a;
    genvar k;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_offer

            wire [7:0] window_end;
            wire [7:0] align_start;
            wire [6:0] align_len;
            wire [7:0] delay_wide;
            wire [7:0] reach;

            // peak instant m_a of a marked antenna, E for the others
            assign window_end  = mask[a] ? burst_e + {2'd0, offsets[6*a +: 6]} - 8'd3 : burst_e;

            assign align_start = (a == reference)         ? anchor - 8'd63 :
                                 (a == fetch_low_antenna) ? anchor - 8'd79 + {2'd0, fetch_lag} :
                                                            anchor - 8'd79;
            assign align_len   = (a == reference)         ? 7'd64 :
                                 (a == fetch_low_antenna) ? 7'd63 + {3'd0, fetch_low_count} :
                                                            7'd63 + {3'd0, fetch_high_count};

            assign delay_wide  = {{2{delays[6*a+5]}}, delays[6*a +: 6]};

            // M + d_a - E, which must stay below 32 for the anchor to move to M + 1
            assign reach          = anchor + delay_wide - burst_e;
            assign timing_over[a] = ~reach[7] & (reach[6:0] > 7'd31);

            // phase of M - 60 + d_a in its word, where fine timing starts
            assign timing_phase[2*a +: 2] = anchor[1:0] + delays[6*a +: 2];

            assign offer_start[8*a +: 8] = (fetch_state == F_POWER) ? window_end - 8'd63 :
                                           (fetch_state == F_ALIGN) ? align_start :
                                                                      anchor - 8'd60 + {2'd0, fetch_symbol, 2'd0} + delay_wide;
            assign offer_len[7*a +: 7]   = (fetch_state == F_POWER)  ? 7'd64 :
                                           (fetch_state == F_ALIGN)  ? align_len :
                                           (fetch_state == F_TIMING) ? TIMING_SPAN :
                                                                       7'd1;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state  <= F_IDLE;
            fetch_done   <= 4'd0;
            fetch_group  <= 2'd0;
            fetch_lag    <= 6'd0;
            fetch_symbol <= 4'd0;
            fetch_pass   <= 3'd0;
        end else begin
            case (fetch_state)
                F_IDLE: begin
                    if (job_take) begin
                        fetch_state <= F_POWER;
                        fetch_done  <= 4'd0;
                    end
                end
                F_POWER: begin
                    fetch_done <= fetch_done | accept;
                    if (fetch_all) begin
                        fetch_state <= F_HOLD;
                        fetch_done  <= 4'd0;
                    end
                end
                F_HOLD: begin
                    if (reference_ready) begin
                        fetch_state <= F_ALIGN;
                        fetch_group <= 2'd0;
                        fetch_lag   <= 6'd0;
                    end
                    if (delays_ready) begin
                        fetch_state  <= F_TIMING;
                        fetch_symbol <= 4'd0;
                    end
                    if (timing_ready) begin
                        fetch_state  <= F_NLMS;
                        fetch_symbol <= 4'd0;
                        fetch_pass   <= 3'd0;
                    end
                end
                F_ALIGN: begin
                    fetch_done <= fetch_done | accept;
                    if (fetch_all) begin
                        fetch_done <= 4'd0;
                        if ({1'b0, fetch_lag} + {1'b0, LANE_LAG} >= 7'd33) begin
                            fetch_group <= fetch_group + 2'd1;
                            fetch_lag   <= fetch_lag + LANE_LAG - 6'd33;
                        end else begin
                            fetch_lag   <= fetch_lag + LANE_LAG;
                        end
                        if (fetch_last_pass) begin
                            fetch_state <= F_HOLD;
                        end
                    end
                end
                F_TIMING: begin
                    fetch_done <= fetch_done | accept;
                    if (fetch_all) begin
                        fetch_state <= F_HOLD;
                        fetch_done  <= 4'd0;
                    end
                end
                F_NLMS: begin
                    fetch_done <= fetch_done | accept;
                    if (fetch_all) begin
                        fetch_done   <= 4'd0;
                        fetch_symbol <= fetch_symbol + 4'd1;
                        if (fetch_symbol == 4'd15) begin
                            fetch_pass <= fetch_pass + 3'd1;
                        end
                        if (fetch_last_symbol) begin
                            fetch_state <= F_IDLE;
                        end
                    end
                end
                default: begin
                    fetch_state <= F_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Stream buffers, one per snapshot macro
    // ------------------------------------------------------------------------

    assign snap_data = {snap_rd_data3, snap_rd_data2, snap_rd_data1, snap_rd_data0};

    assign snap_rd_addr0 = snap_addr[8:0];
    assign snap_rd_addr1 = snap_addr[17:9];
    assign snap_rd_addr2 = snap_addr[26:18];
    assign snap_rd_addr3 = snap_addr[35:27];

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_stream

            reg  [7:0]  fetch_index;
            reg  [6:0]  fetch_left;
            reg         granted;
            reg         arriving;
            reg  [3:0]  granted_range;
            reg  [3:0]  arriving_range;
            reg  [5:0]  ptrs;
            reg  [5:0]  lasts;
            reg  [2:0]  valid;
            reg  [1:0]  head;
            wire [191:0] words;
            wire [63:0] head_word;
            wire [15:0] next_first;
            wire        pairs;
            wire [1:0]  head_ptr;
            wire [1:0]  phase;
            wire [1:0]  read_phase;
            wire [1:0]  second_phase;
            wire        need_next;
            wire        free_head;
            wire        free_next;
            wire [1:0]  after_next;
            wire [1:0]  next_ptr;
            wire [1:0]  head_last;
            wire [2:0]  pair_end;
            wire [1:0]  stored;
            wire [2:0]  held;
            wire [2:0]  ring;
            wire [1:0]  tail;
            wire [1:0]  next_head;
            wire [2:0]  span;
            wire [2:0]  take;
            wire [2:0]  fill;
            integer     slot_index;

            assign stored    = {1'b0, valid[0]} + {1'b0, valid[1]} + {1'b0, valid[2]};
            assign held      = {1'b0, stored} + {2'b0, granted} + {2'b0, arriving};
            assign span      = 3'd4 - {1'b0, fetch_index[1:0]};
            assign take      = (fetch_left < {4'd0, span}) ? fetch_left[2:0] : span;
            assign next_head = (head == 2'd2) ? 2'd0 : head + 2'd1;
            assign after_next = (head == 2'd0) ? 2'd2 : head - 2'd1;

            // Words land in ring order behind the head. Three slots let the first
            // word of the next pass arrive while the last two of this one drain.
            assign ring = {1'b0, head} + {1'b0, stored};
            assign tail = (ring >= 3'd3) ? ring[1:0] - 2'd3 : ring[1:0];
            assign fill = arriving ? (3'd1 << tail) : 3'd0;

            // A word is requested only while a slot is sure to be free when it lands.
            assign snap_rd_req[a]      = (fetch_left != 7'd0) & (held <= 3'd2);
            assign snap_addr[9*a +: 9] = {channel, fetch_index[6:2]};
            assign accept[a]           = offer[a] & (fetch_left == 7'd0);
            assign head_word           = words[64*head +: 64];
            assign next_first          = words[64*next_head +: 16];
            assign head_ptr            = ptrs[2*head +: 2];
            assign next_ptr            = ptrs[2*next_head +: 2];
            assign head_last           = lasts[2*head +: 2];
            assign pair_end            = {1'b0, head_ptr} + 3'd1;

            // Fine timing takes a whole word a step: offset 0 at the timing phase
            // of the antenna and offset 1 beside it, in the next word for phase 3.
            // The power pass and the fill of a pass within one antenna take two
            // samples a step, the second in the next word after the end of one.
            assign phase               = timing_phase[2*a +: 2];
            assign pairs               = stream_pairs[a];
            assign read_phase          = word_step ? phase : head_ptr;
            assign second_phase        = read_phase + 2'd1;
            assign need_next           = stream_wraps[a] | (pairs & (head_ptr == head_last));
            assign avail[a]            = valid[head] & (~need_next | valid[next_head]);
            assign stream[16*a +: 16]  = head_word[16*read_phase +: 16];
            assign second[16*a +: 16]  = (read_phase == 2'd3) ? next_first : head_word[16*second_phase +: 16];

            // A word step frees the head word, and the last one for phase 3 the
            // word after it as well. A pair that ends the head word frees it, and
            // the next word too when the pair takes its only sample.
            assign free_head           = pop[a] & (word_step | (head_ptr == head_last)
                                                   | (pairs & (pair_end == {1'b0, head_last})));
            assign free_next           = pop[a] & ((stream_wraps[a] & timing_last)
                                                   | (pairs & (head_ptr == head_last) & (next_ptr == lasts[2*next_head +: 2])));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch_index    <= 8'd0;
                    fetch_left     <= 7'd0;
                    granted        <= 1'b0;
                    arriving       <= 1'b0;
                    granted_range  <= 4'd0;
                    arriving_range <= 4'd0;
                    ptrs           <= 6'd0;
                    lasts          <= 6'd0;
                    valid          <= 3'd0;
                    head           <= 2'd0;
                end else begin

                    // fetch
                    granted        <= snap_rd_req[a] & snap_rd_gnt[a];
                    granted_range  <= {fetch_index[1:0], fetch_index[1:0] + take[1:0] - 2'd1};
                    arriving       <= granted;
                    arriving_range <= granted_range;

                    if (accept[a]) begin
                        fetch_index <= offer_start[8*a +: 8];
                        fetch_left  <= offer_len[7*a +: 7];
                    end else if (snap_rd_req[a] & snap_rd_gnt[a]) begin
                        fetch_index <= fetch_index + {5'd0, take};
                        fetch_left  <= fetch_left - {4'd0, take};
                    end

                    // Consume from the head slot and land in the tail slot. Each
                    // slot is written under its own compare, as for the delays.
                    if (free_head) begin
                        head <= free_next ? after_next : next_head;
                    end
                    for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
                        if (pop[a] & (head == slot_index[1:0])) begin
                            ptrs[2*slot_index +: 2] <= head_ptr + (pairs ? 2'd2 : 2'd1);
                            if (free_head) begin
                                valid[slot_index] <= 1'b0;
                            end
                        end
                        if (free_next & (next_head == slot_index[1:0])) begin
                            valid[slot_index] <= 1'b0;
                        end
                        if (pop[a] & pairs & (head_ptr == head_last) & (next_head == slot_index[1:0])) begin
                            ptrs[2*slot_index +: 2] <= next_ptr + 2'd1;
                        end
                        if (arriving & (tail == slot_index[1:0])) begin
                            ptrs[2*slot_index +: 2]  <= arriving_range[3:2];
                            lasts[2*slot_index +: 2] <= arriving_range[1:0];
                            valid[slot_index]        <= 1'b1;
                        end
                    end
                end
            end

            for (k = 0; k < 3; k = k + 1) begin : g_slot

                wire        slot_clk;
                reg  [63:0] word;

                camden_clock_gate u_slot_gate (
                    .clk     (clk),
                    .enable  (fill[k]),
                    .scan_en (scan_en),
                    .gclk    (slot_clk)
                );

                always @(posedge slot_clk) begin
                    word <= snap_data[64*a +: 64];
                end

                assign words[64*k +: 64] = word;

            end

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire        advance_power;
    wire        reference_need;
    wire        low_need;
    wire        high_need;
    wire        advance_align;
    wire        advance_timing;
    wire        last_symbol;
    wire        symbol_load;
    wire        freeze_load;
    wire        nlms_acc;

    assign advance_power  = (state == S_POWER) & (&avail);

    // A feed is popped only once its samples reach a lane that keeps them, so a
    // segment of n lanes takes 63 + n samples and the reference takes 64.
    assign reference_need = (step_count >= pass_fill);
    assign low_need       = split | (step_count + {3'd0, low_count} > pass_fill);
    assign high_need      = ~split & (high_count != 4'd0) & (step_count + {3'd0, high_count} > pass_fill);
    assign advance_align  = (state == S_ALIGN)
                          & (~reference_need | avail[reference])
                          & (~low_need | avail[low_antenna])
                          & (~high_need | avail[high_antenna]);

    // Fine timing takes one word of every antenna per step, both offsets of one
    // training point. The power pass takes two samples of every antenna per step.
    assign advance_timing = (state == S_TIMING) & (step_count != TIMING_STEPS) & (&avail);
    assign timing_last    = (step_count == TIMING_STEPS - 7'd1);

    assign last_symbol    = (symbol == 4'd15) & ({1'b0, pass} + 4'd1 >= {1'b0, passes});
    assign symbol_load    = (&avail) & ((state == S_LOAD) | ((state == S_UPDATE) & (phase == 3'd6) & ~last_symbol));
    assign freeze_load    = (state == S_UPDATE) & (phase == 3'd6) & last_symbol;
    assign nlms_acc       = ((state == S_UPDATE) | (state == S_FREEZE)) & (phase == 3'd1);

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_pop
            assign pop[a] = advance_power
                          | advance_timing
                          | symbol_load
                          | (advance_align & reference_need & (reference == a))
                          | (advance_align & low_need & (low_antenna == a))
                          | (advance_align & high_need & (high_antenna == a));
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= S_IDLE;
            step_count <= 7'd0;
            low_group  <= 2'd0;
            low_lag    <= 6'd0;
            low_count  <= 4'd0;
            high_count <= 4'd0;
            split      <= 1'b0;
            pass_fill  <= 7'd0;
            pass_last  <= 7'd0;
            word_step    <= 1'b0;
            stream_pairs <= 4'd0;
            stream_wraps <= 4'd0;
            phase      <= 3'd0;
            symbol     <= 4'd0;
            pass       <= 3'd0;
            cycles     <= 16'd0;
        end else begin
            cycles <= job_take ? 16'd1 : cycles + 16'd1;

            case (state)
                S_IDLE: begin
                    if (job_take) begin
                        state        <= S_POWER;
                        step_count   <= 7'd0;
                        stream_pairs <= 4'b1111;
                    end
                end
                S_POWER: begin
                    if (advance_power) begin
                        step_count <= step_count + 7'd1;
                        if (step_count == POWER_STEPS - 7'd1) begin
                            state        <= S_REFERENCE;
                            stream_pairs <= 4'd0;
                        end
                    end
                end
                S_REFERENCE: begin
                    if (reference_ready) begin
                        state      <= S_ALIGN;
                        step_count <= 7'd0;
                        low_group  <= 2'd0;
                        low_lag    <= 6'd0;
                        low_count  <= next_low;
                        high_count <= next_high;
                        split      <= next_split;
                        pass_fill  <= next_fill;
                        pass_last  <= next_fill + 7'd63;
                        stream_pairs <= next_split ? 4'd1 << group_antenna(next_group, reference) : 4'd0;
                    end
                end
                S_ALIGN: begin
                    if (advance_align) begin
                        step_count <= step_count + 7'd1;
                        if (step_count == 7'd3) begin
                            stream_pairs <= 4'd0;
                        end
                        if (step_count == pass_last) begin
                            step_count <= 7'd0;
                            low_group  <= next_group;
                            low_lag    <= next_lag;
                            low_count  <= next_low;
                            high_count <= next_high;
                            split      <= next_split;
                            pass_fill  <= next_fill;
                            pass_last  <= next_fill + 7'd63;
                            stream_pairs <= (next_split & ~last_pass) ? 4'd1 << group_antenna(next_group, reference) : 4'd0;
                            if (last_pass) begin
                                state <= S_DELAYS;
                            end
                        end
                    end
                end
                S_DELAYS: begin
                    if (delays_ready) begin
                        state      <= S_TIMING;
                        step_count <= 7'd0;
                        word_step  <= 1'b1;
                        stream_wraps <= {timing_phase[7:6] == 2'd3, timing_phase[5:4] == 2'd3,
                                         timing_phase[3:2] == 2'd3, timing_phase[1:0] == 2'd3};
                    end
                end
                S_TIMING: begin
                    if (advance_timing) begin
                        step_count <= step_count + 7'd1;
                    end
                    if (timing_ready) begin
                        state        <= S_LOAD;
                        symbol       <= 4'd0;
                        pass         <= 3'd0;
                        word_step    <= 1'b0;
                        stream_wraps <= 4'd0;
                    end
                end
                S_LOAD: begin
                    if (symbol_load) begin
                        state <= S_UPDATE;
                        phase <= 3'd0;
                    end
                end
                S_UPDATE: begin
                    phase <= phase + 3'd1;
                    if (phase == 3'd6) begin
                        phase  <= 3'd0;
                        symbol <= symbol + 4'd1;
                        if (symbol == 4'd15) begin
                            pass <= pass + 3'd1;
                        end
                        if (last_symbol) begin
                            state <= S_FREEZE;
                        end else if (!symbol_load) begin
                            state <= S_LOAD;
                        end
                    end
                end
                default: begin
                    phase <= phase + 3'd1;
                    if (phase == 3'd3) begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator pipeline
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid_d1 <= 1'b0;
            step_valid_d2 <= 1'b0;
            step_first_d1 <= 1'b0;
            step_first_d2 <= 1'b0;
            step_align_d1 <= 1'b0;
            step_align_d2 <= 1'b0;
            pass_end_d1   <= 1'b0;
            pass_end_d2   <= 1'b0;
            pass_end_d3   <= 1'b0;
            power_end_d1  <= 1'b0;
            power_end_d2  <= 1'b0;
            power_end_d3  <= 1'b0;
            timing_end_d1 <= 1'b0;
            timing_end_d2 <= 1'b0;
            timing_end_d3 <= 1'b0;
        end else begin
            // In the power pass and fine timing lanes 0-3 take the first sample of a
            // step and lanes 4-7 the second.
            step_valid_d1 <= advance_power | (advance_align & reference_need) | advance_timing;
            step_first_d1 <= (advance_power & (step_count == 7'd0)) | (advance_align & (step_count == pass_fill)) | (advance_timing & (step_count == 7'd0));
            step_align_d1 <= advance_power | (advance_align & reference_need) | advance_timing;
            timing_end_d1 <= advance_timing & timing_last;
            pass_end_d1   <= advance_align & (step_count == pass_last);
            power_end_d1  <= advance_power & (step_count == POWER_STEPS - 7'd1);
            step_valid_d2 <= step_valid_d1;
            step_first_d2 <= step_first_d1;
            step_align_d2 <= step_align_d1;
            pass_end_d2   <= pass_end_d1;
            pass_end_d3   <= pass_end_d2;
            power_end_d2  <= power_end_d1;
            power_end_d3  <= power_end_d2;
            timing_end_d2 <= timing_end_d1;
            timing_end_d3 <= timing_end_d2;
        end
    end

    // ------------------------------------------------------------------------
    // Lane controls
    // ------------------------------------------------------------------------

    // Every control below is decoded one cycle ahead of the lane stage that
    // uses it, because the array registers its inputs.
    assign shift          = advance_align;
    assign split_fill     = split & (step_count <= 7'd3);
    assign inject_lane    = split_fill ? 4'd15 : low_count - 4'd1;

    // The final rounding reuses the lanes: sample (1, 0) and base 8 give w + 8.
    assign direct_load    = advance_power | advance_timing | symbol_load | freeze_load;
    assign direct_unit    = freeze_load;

    assign error_load     = (state == S_UPDATE) & (phase == 3'd4);
    assign operand_load   = advance_align | direct_load | error_load;
    assign operand_source = advance_align                  ? SOURCE_REF :
                            advance_power                  ? SOURCE_SAMPLE :
                            (error_load | advance_timing)  ? SOURCE_ERROR :
                                                             SOURCE_WEIGHT;

    assign weight_clear   = (state == S_DELAYS) & delays_ready;
    assign weight_update  = (state == S_UPDATE) & (phase == 3'd6);

    assign acc_enable     = step_valid_d2 | nlms_acc;
    assign acc_align      = step_align_d2;
    assign acc_first      = step_first_d2 | nlms_acc;
    assign acc_round      = (state == S_FREEZE);
    assign acc_mult       = (state == S_UPDATE) | (state == S_FREEZE);

    lane_array #(
        .LANES (LANES)
    ) u_array (
        .clk               (array_clk),
        .scan_en           (scan_en),
        .shift             (shift),
        .inject_lane       (inject_lane),
        .stream            (stream),
        .second            (second),
        .split             (split_fill),
        .low_antenna       (low_antenna),
        .high_antenna      (high_antenna),
        .reference_antenna (reference),
        .direct_load       (direct_load),
        .direct_unit       (direct_unit),
        .operand_load      (operand_load),
        .operand_source    (operand_source),
        .error             (error),
        .weight_clear      (weight_clear),
        .weight_update     (weight_update),
        .acc_enable        (acc_enable),
        .acc_align         (acc_align),
        .acc_first         (acc_first),
        .acc_round         (acc_round),
        .acc_mult          (acc_mult),
        .read_pair         (read_power),
        .read_lane         (read_lane),
        .read_re           (read_re),
        .read_im           (read_im),
        .read_re2          (read_re2),
        .read_im2          (read_im2),
        .train_re          (train_re),
        .train_im          (train_im)
    );

    // ------------------------------------------------------------------------
    // Readout and peak search
    // ------------------------------------------------------------------------

    wire [22:0] flipped_re;
    wire [22:0] flipped_im;
    wire [22:0] flipped_re2;
    wire [22:0] flipped_im2;
    wire        take_a;
    wire        take_b;
    wire        found_a;
    wire [22:0] best_a;
    wire [5:0]  best_lag_a;
    wire [1:0]  group_b;
    wire [5:0]  lag_b;
    wire [3:0]  read_last;
    wire [3:0]  pick_last;
    integer     antenna;

    // |Re| + |Im| as one sum, the two negations become carry-ins
    assign flipped_re  = read_re[22:0] ^ {23{read_re[23]}};
    assign flipped_im  = read_im[22:0] ^ {23{read_im[23]}};
    assign flipped_re2 = read_re2[22:0] ^ {23{read_re2[23]}};
    assign flipped_im2 = read_im2[22:0] ^ {23{read_im2[23]}};

    // Two lanes are read a cycle, an even lane on port a and the odd lane above
    // it on port b. read_lane counts the even lane.
    assign read_last = read_power ? 4'd2 : read_timing ? 4'd6 : LAST_LANE - 4'd1;
    assign pick_last = pick_power ? 4'd2 : pick_timing ? 4'd6 : LAST_LANE - 4'd1;

    // the antenna and lag pair of port b, the one after port a's
    assign group_b = (pair_group == 2'd3) ? 2'd3 : (pair_lag == 6'd32) ? pair_group + 2'd1 : pair_group;
    assign lag_b   = (pair_lag == 6'd32) ? 6'd0 : pair_lag + 6'd1;

    // Port a is compared first, so a tie keeps the lower lag or antenna. Port b
    // is compared with both candidates for the best at once, to keep the two
    // compares side by side.
    assign take_a     = tag_valid & (tag_first | (tag_power & ~found) | (metric > best));
    assign found_a    = found | (tag_power & take_a);
    assign best_a     = take_a ? metric : best;
    assign best_lag_a = take_a ? tag_lag : best_lag;
    assign take_b     = tag_valid_b & (tag_first_b | (tag_power & ~found_a)
                                       | (take_a ? (metric_b > metric) : (metric_b > best)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active     <= 1'b0;
            read_power      <= 1'b0;
            read_timing     <= 1'b0;
            read_lane       <= 4'd0;
            pick_active     <= 1'b0;
            pick_power      <= 1'b0;
            pick_timing     <= 1'b0;
            pick_lane       <= 4'd0;
            pair_group      <= 2'd0;
            pair_lag        <= 6'd0;
            tag_active      <= 1'b0;
            tag_valid       <= 1'b0;
            tag_first       <= 1'b0;
            tag_last        <= 1'b0;
            tag_valid_b     <= 1'b0;
            tag_first_b     <= 1'b0;
            tag_last_b      <= 1'b0;
            tag_power       <= 1'b0;
            tag_timing      <= 1'b0;
            tag_late        <= 1'b0;
            tag_end         <= 1'b0;
            tag_lag         <= 6'd0;
            tag_lag_b       <= 6'd0;
            tag_antenna     <= 2'd0;
            tag_antenna_b   <= 2'd0;
            found           <= 1'b0;
            reference       <= 2'd0;
            delays          <= 24'd0;
            reference_ready <= 1'b0;
            delays_ready    <= 1'b0;
            timing_diff     <= 24'd0;
            timing_ready    <= 1'b0;
        end else begin

            // The lanes are read two a cycle during the next pass's fill, whose
            // first accumulate comes no earlier than the cycle after the last read.
            if (pass_end_d3 | power_end_d3 | timing_end_d3) begin
                read_active <= 1'b1;
                read_power  <= power_end_d3;
                read_timing <= timing_end_d3;
                read_lane   <= 4'd0;
            end else if (read_active) begin
                read_lane <= read_lane + 4'd2;
                if (read_lane == read_last) begin
                    read_active <= 1'b0;
                end
            end

            // read port stage
            pick_active <= read_active;
            pick_power  <= read_power;
            pick_timing <= read_timing;
            pick_lane   <= read_lane;

            // metric stage tags
            tag_active    <= pick_active;
            tag_power     <= pick_power;
            tag_timing    <= pick_timing;
            tag_late      <= pick_lane[2];
            tag_valid     <= pick_power ? mask[pick_lane[1:0]] : ~pick_timing & (pair_group != 2'd3);
            tag_valid_b   <= pick_power ? mask[pick_lane[1:0] | 2'd1] : ~pick_timing & (group_b != 2'd3);
            tag_first     <= ~pick_power & (pair_lag == 6'd0);
            tag_first_b   <= ~pick_power & (lag_b == 6'd0);
            tag_last      <= ~pick_power & (pair_lag == 6'd32);
            tag_last_b    <= ~pick_power & (lag_b == 6'd32);
            tag_lag       <= pair_lag - 6'd16;
            tag_lag_b     <= lag_b - 6'd16;
            tag_antenna   <= pick_power ? pick_lane[1:0] : group_antenna(pair_group, reference);
            tag_antenna_b <= pick_power ? pick_lane[1:0] | 2'd1 : group_antenna(group_b, reference);
            tag_end       <= pick_active & (pick_lane == pick_last);

            if (state == S_REFERENCE) begin
                pair_group <= 2'd0;
                pair_lag   <= 6'd0;
            end else if (pick_active & (group_b != 2'd3)) begin
                pair_lag   <= (lag_b == 6'd32) ? 6'd0 : lag_b + 6'd1;
                pair_group <= (lag_b == 6'd32) ? group_b + 2'd1 : group_b;
            end else if (pick_active) begin
                pair_group <= 2'd3;
            end

            // compare stage
            if (job_take) begin
                found <= 1'b0;
            end else if (tag_active & tag_power & (take_a | take_b)) begin
                found     <= 1'b1;
                reference <= take_b ? tag_antenna_b : tag_antenna;
            end

            if (reference_ready) begin
                delays <= 24'd0;
            end else if (tag_active) begin
                // Each field is written under its own compare. Yosys turns a write at
                // 6*tag_antenna into a negative-offset select, which Verilator reads as 0.
                for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                    if (tag_valid & tag_last & (tag_antenna == antenna[1:0])) begin
                        delays[6*antenna +: 6] <= take_a ? tag_lag : best_lag;
                    end
                    if (tag_valid_b & tag_last_b & (tag_antenna_b == antenna[1:0])) begin
                        delays[6*antenna +: 6] <= take_b ? tag_lag_b : best_lag_a;
                    end
                end
            end

            reference_ready <= tag_active & tag_end & tag_power;
            delays_ready    <= tag_active & tag_end & ~tag_power & (state == S_DELAYS);

            // Offset 1 less offset 0, summed over the four antennas. The register
            // first holds 64 Pb, the sum of the four powers, for the step shift.
            if (delays_ready | power_end_d1) begin
                timing_diff <= 24'd0;
            end else if (tag_active & tag_power) begin
                timing_diff <= timing_diff + metric + metric_b;
            end else if (tag_active & tag_timing & tag_late) begin
                timing_diff <= timing_diff + metric + metric_b;
            end else if (tag_active & tag_timing) begin
                timing_diff <= timing_diff - metric - metric_b;
            end

            timing_ready <= tag_active & tag_end & tag_timing;
        end
    end

    // a tie keeps M
    assign timing_late = ~timing_diff[23] & (timing_diff != 24'd0) & ~(|timing_over);

    always @(posedge array_clk) begin
        if (pick_active) begin
            metric   <= flipped_re + flipped_im + {22'd0, read_re[23]} + {22'd0, read_im[23]};
            metric_b <= flipped_re2 + flipped_im2 + {22'd0, read_re2[23]} + {22'd0, read_im2[23]};
        end
        if (tag_active) begin
            best     <= take_b ? metric_b : best_a;
            best_lag <= take_b ? tag_lag_b : best_lag_a;
        end
    end

    // ------------------------------------------------------------------------
    // Anchor and step shift
    // ------------------------------------------------------------------------

    reg  [4:0]  power_shift;
    integer     bit_index;

    // floor(log2(Pb)) with Pb = sum >> 6, 0 for Pb = 0
    always @(*) begin
        power_shift = 5'd0;
        for (bit_index = 7; bit_index < 24; bit_index = bit_index + 1) begin
            if (timing_diff[bit_index]) begin
                power_shift = bit_index[4:0] - 5'd6;
            end
        end
    end

    always @(posedge array_clk) begin
        if (reference_ready) begin
            anchor      <= burst_e + {2'd0, offsets[6*reference +: 6]} - 8'd3;
            shift_total <= {2'd0, step} + power_shift;
        end else if (timing_ready & timing_late) begin
            anchor      <= anchor + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // NLMS error
    // ------------------------------------------------------------------------

    // the low bits of the sums only carry into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0]        total_re;
    wire [25:0]        total_im;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]        desired;
    wire [15:0]        timing_point;
    wire [14:0]        error_re;
    wire [14:0]        error_im;
    wire signed [30:0] wide_re;
    wire signed [30:0] wide_im;
    wire signed [30:0] scaled_re;
    wire signed [30:0] scaled_im;
    wire [15:0]        step_re;
    wire [15:0]        step_im;
    wire               sum_load;
    wire               sum_round;

    assign sum_round = (state == S_UPDATE);
    assign sum_load  = (state == S_UPDATE) & (phase == 3'd3);

    assign total_re  = {{2{train_re[23]}}, train_re[23:0]}
                     + {{2{train_re[47]}}, train_re[47:24]}
                     + {{2{train_re[71]}}, train_re[71:48]}
                     + {{2{train_re[95]}}, train_re[95:72]}
                     + {14'd0, sum_round, 11'd0};
    assign total_im  = {{2{train_im[23]}}, train_im[23:0]}
                     + {{2{train_im[47]}}, train_im[47:24]}
                     + {{2{train_im[71]}}, train_im[71:48]}
                     + {{2{train_im[95]}}, train_im[95:72]}
                     + {14'd0, sum_round, 11'd0};

    always @(posedge array_clk) begin
        if (sum_load) begin
            sum_re <= total_re[25:6];
            sum_im <= total_im[25:12];
        end
    end

    // |Y| < 2^25, so y and e never reach the 16-bit clamps.
    assign desired   = training_point(training_index(symbol));
    assign error_re  = {{7{desired[15]}}, desired[15:8]} - {sum_re[19], sum_re[19:6]};
    assign error_im  = {{7{desired[7]}}, desired[7:0]} - {sum_im[13], sum_im};

    assign wide_re   = {error_re, 16'd0};
    assign wide_im   = {error_im, 16'd0};
    assign scaled_re = wide_re >>> shift_total;
    assign scaled_im = wide_im >>> shift_total;

    assign step_re   = (scaled_re[30:15] == {16{scaled_re[30]}}) ? scaled_re[15:0] : {scaled_re[30], {15{~scaled_re[30]}}};
    assign step_im   = (scaled_im[30:15] == {16{scaled_im[30]}}) ? scaled_im[15:0] : {scaled_im[30], {15{~scaled_im[30]}}};

    assign timing_point = training_point(training_index(step_count[3:0]));

    // Registered at the source, so the lanes see a plain broadcast. Fine
    // timing sends the training point of each step on it instead.
    always @(posedge array_clk) begin
        if (state == S_TIMING) begin
            error <= {{8{timing_point[15]}}, timing_point[15:8], {8{timing_point[7]}}, timing_point[7:0]};
        end else begin
            error <= {step_re, step_im};
        end
    end

    // ------------------------------------------------------------------------
    // Update loop check
    // ------------------------------------------------------------------------

    reg        product_start;
    reg        update_pending;
    reg [2:0]  update_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_start  <= 1'b0;
            update_pending <= 1'b0;
            update_age     <= 3'd0;
        end else begin
            product_start <= symbol_load;
            if (product_start) begin
                update_pending <= 1'b1;
                update_age     <= 3'd1;
            end else begin
                if (weight_update) begin
                    update_pending <= 1'b0;
                end
                if (update_age != 3'd7) begin
                    update_age <= update_age + 3'd1;
                end
            end
        end
    end

    // Every weight write-back lands 7 cycles after its products start, and
    // the next symbol never loads before it.
    always @(posedge clk) begin
        if (weight_update) begin
            assert (update_pending && (update_age == 3'd6));
        end
        if (symbol_load & update_pending) begin
            assert (weight_update);
        end
    end

    // ------------------------------------------------------------------------
    // Weight bank write and events
    // ------------------------------------------------------------------------

    wire [95:0] frozen;

    // sat12((w + 8) >>> 4) from the accumulators holding w + 8
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_frozen
            wire [16:4] rounded_re;
            wire [16:4] rounded_im;

            assign rounded_re = train_re[24*a+4 +: 13];
            assign rounded_im = train_im[24*a+4 +: 13];

            assign frozen[24*a+12 +: 12] = (~rounded_re[16] & rounded_re[15]) ? 12'h7ff : rounded_re[15:4];
            assign frozen[24*a +: 12]    = (~rounded_im[16] & rounded_im[15]) ? 12'h7ff : rounded_im[15:4];
        end
    endgenerate

    assign wb_valid          = (state == S_FREEZE) & (phase == 3'd3);
    assign wb_channel        = channel;
    assign wb_weight0        = frozen[23:0];
    assign wb_weight1        = frozen[47:24];
    assign wb_weight2        = frozen[71:48];
    assign wb_weight3        = frozen[95:72];
    assign wb_delay0         = delays[5:0];
    assign wb_delay1         = delays[11:6];
    assign wb_delay2         = delays[17:12];
    assign wb_delay3         = delays[23:18];
    assign wb_anchor         = anchor;

    assign train_done        = wb_valid;
    assign train_channel     = channel;

    assign ev_frozen         = wb_valid;
    assign ev_frozen_channel = channel;
    assign ev_frozen_cycles  = cycles;
    assign ev_frozen_queued  = queued;

endmodule
