// ============================================================================
// burst_det.v    Synchronization sequence detector for 64 streams
// ============================================================================

module burst_det (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // sample bus
    input  wire        smp_valid,
    input  wire [1:0]  smp_antenna,
    input  wire [3:0]  smp_channel,
    input  wire [7:0]  smp_instant,
    input  wire [7:0]  smp_i,
    input  wire [7:0]  smp_q,
    input  wire        instant_tick,

    // configuration
    input  wire        cfg_enable,
    input  wire [4:0]  cfg_threshold,

    // history bits 31:0
    output wire        hist0_men,
    output wire        hist0_wen,
    output wire        hist0_ren,
    output wire [8:0]  hist0_addr,
    output wire [31:0] hist0_din,
    output wire [31:0] hist0_bm,
    input  wire [31:0] hist0_dout,

    // history bits 63:32
    output wire        hist1_men,
    output wire        hist1_wen,
    output wire        hist1_ren,
    output wire [8:0]  hist1_addr,
    output wire [31:0] hist1_din,
    output wire [31:0] hist1_bm,
    input  wire [31:0] hist1_dout,

    // detection
    output reg         det_valid,
    output wire [1:0]  det_antenna,
    output wire [3:0]  det_channel,
    output reg  [7:0]  det_peak,
    output wire [7:0]  det_fire
);

    // ------------------------------------------------------------------------
    // Slot schedule
    // ------------------------------------------------------------------------

    // Every sample owns one three-cycle slot. Relative to the slot in which
    // it leaves the queue (cycles 0 to 2), the accesses of one sample are:
    //   cycle 1  u_hist0 read and u_hist1 read of phase p
    //   cycle 2  u_hist1 read of phase p-1
    //   cycle 5  u_hist0 write of phase p
    //   cycle 6  u_hist1 write of phase p
    // so u_hist0 reads in slot cycle 1 and writes in cycle 2, and u_hist1
    // reads in cycles 1 and 2 and writes in cycle 0. A later sample of the
    // same stream must start at least two slots later, which the 16-channel
    // sample packets always give.

    reg  [1:0]  slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
        end else if (slot == 2'd2) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Blanking after reset
    // ------------------------------------------------------------------------

    // A sample is blanked until the 65th instant_tick, so that the first 64
    // instants after reset are.
    reg  [6:0]  instants_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            instants_seen <= 7'd0;
        end else if (instant_tick && instants_seen != 7'd65) begin
            instants_seen <= instants_seen + 7'd1;
        end
    end

    wire        arrival_blank = (instants_seen <= 7'd64);

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    wire [127:0] queue_bank;
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    reg  [2:0]   queue_count;

    wire         queue_pop  = (slot == 2'd2) && (queue_count != 3'd0);
    wire [30:0]  queue_head = queue_bank[32*queue_read +: 31];

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            wire        entry_clk;
            reg  [30:0] value;

            camden_clock_gate u_gate (
                .clk     (clk),
                .enable  (smp_valid && queue_write == entry),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 31'd0;
                end else begin
                    value <= {arrival_blank, smp_antenna, smp_channel, smp_instant, smp_i, smp_q};
                end
            end

            assign queue_bank[32*entry +: 32] = {1'b0, value};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (smp_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, smp_valid} - {2'd0, queue_pop};
        end
    end

    always @(posedge clk) begin
        assert (!(smp_valid && queue_count == 3'd4 && !queue_pop));
    end

    // ------------------------------------------------------------------------
    // Sample stages
    // ------------------------------------------------------------------------

    // Stage 0 holds a sample in slot cycles 0 to 2, stage 1 in cycles 3 to
    // 5 and stage 2 in cycles 6 to 8.

    reg         stage0_valid;
    reg         stage0_blank;
    reg  [5:0]  stage0_stream;
    reg  [7:0]  stage0_instant;
    reg  [7:0]  stage0_i;
    reg  [7:0]  stage0_q;

    reg         stage1_valid;
    reg         stage1_blank;
    reg  [5:0]  stage1_stream;
    reg  [7:0]  stage1_instant;

    reg         stage2_valid;
    reg         stage2_blank;
    reg  [5:0]  stage2_stream;
    reg  [7:0]  stage2_instant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid   <= 1'b0;
            stage0_blank   <= 1'b0;
            stage0_stream  <= 6'd0;
            stage0_instant <= 8'd0;
            stage0_i       <= 8'd0;
            stage0_q       <= 8'd0;
            stage1_valid   <= 1'b0;
            stage1_blank   <= 1'b0;
            stage1_stream  <= 6'd0;
            stage1_instant <= 8'd0;
            stage2_valid   <= 1'b0;
            stage2_blank   <= 1'b0;
            stage2_stream  <= 6'd0;
            stage2_instant <= 8'd0;
        end else if (slot == 2'd2) begin
            stage0_valid   <= queue_pop;
            stage1_valid   <= stage0_valid;
            stage2_valid   <= stage1_valid;
            stage0_blank   <= queue_head[30];
            stage0_stream  <= queue_head[29:24];
            stage0_instant <= queue_head[23:16];
            stage0_i       <= queue_head[15:8];
            stage0_q       <= queue_head[7:0];
            stage1_blank   <= stage0_blank;
            stage1_stream  <= stage0_stream;
            stage1_instant <= stage0_instant;
            stage2_blank   <= stage1_blank;
            stage2_stream  <= stage1_stream;
            stage2_instant <= stage1_instant;
        end
    end

    // ------------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------------

    wire [7:0]  theta;

    cordic_phase u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .sample_i (stage0_i),
        .sample_q (stage0_q),
        .theta    (theta)
    );

    // ------------------------------------------------------------------------
    // History memory access
    // ------------------------------------------------------------------------

    wire        read_cycle   = (slot == 2'd1) && stage0_valid;
    wire        state_cycle  = (slot == 2'd2) && stage0_valid;
    wire        write0_cycle = (slot == 2'd2) && stage1_valid;
    wire        write1_cycle = (slot == 2'd0) && stage2_valid;

    wire [1:0]  phase         = stage0_instant[1:0];
    wire [1:0]  phase_before  = stage0_instant[1:0] - 2'd1;

    reg  [3:0]  history_score;
    reg  [4:0]  score;
    reg  [23:0] history_upper;
    reg  [10:0] peak_state;
    wire [10:0] peak_next;
    wire [2:0]  symbol;

    assign hist0_men  = read_cycle || write0_cycle;
    assign hist0_wen  = write0_cycle;
    assign hist0_ren  = read_cycle;
    assign hist0_addr = write0_cycle ? {1'b0, stage1_stream, stage1_instant[1:0]} : {1'b0, stage0_stream, phase};
    assign hist0_din  = {hist0_dout[28:8], symbol, theta};
    assign hist0_bm   = 32'hFFFF_FFFF;

    assign hist1_men  = read_cycle || state_cycle || write1_cycle;
    assign hist1_wen  = write1_cycle;
    assign hist1_ren  = read_cycle || state_cycle;
    assign hist1_addr = write1_cycle ? {1'b0, stage2_stream, stage2_instant[1:0]} :
                        state_cycle  ? {1'b0, stage0_stream, phase_before} :
                                       {1'b0, stage0_stream, phase};
    assign hist1_din  = {peak_next, history_upper[20:0]};
    assign hist1_bm   = 32'hFFFF_FFFF;

    // ------------------------------------------------------------------------
    // Correlation score
    // ------------------------------------------------------------------------

    // The history entries of u_hist0 are read out in cycles 3 to 5 and those
    // of u_hist1 in cycle 3 only, so the upper entries and entry 7 are kept
    // until the u_hist1 write in cycle 6.

    localparam [44:0] SYNC_HISTORY = {3'd0, 3'd3, 3'd2, 3'd4, 3'd0, 3'd1, 3'd6, 3'd4,
                                      3'd1, 3'd7, 3'd2, 3'd5, 3'd6, 3'd5, 3'd7};
    localparam [2:0]  SYNC_LAST    = 3'd3;

    wire [44:0] history = {history_upper[23:3], hist0_dout[31:8]};

    reg  [14:0] history_match;
    integer     index;

    always @(*) begin
        for (index = 0; index < 15; index = index + 1) begin
            history_match[index] = (history[3*index +: 3] == SYNC_HISTORY[3*index +: 3]);
        end
    end

    reg  [3:0]  match_count;

    always @(*) begin
        match_count = 4'd0;
        for (index = 0; index < 15; index = index + 1) begin
            match_count = match_count + {3'd0, history_match[index]};
        end
    end

    // Rounded top three bits of theta - prev, from the high nibble of the
    // difference.
    wire        borrow      = (theta[3:0] < hist0_dout[3:0]);
    wire [3:0]  change_high = theta[7:4] - hist0_dout[7:4] - {3'd0, borrow};

    assign symbol = change_high[3:1] + {2'd0, change_high[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_upper <= 24'd0;
            history_score <= 4'd0;
            score         <= 5'd0;
            peak_state    <= 11'd0;
        end else begin
            if (slot == 2'd0) begin
                history_upper <= {hist1_dout[20:0], hist0_dout[31:29]};
            end
            if (slot == 2'd1) begin
                history_score <= match_count;
            end
            if (slot == 2'd2) begin
                score      <= {1'b0, history_score} + {4'd0, symbol == SYNC_LAST};
                peak_state <= hist1_dout[31:21];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Peak search
    // ------------------------------------------------------------------------

    wire        active    = peak_state[0];
    wire [2:0]  count     = peak_state[3:1];
    wire [4:0]  best      = peak_state[8:4];
    wire [1:0]  pos       = peak_state[10:9];

    wire        trigger   = cfg_enable && (score >= cfg_threshold);
    wire [2:0]  step      = count + 3'd1;
    wire        better    = (score > best);
    wire [4:0]  best_next = better ? score : best;
    wire [1:0]  pos_next  = better ? step[1:0] : pos;
    wire        fire      = active && (step == 3'd3);

    reg  [10:0] search_next;

    always @(*) begin
        if (active) begin
            if (fire) begin
                search_next = {pos_next, best_next, 3'd7, 1'b0};
            end else begin
                search_next = {pos_next, best_next, step, 1'b1};
            end
        end else if (count != 3'd0) begin
            search_next = {pos, best, count - 3'd1, 1'b0};
        end else if (trigger) begin
            search_next = {2'd0, score, 3'd0, 1'b1};
        end else begin
            search_next = peak_state;
        end
    end

    // A blanked sample writes a cleared state, so that no state computed
    // from undefined history survives the blanking.
    assign peak_next = stage2_blank ? 11'd0 : search_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_valid <= 1'b0;
            det_peak  <= 8'd0;
        end else begin
            det_valid <= write1_cycle && !stage2_blank && fire;
            if (write1_cycle) begin
                det_peak <= stage2_instant - 8'd3 + {6'd0, pos_next};
            end
        end
    end

    assign det_antenna = stage2_stream[5:4];
    assign det_channel = stage2_stream[3:0];
    assign det_fire    = stage2_instant;

endmodule
