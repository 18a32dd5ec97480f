// ============================================================================
// cfg_regs.v    Control, status and counter registers
// ============================================================================

module cfg_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // configuration access
    input  wire        cfg_wr,
    input  wire        cfg_rd,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output reg  [15:0] cfg_rdata,
    output reg         cfg_unknown,

    // control fields
    output wire        cfg_enable,
    output wire [4:0]  cfg_threshold,
    output wire [2:0]  cfg_step,
    output wire [2:0]  cfg_passes,
    output wire [7:0]  cfg_burst_len,

    // status and counter inputs
    input  wire        rx_overflow,
    input  wire        job_take,
    input  wire        ev_overrun,
    input  wire [7:0]  ev_overrun_lost,
    input  wire        soft_dropped,
    input  wire        ev_error,
    input  wire [1:0]  events_lost,
    input  wire [4:0]  queue_max,
    input  wire        ev_frozen,
    input  wire [15:0] ev_frozen_cycles
);

    localparam [7:0] ADDR_ID           = 8'h00;
    localparam [7:0] ADDR_CONTROL      = 8'h01;
    localparam [7:0] ADDR_THRESHOLD    = 8'h02;
    localparam [7:0] ADDR_STEP         = 8'h03;
    localparam [7:0] ADDR_PASSES       = 8'h04;
    localparam [7:0] ADDR_BURST_LEN    = 8'h05;
    localparam [7:0] ADDR_STATUS       = 8'h06;
    localparam [7:0] ADDR_BURSTS       = 8'h08;
    localparam [7:0] ADDR_OVERRUNS     = 8'h09;
    localparam [7:0] ADDR_LOST_SYMBOLS = 8'h0A;
    localparam [7:0] ADDR_SOFT_DROPPED = 8'h0B;
    localparam [7:0] ADDR_ERRORS       = 8'h0C;
    localparam [7:0] ADDR_EVENTS_LOST  = 8'h0D;
    localparam [7:0] ADDR_QUEUE_MAX    = 8'h0E;
    localparam [7:0] ADDR_TRAIN_MAX    = 8'h0F;

    localparam [15:0] ID_VALUE = 16'hCD02;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    reg       control;
    reg [4:0] threshold;
    reg [2:0] step;
    reg [2:0] passes;
    reg [7:0] burst_len;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control   <= 1'b1;
            threshold <= 5'd14;
            step      <= 3'd1;
            passes    <= 3'd3;
            burst_len <= 8'd32;
        end else if (cfg_wr) begin
            if (cfg_addr == ADDR_CONTROL) begin
                control <= cfg_wdata[0];
            end
            if (cfg_addr == ADDR_THRESHOLD) begin
                threshold <= cfg_wdata[4:0];
            end
            if (cfg_addr == ADDR_STEP) begin
                step <= cfg_wdata[2:0];
            end
            if (cfg_addr == ADDR_PASSES) begin
                passes <= cfg_wdata[2:0];
            end
            if (cfg_addr == ADDR_BURST_LEN) begin
                burst_len <= cfg_wdata[7:0];
            end
        end
    end

    // effective values
    assign cfg_enable    = control;
    assign cfg_threshold = (threshold == 5'd0) ? 5'd1 : threshold;
    assign cfg_step      = step;
    assign cfg_passes    = (passes == 3'd0) ? 3'd1 : passes;
    assign cfg_burst_len = (burst_len == 8'd0) ? 8'd1 : burst_len;

    // ------------------------------------------------------------------------
    // Counters, one gated bank each
    // ------------------------------------------------------------------------

    // A bank is clocked only in a cycle with a write or an increment, and a
    // write wins, so a write and an increment together leave zero.
    wire clear_bursts;
    wire clear_overruns;
    wire clear_lost;
    wire clear_dropped;
    wire clear_errors;
    wire clear_events;
    wire clear_queue;
    wire clear_train;

    assign clear_bursts   = cfg_wr & (cfg_addr == ADDR_BURSTS);
    assign clear_overruns = cfg_wr & (cfg_addr == ADDR_OVERRUNS);
    assign clear_lost     = cfg_wr & (cfg_addr == ADDR_LOST_SYMBOLS);
    assign clear_dropped  = cfg_wr & (cfg_addr == ADDR_SOFT_DROPPED);
    assign clear_errors   = cfg_wr & (cfg_addr == ADDR_ERRORS);
    assign clear_events   = cfg_wr & (cfg_addr == ADDR_EVENTS_LOST);
    assign clear_queue    = cfg_wr & (cfg_addr == ADDR_QUEUE_MAX);
    assign clear_train    = cfg_wr & (cfg_addr == ADDR_TRAIN_MAX);

    reg  [15:0] bursts;
    reg  [15:0] overruns;
    reg  [15:0] lost_symbols;
    reg  [15:0] soft_drops;
    reg  [15:0] errors;
    reg  [15:0] events_lost_count;
    reg  [4:0]  queue_longest;
    reg  [14:0] train_longest;

    wire [16:0] lost_sum;
    wire [16:0] events_sum;

    assign lost_sum   = {1'b0, lost_symbols} + {9'd0, ev_overrun_lost};
    assign events_sum = {1'b0, events_lost_count} + {15'd0, events_lost};

    wire bursts_load;
    wire overruns_load;
    wire lost_load;
    wire dropped_load;
    wire errors_load;
    wire events_load;
    wire queue_load;
    wire train_load;

    assign bursts_load   = clear_bursts   | (job_take & (bursts != 16'hFFFF));
    assign overruns_load = clear_overruns | (ev_overrun & (overruns != 16'hFFFF));
    assign lost_load     = clear_lost     | ev_overrun;
    assign dropped_load  = clear_dropped  | (soft_dropped & (soft_drops != 16'hFFFF));
    assign errors_load   = clear_errors   | (ev_error & (errors != 16'hFFFF));
    assign events_load   = clear_events   | (events_lost != 2'd0);
    assign queue_load    = clear_queue    | (queue_max > queue_longest);
    assign train_load    = clear_train    | (ev_frozen & (ev_frozen_cycles[14:0] > train_longest));

    wire bursts_clk;
    wire overruns_clk;
    wire lost_clk;
    wire dropped_clk;
    wire errors_clk;
    wire events_clk;
    wire queue_clk;
    wire train_clk;

    camden_clock_gate u_gate_bursts (
        .clk     (clk),
        .enable  (bursts_load),
        .scan_en (scan_en),
        .gclk    (bursts_clk)
    );

    camden_clock_gate u_gate_overruns (
        .clk     (clk),
        .enable  (overruns_load),
        .scan_en (scan_en),
        .gclk    (overruns_clk)
    );

    camden_clock_gate u_gate_lost (
        .clk     (clk),
        .enable  (lost_load),
        .scan_en (scan_en),
        .gclk    (lost_clk)
    );

    camden_clock_gate u_gate_dropped (
        .clk     (clk),
        .enable  (dropped_load),
        .scan_en (scan_en),
        .gclk    (dropped_clk)
    );

    camden_clock_gate u_gate_errors (
        .clk     (clk),
        .enable  (errors_load),
        .scan_en (scan_en),
        .gclk    (errors_clk)
    );

    camden_clock_gate u_gate_events (
        .clk     (clk),
        .enable  (events_load),
        .scan_en (scan_en),
        .gclk    (events_clk)
    );

    camden_clock_gate u_gate_queue (
        .clk     (clk),
        .enable  (queue_load),
        .scan_en (scan_en),
        .gclk    (queue_clk)
    );

    camden_clock_gate u_gate_train (
        .clk     (clk),
        .enable  (train_load),
        .scan_en (scan_en),
        .gclk    (train_clk)
    );

    always @(posedge bursts_clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts <= 16'd0;
        end else if (clear_bursts) begin
            bursts <= 16'd0;
        end else begin
            bursts <= bursts + 16'd1;
        end
    end

    always @(posedge overruns_clk or negedge rst_n) begin
        if (!rst_n) begin
            overruns <= 16'd0;
        end else if (clear_overruns) begin
            overruns <= 16'd0;
        end else begin
            overruns <= overruns + 16'd1;
        end
    end

    always @(posedge lost_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_symbols <= 16'd0;
        end else if (clear_lost) begin
            lost_symbols <= 16'd0;
        end else begin
            lost_symbols <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
        end
    end

    always @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_drops <= 16'd0;
        end else if (clear_dropped) begin
            soft_drops <= 16'd0;
        end else begin
            soft_drops <= soft_drops + 16'd1;
        end
    end

    always @(posedge errors_clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= 16'd0;
        end else if (clear_errors) begin
            errors <= 16'd0;
        end else begin
            errors <= errors + 16'd1;
        end
    end

    always @(posedge events_clk or negedge rst_n) begin
        if (!rst_n) begin
            events_lost_count <= 16'd0;
        end else if (clear_events) begin
            events_lost_count <= 16'd0;
        end else begin
            events_lost_count <= events_sum[16] ? 16'hFFFF : events_sum[15:0];
        end
    end

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_longest <= 5'd0;
        end else if (clear_queue) begin
            queue_longest <= 5'd0;
        end else begin
            queue_longest <= queue_max;
        end
    end

    always @(posedge train_clk or negedge rst_n) begin
        if (!rst_n) begin
            train_longest <= 15'd0;
        end else if (clear_train) begin
            train_longest <= 15'd0;
        end else begin
            train_longest <= ev_frozen_cycles[14:0];
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // The value is taken from the cycle of cfg_rd, before any increment in
    // that cycle lands.
    reg [15:0] read_value;
    reg        read_unknown;

    always @(*) begin
        read_value   = 16'd0;
        read_unknown = 1'b0;
        case (cfg_addr)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CONTROL:      read_value = {15'd0, control};
            ADDR_THRESHOLD:    read_value = {11'd0, threshold};
            ADDR_STEP:         read_value = {13'd0, step};
            ADDR_PASSES:       read_value = {13'd0, passes};
            ADDR_BURST_LEN:    read_value = {8'd0, burst_len};
            ADDR_STATUS:       read_value = {15'd0, rx_overflow};
            ADDR_BURSTS:       read_value = bursts;
            ADDR_OVERRUNS:     read_value = overruns;
            ADDR_LOST_SYMBOLS: read_value = lost_symbols;
            ADDR_SOFT_DROPPED: read_value = soft_drops;
            ADDR_ERRORS:       read_value = errors;
            ADDR_EVENTS_LOST:  read_value = events_lost_count;
            ADDR_QUEUE_MAX:    read_value = {11'd0, queue_longest};
            ADDR_TRAIN_MAX:    read_value = {1'b0, train_longest};
            default:           read_unknown = 1'b1;
        endcase
    end

    wire read_clk;

    camden_clock_gate u_gate_read (
        .clk     (clk),
        .enable  (cfg_rd),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata   <= 16'd0;
            cfg_unknown <= 1'b0;
        end else begin
            cfg_rdata   <= read_value;
            cfg_unknown <= read_unknown;
        end
    end

endmodule
