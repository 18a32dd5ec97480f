// ============================================================================
// pkt_parse.v    Receive packet decoder and sample issue
// ============================================================================

module pkt_parse (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart_n,

    // receive FIFO read side
    input  wire        rxf_valid,
    input  wire [15:0] rxf_data,
    input  wire        rxf_last,
    output wire        rxf_pop,

    // sample bus
    output reg         smp_valid,
    output reg  [1:0]  smp_antenna,
    output reg  [3:0]  smp_channel,
    output reg  [7:0]  smp_instant,
    output reg  [7:0]  smp_i,
    output reg  [7:0]  smp_q,
    output reg  [7:0]  instant,
    output reg         instant_tick,

    // configuration
    output reg         cfg_wr,
    output reg         cfg_rd,
    output reg  [7:0]  cfg_addr,
    output reg  [15:0] cfg_wdata,
    input  wire        read_pending,

    // error event
    output reg         ev_error,
    output reg  [7:0]  ev_error_code
);

    localparam [2:0] HEADER    = 3'd0;
    localparam [2:0] SAMPLE    = 3'd1;
    localparam [2:0] FILL      = 3'd2;
    localparam [2:0] WRITE     = 3'd3;
    localparam [2:0] DROP_LONG = 3'd4;
    localparam [2:0] DROP      = 3'd5;

    localparam [1:0] TYPE_SAMPLE = 2'b00;
    localparam [1:0] TYPE_WRITE  = 2'b01;
    localparam [1:0] TYPE_READ   = 2'b10;

    localparam [7:0] ERROR_SHORT    = 8'd1;
    localparam [7:0] ERROR_LONG     = 8'd2;
    localparam [7:0] ERROR_RESERVED = 8'd3;
    localparam [7:0] ERROR_NO_DATA  = 8'd4;
    localparam [7:0] ERROR_ADDRESS  = 8'd5;
    localparam [7:0] ERROR_BUSY     = 8'd6;

    reg  [2:0]  state;
    reg  [3:0]  channel;
    reg  [1:0]  antenna;
    reg  [1:0]  slot_wait;
    reg         word_valid;
    reg  [15:0] word_data;
    reg         word_last;

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    // The decode works on a registered copy of the FIFO head, because the
    // FIFO read mux sits in link_rx at the pads. The copy is refilled in the
    // cycle it is taken, so a word can still be decoded every cycle.
    wire ready;
    wire take;

    assign rxf_pop = rxf_valid & (~word_valid | ready);

    always @(posedge clk or negedge restart_n) begin
        if (!restart_n) begin
            word_valid <= 1'b0;
        end else if (rxf_pop) begin
            word_valid <= 1'b1;
        end else if (take) begin
            word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rxf_pop) begin
            word_data <= rxf_data;
            word_last <= rxf_last;
        end
    end

    // ------------------------------------------------------------------------
    // Take and sample slots
    // ------------------------------------------------------------------------

    // A take never depends on the word itself, which keeps the decode out of
    // the pop and empty-flag path.
    wire slot_free;
    wire sample_issue;
    wire header_take;

    assign slot_free    = (slot_wait == 2'd0);
    assign ready        = (state == SAMPLE) ? slot_free : (state != FILL);
    assign take         = word_valid & ready;
    assign sample_issue = (state == SAMPLE) ? take : ((state == FILL) & slot_free);
    assign header_take  = take & (state == HEADER);

    always @(posedge clk or negedge restart_n) begin
        if (!restart_n) begin
            slot_wait <= 2'd0;
        end else if (sample_issue) begin
            slot_wait <= 2'd2;
        end else if (!slot_free) begin
            slot_wait <= slot_wait - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    wire [1:0] header_type;
    wire       read_busy;
    wire       writable;

    assign header_type = word_data[15:14];
    assign read_busy   = read_pending | cfg_rd;
    assign writable    = (cfg_addr[7:4] == 4'd0) & (cfg_addr[3] | ((cfg_addr[2:0] != 3'd0) & (cfg_addr[2:0] <= 3'd5)));

    reg  [2:0] state_next;
    reg        error_next;
    reg  [7:0] error_code_next;
    reg        write_next;
    reg        read_next;

    always @(*) begin
        state_next      = state;
        error_next      = 1'b0;
        error_code_next = ERROR_SHORT;
        write_next      = 1'b0;
        read_next       = 1'b0;

        case (state)
            HEADER: begin
                if (take) begin
                    case (header_type)
                        TYPE_SAMPLE: begin
                            if (word_last) begin
                                state_next = FILL;
                                error_next = 1'b1;
                            end else begin
                                state_next = SAMPLE;
                            end
                        end
                        TYPE_WRITE: begin
                            if (word_last) begin
                                error_next      = 1'b1;
                                error_code_next = ERROR_NO_DATA;
                            end else begin
                                state_next = WRITE;
                            end
                        end
                        TYPE_READ: begin
                            if (read_busy) begin
                                error_next      = 1'b1;
                                error_code_next = ERROR_BUSY;
                            end else begin
                                read_next = 1'b1;
                            end
                            if (!word_last) begin
                                state_next = DROP_LONG;
                            end
                        end
                        default: begin
                            error_next      = 1'b1;
                            error_code_next = ERROR_RESERVED;
                            if (!word_last) begin
                                state_next = DROP;
                            end
                        end
                    endcase
                end
            end

            SAMPLE: begin
                if (take) begin
                    if (channel == 4'd15) begin
                        state_next = word_last ? HEADER : DROP_LONG;
                    end else if (word_last) begin
                        state_next = FILL;
                        error_next = 1'b1;
                    end
                end
            end

            FILL: begin
                if (slot_free & (channel == 4'd15)) begin
                    state_next = HEADER;
                end
            end

            WRITE: begin
                if (take) begin
                    if (writable) begin
                        write_next = 1'b1;
                    end else begin
                        error_next      = 1'b1;
                        error_code_next = ERROR_ADDRESS;
                    end
                    state_next = word_last ? HEADER : DROP_LONG;
                end
            end

            DROP_LONG: begin
                if (take) begin
                    error_next      = 1'b1;
                    error_code_next = ERROR_LONG;
                    state_next      = word_last ? HEADER : DROP;
                end
            end

            default: begin
                if (take & word_last) begin
                    state_next = HEADER;
                end
            end
        endcase
    end

    always @(posedge clk or negedge restart_n) begin
        if (!restart_n) begin
            state         <= HEADER;
            channel       <= 4'd0;
            antenna       <= 2'd0;
            cfg_addr      <= 8'd0;
            cfg_wr        <= 1'b0;
            cfg_rd        <= 1'b0;
            ev_error      <= 1'b0;
            ev_error_code <= 8'd0;
        end else begin
            state         <= state_next;
            cfg_wr        <= write_next;
            cfg_rd        <= read_next;
            ev_error      <= error_next;
            ev_error_code <= error_code_next;
            if (header_take) begin
                channel  <= 4'd0;
                antenna  <= word_data[13:12];
                cfg_addr <= word_data[7:0];
            end else if (sample_issue) begin
                channel <= channel + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        cfg_wdata <= word_data;
    end

    // ------------------------------------------------------------------------
    // Instant index
    // ------------------------------------------------------------------------

    // The index starts at 255, so the samples of the first instant carry 0.
    wire instant_advance;

    assign instant_advance = header_take & (header_type == TYPE_SAMPLE) & (word_data[13:12] == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            instant      <= 8'hFF;
            instant_tick <= 1'b0;
        end else begin
            instant_tick <= instant_advance;
            if (instant_advance) begin
                instant <= instant + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample bus
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge restart_n) begin
        if (!restart_n) begin
            smp_valid <= 1'b0;
        end else begin
            smp_valid <= sample_issue;
        end
    end

    // Filled channels of a short packet carry (0, 0).
    always @(posedge clk) begin
        smp_antenna <= antenna;
        smp_channel <= channel;
        smp_instant <= instant;
        if (state == FILL) begin
            smp_i <= 8'd0;
            smp_q <= 8'd0;
        end else begin
            smp_i <= word_data[15:8];
            smp_q <= word_data[7:0];
        end
    end

endmodule
