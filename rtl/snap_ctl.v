// ============================================================================
// snap_ctl.v    Snapshot writes, channel windows and take-up queue
// ============================================================================

module snap_ctl (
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
    input  wire [7:0]  instant,
    input  wire        instant_tick,

    // detection
    input  wire        det_valid,
    input  wire [1:0]  det_antenna,
    input  wire [3:0]  det_channel,
    input  wire [7:0]  det_peak,
    input  wire [7:0]  det_fire,

    // snapshot of antenna 0
    output wire        snap0_men,
    output wire        snap0_wen,
    output wire        snap0_ren,
    output wire [8:0]  snap0_addr,
    output wire [63:0] snap0_din,
    output wire [63:0] snap0_bm,
    input  wire [63:0] snap0_dout,

    // snapshot of antenna 1
    output wire        snap1_men,
    output wire        snap1_wen,
    output wire        snap1_ren,
    output wire [8:0]  snap1_addr,
    output wire [63:0] snap1_din,
    output wire [63:0] snap1_bm,
    input  wire [63:0] snap1_dout,

    // snapshot of antenna 2
    output wire        snap2_men,
    output wire        snap2_wen,
    output wire        snap2_ren,
    output wire [8:0]  snap2_addr,
    output wire [63:0] snap2_din,
    output wire [63:0] snap2_bm,
    input  wire [63:0] snap2_dout,

    // snapshot of antenna 3
    output wire        snap3_men,
    output wire        snap3_wen,
    output wire        snap3_ren,
    output wire [8:0]  snap3_addr,
    output wire [63:0] snap3_din,
    output wire [63:0] snap3_bm,
    input  wire [63:0] snap3_dout,

    // lane sequencer reads
    input  wire [3:0]  snap_rd_req,
    input  wire [8:0]  snap_rd_addr0,
    input  wire [8:0]  snap_rd_addr1,
    input  wire [8:0]  snap_rd_addr2,
    input  wire [8:0]  snap_rd_addr3,
    output wire [3:0]  snap_rd_gnt,
    output wire [63:0] snap_rd_data0,
    output wire [63:0] snap_rd_data1,
    output wire [63:0] snap_rd_data2,
    output wire [63:0] snap_rd_data3,

    // job
    output wire        job_valid,
    output wire [3:0]  job_channel,
    output wire [7:0]  job_e,
    output wire [3:0]  job_mask,
    output wire [5:0]  job_offset0,
    output wire [5:0]  job_offset1,
    output wire [5:0]  job_offset2,
    output wire [5:0]  job_offset3,
    output wire        job_queued,
    input  wire        job_take,

    // burst progress
    input  wire        train_done,
    input  wire [3:0]  train_channel,
    input  wire        burst_end,
    input  wire [3:0]  burst_end_channel,

    output wire [15:0] stale,
    output wire [4:0]  queue_max
);

    // Channel states. OPEN and READY share bit 0, and a closed or training
    // channel has bit 1 set with bit 0 clear, so each bit has a short update.
    localparam [2:0] IDLE     = 3'b000;
    localparam [2:0] OPEN     = 3'b001;
    localparam [2:0] READY    = 3'b011;
    localparam [2:0] CLOSED   = 3'b010;
    localparam [2:0] TRAINING = 3'b110;
    localparam [2:0] LIVE     = 3'b100;

    // Per-channel fields are gathered into banks with power-of-two strides,
    // so that every selection below is a plain multiplexer tree.
    wire [63:0]  state_bank;
    wire [15:0]  blocked_bank;
    wire [15:0]  training_bank;
    wire [15:0]  late_bank;
    wire [15:0]  hole_bank;
    wire [127:0] hole_instant_bank;
    wire [127:0] peak_bank;
    wire [63:0]  mask_bank;
    wire [511:0] offset_bank;

    wire         take;
    wire         sample_drop;
    wire         scan_ready;
    wire         scan_close;
    reg          scan_active;
    reg  [3:0]   scan_channel;

    // ------------------------------------------------------------------------
    // Detection register
    // ------------------------------------------------------------------------

    // A detection is registered as it arrives, looked up in the next cycle
    // and written into the channel fields in the cycle after. Detections
    // come at least three cycles apart, so every lookup sees the fields of
    // the detection before.
    reg         found_valid;
    reg  [1:0]  found_antenna;
    reg  [3:0]  found_channel;
    reg  [7:0]  found_peak;
    reg  [7:0]  found_fire;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid   <= 1'b0;
            found_antenna <= 2'd0;
            found_channel <= 4'd0;
            found_peak    <= 8'd0;
            found_fire    <= 8'd0;
        end else begin
            found_valid   <= det_valid;
            found_antenna <= det_antenna;
            found_channel <= det_channel;
            found_peak    <= det_peak;
            found_fire    <= det_fire;
        end
    end

    // ------------------------------------------------------------------------
    // Channel lookup
    // ------------------------------------------------------------------------

    // Detections and the instant scan share one lookup. A detection takes
    // it, and the scan then waits a cycle.

    wire [3:0]  look_channel = found_valid ? found_channel : scan_channel;
    wire [2:0]  look_state   = state_bank[4*look_channel +: 3];
    wire [7:0]  look_e       = peak_bank[8*look_channel +: 8];
    wire [7:0]  look_age     = (found_valid ? found_fire : instant) - look_e;
    wire        look_hole    = hole_bank[look_channel];
    wire [7:0]  look_hole_at = hole_instant_bank[8*look_channel +: 8];

    // ------------------------------------------------------------------------
    // Detections
    // ------------------------------------------------------------------------

    wire        det_marked  = mask_bank[{found_channel, found_antenna}];
    wire        open_accept = found_valid && (look_state == IDLE);
    wire        mark_accept = found_valid && look_state[0] && !det_marked && (look_age <= 8'd31);

    // An opening detection sets every offset to 3 (m = E), which also places
    // the window of an unmarked antenna.
    wire [5:0]  offset_data = open_accept ? 6'd3 : found_peak[5:0] - look_e[5:0] + 6'd3;

    // A burst is stale when its window E-82 to E+45 reaches a dropped instant.
    wire [7:0]  hole_distance = look_hole_at - found_peak + 8'd82;
    wire        stale_data    = look_hole && !hole_distance[7];

    // decision register
    wire [3:0]  found_antennas = 4'd1 << found_antenna;

    reg         accept_open;
    reg         accept_stale;
    reg  [3:0]  accept_load;
    reg  [3:0]  accept_marks;
    reg  [5:0]  accept_offset;
    reg  [7:0]  accept_peak;
    reg  [15:0] accept_channels;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_open     <= 1'b0;
            accept_stale    <= 1'b0;
            accept_load     <= 4'd0;
            accept_marks    <= 4'd0;
            accept_offset   <= 6'd3;
            accept_peak     <= 8'd0;
            accept_channels <= 16'd0;
        end else begin
            accept_open     <= open_accept;
            accept_stale    <= stale_data;
            accept_load     <= {4{open_accept}} | ({4{mark_accept}} & found_antennas);
            accept_marks    <= open_accept ? found_antennas : 4'hF;
            accept_offset   <= offset_data;
            accept_peak     <= found_peak;
            accept_channels <= {16{found_valid}} & (16'd1 << found_channel);
        end
    end

    // ------------------------------------------------------------------------
    // Instant boundaries
    // ------------------------------------------------------------------------

    // The 16 channels are visited in order from the cycle of instant_tick,
    // in which instant already holds the new index, so the instant that
    // ended is instant - 1. Channel 0 is visited in the tick cycle because
    // its first sample of the new instant can follow one cycle later.

    wire        scan_on   = instant_tick || scan_active;
    wire        scan_step = scan_on && !found_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active  <= 1'b0;
            scan_channel <= 4'd0;
        end else if (scan_step) begin
            scan_active  <= (scan_channel != 4'd15);
            scan_channel <= scan_channel + 4'd1;
        end else begin
            scan_active  <= scan_on;
        end
    end

    assign scan_ready = scan_step && (look_state == OPEN) && (look_age == 8'd33);
    assign scan_close = scan_step && (look_state == READY) && (look_age == 8'd46);

    // From the end of E+45 a closed or training channel drops its samples.
    wire        scan_late = scan_step && (look_age == 8'd46);

    // A dropped instant is forgotten once its slot has been written again.
    wire [7:0]  hole_age   = instant - look_hole_at;
    wire        hole_clear = scan_step && hole_age[7];

    // ------------------------------------------------------------------------
    // Channel state and burst fields
    // ------------------------------------------------------------------------

    genvar channel;
    genvar antenna;
    generate
        for (channel = 0; channel < 16; channel = channel + 1) begin : g_channel
            reg  [2:0] state;
            reg  [7:0] peak;
            reg        stale_burst;
            reg        late;
            reg        hole;
            reg  [7:0] hole_instant;
            wire       peak_clk;
            wire       hole_clk;
            wire       det_here   = accept_channels[channel];
            wire       scan_here  = (scan_channel == channel);
            wire       open_here  = accept_open && det_here;
            wire       ready_here = scan_ready && scan_here;
            wire       close_here = scan_close && scan_here;
            wire       take_here  = take && (job_channel == channel);
            wire       done_here  = train_done && (train_channel == channel) && (state == TRAINING);
            wire       end_here   = burst_end && (burst_end_channel == channel) && (state == LIVE);
            wire       drop_here  = sample_drop && (smp_channel == channel);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= IDLE;
                end else begin
                    state[0] <= open_here || (state[0] && !close_here && !take_here);
                    state[1] <= ready_here || (state[1] && !done_here);
                    state[2] <= take_here || (state[2] && !end_here);
                end
            end

            assign state_bank[4*channel +: 4] = {1'b0, state};
            assign blocked_bank[channel]      = (state == CLOSED) || (state == TRAINING);
            assign training_bank[channel]     = (state == TRAINING);

            // peak instant E
            camden_clock_gate u_peak_gate (
                .clk     (clk),
                .enable  (open_here),
                .scan_en (scan_en),
                .gclk    (peak_clk)
            );

            always @(posedge peak_clk or negedge rst_n) begin
                if (!rst_n) begin
                    peak        <= 8'd0;
                    stale_burst <= 1'b0;
                end else begin
                    peak        <= accept_peak;
                    stale_burst <= accept_stale;
                end
            end

            assign peak_bank[8*channel +: 8] = peak;
            assign stale[channel]            = stale_burst;

            // window passed, cleared by the next opening
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    late <= 1'b0;
                end else begin
                    late <= (scan_late && scan_here) || (late && !open_here);
                end
            end

            assign late_bank[channel] = late;

            // last dropped instant
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    hole <= 1'b0;
                end else begin
                    hole <= drop_here || (hole && !(hole_clear && scan_here));
                end
            end

            camden_clock_gate u_hole_gate (
                .clk     (clk),
                .enable  (drop_here),
                .scan_en (scan_en),
                .gclk    (hole_clk)
            );

            always @(posedge hole_clk or negedge rst_n) begin
                if (!rst_n) begin
                    hole_instant <= 8'd0;
                end else begin
                    hole_instant <= smp_instant;
                end
            end

            assign hole_bank[channel]                = hole;
            assign hole_instant_bank[8*channel +: 8] = hole_instant;

            // mark and offset of each antenna
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_antenna
                reg        mark;
                reg  [5:0] offset;
                wire       mark_clk;

                camden_clock_gate u_mark_gate (
                    .clk     (clk),
                    .enable  (det_here && accept_load[antenna]),
                    .scan_en (scan_en),
                    .gclk    (mark_clk)
                );

                always @(posedge mark_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        mark   <= 1'b0;
                        offset <= 6'd3;
                    end else begin
                        mark   <= accept_marks[antenna];
                        offset <= accept_offset;
                    end
                end

                assign mask_bank[4*channel + antenna]            = mark;
                assign offset_bank[8*(4*channel + antenna) +: 8] = {2'd0, offset};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Take-up queue
    // ------------------------------------------------------------------------

    wire [63:0] queue_bank;
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [4:0]  queue_count;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_queue
            reg  [3:0] value;
            wire       entry_clk;

            camden_clock_gate u_gate (
                .clk     (clk),
                .enable  (scan_ready && queue_write == entry),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 4'd0;
                end else begin
                    value <= scan_channel;
                end
            end

            assign queue_bank[4*entry +: 4] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (scan_ready) begin
                queue_write <= queue_write + 4'd1;
            end
            if (take) begin
                queue_read <= queue_read + 4'd1;
            end
            queue_count <= queue_count + {4'd0, scan_ready} - {4'd0, take};
        end
    end

    // The configuration registers keep the longest value since their clear.
    assign queue_max = queue_count;

    // ------------------------------------------------------------------------
    // Job port
    // ------------------------------------------------------------------------

    assign job_valid   = (queue_count != 5'd0);
    assign job_channel = queue_bank[4*queue_read +: 4];
    assign job_e       = peak_bank[8*job_channel +: 8];
    assign job_mask    = mask_bank[4*job_channel +: 4];
    assign job_offset0 = offset_bank[32*job_channel      +: 6];
    assign job_offset1 = offset_bank[32*job_channel + 8  +: 6];
    assign job_offset2 = offset_bank[32*job_channel + 16 +: 6];
    assign job_offset3 = offset_bank[32*job_channel + 24 +: 6];
    assign job_queued  = (state_bank[4*job_channel +: 3] == CLOSED);

    assign take = job_take && job_valid;

    // ------------------------------------------------------------------------
    // Sample writes
    // ------------------------------------------------------------------------

    // The write is decided in the cycle of the sample, one cycle ahead of
    // the macro access, so the channel state is taken as it will be in the
    // access cycle. A forced close, the end of the window and the end of
    // training are bypassed here. A take-up needs no bypass, because it
    // comes no later than E+45 and the samples up to E+45 are written.
    wire        close_match    = scan_close && (scan_channel == smp_channel);
    wire        late_match     = scan_late && (scan_channel == smp_channel);
    wire        done_match     = train_done && (train_channel == smp_channel) && training_bank[smp_channel];
    wire        window_kept    = blocked_bank[smp_channel] && !done_match && (late_bank[smp_channel] || late_match);
    wire        sample_blocked = window_kept || close_match;
    wire        sample_enable  = smp_valid && !sample_blocked;

    assign sample_drop = smp_valid && sample_blocked;

    reg  [3:0]  write_here;
    reg  [3:0]  read_free;
    reg  [3:0]  write_channel;
    reg  [6:0]  write_instant;
    reg  [15:0] write_sample;
    wire [3:0]  write_next = {4{sample_enable}} & (4'd1 << smp_antenna);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_here    <= 4'd0;
            read_free     <= 4'hF;
            write_channel <= 4'd0;
            write_instant <= 7'd0;
            write_sample  <= 16'd0;
        end else begin
            write_here    <= write_next;
            read_free     <= ~write_next;
            write_channel <= smp_channel;
            write_instant <= smp_instant[6:0];
            write_sample  <= {smp_i, smp_q};
        end
    end

    wire [8:0]  write_address = {write_channel, write_instant[6:2]};
    wire [63:0] write_data    = {4{write_sample}};
    wire [63:0] write_mask    = {{16{write_instant[1:0] == 2'd3}},
                                 {16{write_instant[1:0] == 2'd2}},
                                 {16{write_instant[1:0] == 2'd1}},
                                 {16{write_instant[1:0] == 2'd0}}};

    // ------------------------------------------------------------------------
    // Snapshot ports
    // ------------------------------------------------------------------------

    // The grant is a register that is set in every cycle without a write, so
    // it can also be asserted while no read is requested. A read takes place
    // only where the request meets it.
    wire [3:0]  read_here = snap_rd_req & read_free;

    assign snap_rd_gnt = read_free;

    assign snap0_men  = write_here[0] || read_here[0];
    assign snap0_wen  = write_here[0];
    assign snap0_ren  = read_here[0];
    assign snap0_addr = write_here[0] ? write_address : snap_rd_addr0;
    assign snap0_din  = write_data;
    assign snap0_bm   = write_mask;

    assign snap1_men  = write_here[1] || read_here[1];
    assign snap1_wen  = write_here[1];
    assign snap1_ren  = read_here[1];
    assign snap1_addr = write_here[1] ? write_address : snap_rd_addr1;
    assign snap1_din  = write_data;
    assign snap1_bm   = write_mask;

    assign snap2_men  = write_here[2] || read_here[2];
    assign snap2_wen  = write_here[2];
    assign snap2_ren  = read_here[2];
    assign snap2_addr = write_here[2] ? write_address : snap_rd_addr2;
    assign snap2_din  = write_data;
    assign snap2_bm   = write_mask;

    assign snap3_men  = write_here[3] || read_here[3];
    assign snap3_wen  = write_here[3];
    assign snap3_ren  = read_here[3];
    assign snap3_addr = write_here[3] ? write_address : snap_rd_addr3;
    assign snap3_din  = write_data;
    assign snap3_bm   = write_mask;

    assign snap_rd_data0 = snap0_dout;
    assign snap_rd_data1 = snap1_dout;
    assign snap_rd_data2 = snap2_dout;
    assign snap_rd_data3 = snap3_dout;

endmodule
