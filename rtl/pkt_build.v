// ============================================================================
// pkt_build.v    Transmit packets for responses, events and soft bits
// ============================================================================

module pkt_build (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart_n,
    input  wire        scan_en,

    // soft bits
    input  wire        soft_valid,
    input  wire [3:0]  soft_channel,
    input  wire [7:0]  soft_index,
    input  wire [14:0] soft_bits,

    // register reads
    input  wire        cfg_rd,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_rdata,
    input  wire        cfg_unknown,
    output reg         read_pending,

    // events
    input  wire        ev_frozen,
    input  wire [3:0]  ev_frozen_channel,
    input  wire [15:0] ev_frozen_cycles,
    input  wire        ev_frozen_queued,
    input  wire        ev_overrun,
    input  wire [3:0]  ev_overrun_channel,
    input  wire        ev_overrun_stale,
    input  wire [7:0]  ev_overrun_lost,
    input  wire        ev_error,
    input  wire [7:0]  ev_error_code,

    // transmit FIFO write side
    output reg         txf_write,
    output reg  [15:0] txf_data,
    output reg         txf_last,
    input  wire [5:0]  txf_free,

    // counter pulses
    output reg         soft_dropped,
    output reg  [1:0]  events_lost
);

    localparam [1:0] TYPE_SOFT     = 2'b00;
    localparam [1:0] TYPE_RESPONSE = 2'b01;
    localparam [1:0] TYPE_EVENT    = 2'b10;

    localparam [1:0] EVENT_FROZEN  = 2'd0;
    localparam [1:0] EVENT_OVERRUN = 2'd1;
    localparam [1:0] EVENT_ERROR   = 2'd2;

    // ------------------------------------------------------------------------
    // Room and arbitration
    // ------------------------------------------------------------------------

    // txf_free does not yet count the word on txf_write in this cycle. Two
    // words are always left for the response, so events and soft bits need
    // four.
    reg  pending;
    reg  response_ready;
    wire fits_two;
    wire fits_four;
    wire idle;
    wire event_waiting;
    wire soft_waiting;
    wire choose_response;
    wire choose_event;
    wire soft_turn;
    wire choose_soft;
    wire drop_soft;
    wire choose_any;

    assign fits_two  = (txf_free >= (txf_write ? 6'd3 : 6'd2));
    assign fits_four = (txf_free >= (txf_write ? 6'd5 : 6'd4));
    assign idle      = ~pending;

    assign choose_response = idle & response_ready & fits_two;
    assign choose_event    = idle & ~choose_response & event_waiting & fits_four;
    assign soft_turn       = idle & ~choose_response & ~choose_event & soft_waiting;
    assign choose_soft     = soft_turn & fits_four;
    assign drop_soft       = soft_turn & ~fits_four;
    assign choose_any      = choose_response | choose_event | choose_soft;

    // ------------------------------------------------------------------------
    // Read response
    // ------------------------------------------------------------------------

    reg        response_capture;
    reg [7:0]  response_addr;
    reg [15:0] response_data;
    reg        response_unknown;

    always @(posedge clk or negedge restart_n) begin
        if (!restart_n) begin
            read_pending     <= 1'b0;
            response_capture <= 1'b0;
            response_ready   <= 1'b0;
        end else begin
            response_capture <= cfg_rd;
            if (cfg_rd) begin
                read_pending <= 1'b1;
            end else if (choose_response) begin
                read_pending <= 1'b0;
            end
            if (response_capture) begin
                response_ready <= 1'b1;
            end else if (choose_response) begin
                response_ready <= 1'b0;
            end
        end
    end

    wire address_clk;
    wire value_clk;

    camden_clock_gate u_gate_address (
        .clk     (clk),
        .enable  (cfg_rd),
        .scan_en (scan_en),
        .gclk    (address_clk)
    );

    camden_clock_gate u_gate_value (
        .clk     (clk),
        .enable  (response_capture),
        .scan_en (scan_en),
        .gclk    (value_clk)
    );

    always @(posedge address_clk) begin
        response_addr <= cfg_addr;
    end

    always @(posedge value_clk) begin
        response_data    <= cfg_rdata;
        response_unknown <= cfg_unknown;
    end

    wire [15:0] response_header;

    assign response_header = {TYPE_RESPONSE, response_unknown, 5'd0, response_addr};

    // ------------------------------------------------------------------------
    // Event input registers
    // ------------------------------------------------------------------------

    reg        frozen_valid;
    reg [3:0]  frozen_channel;
    reg [15:0] frozen_value;
    reg        overrun_valid;
    reg [3:0]  overrun_channel;
    reg        overrun_stale;
    reg [7:0]  overrun_lost;
    reg        error_valid;
    reg [7:0]  error_code;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frozen_valid  <= 1'b0;
            overrun_valid <= 1'b0;
            error_valid   <= 1'b0;
        end else begin
            frozen_valid  <= ev_frozen;
            overrun_valid <= ev_overrun;
            error_valid   <= ev_error;
        end
    end

    always @(posedge clk) begin
        frozen_channel  <= ev_frozen_channel;
        frozen_value    <= {ev_frozen_queued, ev_frozen_cycles[14:0]};
        overrun_channel <= ev_overrun_channel;
        overrun_stale   <= ev_overrun_stale;
        overrun_lost    <= ev_overrun_lost;
        error_code      <= ev_error_code;
    end

    // ------------------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------------------

    // Entries are {channel, code, value}. Events of one cycle enter together
    // in the order frozen, overrun, error, and those beyond the free entries
    // are lost.
    wire [21:0] frozen_entry;
    wire [21:0] overrun_entry;
    wire [21:0] error_entry;

    assign frozen_entry  = {frozen_channel, EVENT_FROZEN, frozen_value};
    assign overrun_entry = {overrun_channel, EVENT_OVERRUN, overrun_stale, 7'd0, overrun_lost};
    assign error_entry   = {4'd0, EVENT_ERROR, 8'd0, error_code};

    reg  [1:0] event_head;
    reg  [2:0] event_count;
    wire [1:0] event_tail;
    wire [2:0] event_room;
    wire [1:0] overrun_rank;
    wire [1:0] error_rank;
    wire       frozen_fits;
    wire       overrun_fits;
    wire       error_fits;
    wire [2:0] event_accepted;
    wire [1:0] event_dropped;

    assign event_tail    = event_head + event_count[1:0];
    assign event_room    = 3'd4 - event_count;
    assign overrun_rank  = {1'b0, frozen_valid};
    assign error_rank    = {1'b0, frozen_valid} + {1'b0, overrun_valid};
    assign frozen_fits   = frozen_valid & (event_room != 3'd0);
    assign overrun_fits  = overrun_valid & ({1'b0, overrun_rank} < event_room);
    assign error_fits    = error_valid & ({1'b0, error_rank} < event_room);
    assign event_waiting = (event_count != 3'd0);

    assign event_accepted = {2'd0, frozen_fits} + {2'd0, overrun_fits} + {2'd0, error_fits};
    assign event_dropped  = {1'b0, frozen_valid & ~frozen_fits} + {1'b0, overrun_valid & ~overrun_fits} + {1'b0, error_valid & ~error_fits};

    wire [4*22-1:0] event_storage;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_event
            localparam [1:0] SLOT = index;

            wire [1:0]  offset;
            wire        take_frozen;
            wire        take_overrun;
            wire        take_error;
            wire        entry_clk;
            reg  [21:0] entry;

            assign offset       = SLOT - event_tail;
            assign take_frozen  = frozen_fits & (offset == 2'd0);
            assign take_overrun = overrun_fits & (offset == overrun_rank);
            assign take_error   = error_fits & (offset == error_rank);

            camden_clock_gate u_gate (
                .clk     (clk),
                .enable  (take_frozen | take_overrun | take_error),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (take_frozen) begin
                    entry <= frozen_entry;
                end else if (take_overrun) begin
                    entry <= overrun_entry;
                end else begin
                    entry <= error_entry;
                end
            end

            assign event_storage[index*22 +: 22] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_head  <= 2'd0;
            event_count <= 3'd0;
        end else begin
            event_head  <= event_head + {1'b0, choose_event};
            event_count <= event_count + event_accepted - {2'd0, choose_event};
        end
    end

    wire [21:0] event_first;
    wire [15:0] event_header;

    assign event_first  = event_storage[event_head*22 +: 22];
    assign event_header = {TYPE_EVENT, event_first[21:16], 8'd0};

    // ------------------------------------------------------------------------
    // Soft-bit queue
    // ------------------------------------------------------------------------

    // Two entries of {channel, symbol, soft bits}. A packet that arrives
    // with both taken and none leaving is dropped.
    reg        soft_head;
    reg  [1:0] soft_count;
    wire       soft_leave;
    wire       soft_accept;
    wire       soft_tail;
    wire       soft_refused;

    assign soft_waiting = (soft_count != 2'd0);
    assign soft_leave   = choose_soft | drop_soft;
    assign soft_accept  = soft_valid & ((soft_count != 2'd2) | soft_leave);
    assign soft_refused = soft_valid & ~soft_accept;
    assign soft_tail    = soft_head ^ soft_count[0];

    wire [2*27-1:0] soft_storage;

    generate
        for (index = 0; index < 2; index = index + 1) begin : gen_soft
            localparam SLOT = index;

            wire        entry_clk;
            reg  [26:0] entry;

            camden_clock_gate u_gate (
                .clk     (clk),
                .enable  (soft_accept & (soft_tail == SLOT[0])),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {soft_channel, soft_index, soft_bits};
            end

            assign soft_storage[index*27 +: 27] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_head    <= 1'b0;
            soft_count   <= 2'd0;
            soft_dropped <= 1'b0;
            events_lost  <= 2'd0;
        end else begin
            soft_head    <= soft_head ^ soft_leave;
            soft_count   <= soft_count + {1'b0, soft_accept} - {1'b0, soft_leave};
            soft_dropped <= drop_soft | soft_refused;
            events_lost  <= event_dropped;
        end
    end

    wire [26:0] soft_first;
    wire [15:0] soft_header;

    assign soft_first  = soft_head ? soft_storage[53:27] : soft_storage[26:0];
    assign soft_header = {TYPE_SOFT, soft_first[26:23], 2'd0, soft_first[22:15]};

    // ------------------------------------------------------------------------
    // Transmit FIFO writer
    // ------------------------------------------------------------------------

    // The header goes out in the cycle after the choice and the second word
    // right behind it, so two packets never interleave.
    reg  [15:0] pending_data;
    reg  [15:0] header;
    reg  [15:0] second;

    always @(*) begin
        if (choose_response) begin
            header = response_header;
            second = response_data;
        end else if (choose_event) begin
            header = event_header;
            second = event_first[15:0];
        end else begin
            header = soft_header;
            second = {1'b0, soft_first[14:0]};
        end
    end

    always @(posedge clk or negedge restart_n) begin
        if (!restart_n) begin
            pending   <= 1'b0;
            txf_write <= 1'b0;
            txf_last  <= 1'b0;
        end else begin
            pending   <= idle & choose_any;
            txf_write <= pending | choose_any;
            txf_last  <= pending;
        end
    end

    always @(posedge clk) begin
        pending_data <= second;
        txf_data     <= pending ? pending_data : header;
    end

endmodule
