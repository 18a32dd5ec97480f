// ============================================================================
// mbist.v    March C- controller for the eight SRAMs
// ============================================================================

module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mbist_enable,

    // snap0 BIST port
    output wire        snap0_bist_en,
    output wire        snap0_bist_men,
    output wire        snap0_bist_wen,
    output wire        snap0_bist_ren,
    output wire [8:0]  snap0_bist_addr,
    output wire [63:0] snap0_bist_din,
    output wire [63:0] snap0_bist_bm,
    input  wire [63:0] snap0_dout,

    // snap1 BIST port
    output wire        snap1_bist_en,
    output wire        snap1_bist_men,
    output wire        snap1_bist_wen,
    output wire        snap1_bist_ren,
    output wire [8:0]  snap1_bist_addr,
    output wire [63:0] snap1_bist_din,
    output wire [63:0] snap1_bist_bm,
    input  wire [63:0] snap1_dout,

    // snap2 BIST port
    output wire        snap2_bist_en,
    output wire        snap2_bist_men,
    output wire        snap2_bist_wen,
    output wire        snap2_bist_ren,
    output wire [8:0]  snap2_bist_addr,
    output wire [63:0] snap2_bist_din,
    output wire [63:0] snap2_bist_bm,
    input  wire [63:0] snap2_dout,

    // snap3 BIST port
    output wire        snap3_bist_en,
    output wire        snap3_bist_men,
    output wire        snap3_bist_wen,
    output wire        snap3_bist_ren,
    output wire [8:0]  snap3_bist_addr,
    output wire [63:0] snap3_bist_din,
    output wire [63:0] snap3_bist_bm,
    input  wire [63:0] snap3_dout,

    // dly0 BIST port
    output wire        dly0_bist_en,
    output wire        dly0_bist_men,
    output wire        dly0_bist_wen,
    output wire        dly0_bist_ren,
    output wire [8:0]  dly0_bist_addr,
    output wire [63:0] dly0_bist_din,
    output wire [63:0] dly0_bist_bm,
    input  wire [63:0] dly0_dout,

    // dly1 BIST port
    output wire        dly1_bist_en,
    output wire        dly1_bist_men,
    output wire        dly1_bist_wen,
    output wire        dly1_bist_ren,
    output wire [8:0]  dly1_bist_addr,
    output wire [63:0] dly1_bist_din,
    output wire [63:0] dly1_bist_bm,
    input  wire [63:0] dly1_dout,

    // hist0 BIST port
    output wire        hist0_bist_en,
    output wire        hist0_bist_men,
    output wire        hist0_bist_wen,
    output wire        hist0_bist_ren,
    output wire [8:0]  hist0_bist_addr,
    output wire [31:0] hist0_bist_din,
    output wire [31:0] hist0_bist_bm,
    input  wire [31:0] hist0_dout,

    // hist1 BIST port
    output wire        hist1_bist_en,
    output wire        hist1_bist_men,
    output wire        hist1_bist_wen,
    output wire        hist1_bist_ren,
    output wire [8:0]  hist1_bist_addr,
    output wire [31:0] hist1_bist_din,
    output wire [31:0] hist1_bist_bm,
    input  wire [31:0] hist1_dout,
    output wire        mbist_done,
    output wire [7:0]  mbist_fail
);

    // ------------------------------------------------------------------------
    // March C- elements
    // ------------------------------------------------------------------------

    localparam [2:0] ELEMENT_UP_W0      = 3'd0;
    localparam [2:0] ELEMENT_UP_R0_W1   = 3'd1;
    localparam [2:0] ELEMENT_UP_R1_W0   = 3'd2;
    localparam [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
    localparam [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
    localparam [2:0] ELEMENT_UP_R0      = 3'd5;

    // Covers the command register, the collar register, the macro and the
    // wrapper read register, plus one cycle so that every fail flag is
    // settled before done rises in the tck domain.
    localparam [2:0] DRAIN_CYCLES       = 3'd6;

    wire        enable_sync;
    reg         enable_last;
    wire        start;

    reg         running;
    reg  [2:0]  element;
    reg  [8:0]  count;
    reg         phase;
    reg  [2:0]  drain;
    reg         done;

    wire        single_op;
    wire        last_op;
    wire        last_address;
    wire        descending;
    wire        read_op;
    wire        read_value;
    wire        write_value;

    reg         command_enable;
    reg         command_access;
    reg         command_write;
    reg         command_read;
    reg  [8:0]  command_address;
    reg         command_value;
    reg         command_clear;

    // ------------------------------------------------------------------------
    // Enable into the core clock
    // ------------------------------------------------------------------------

    camden_sync u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_enable),
        .q     (enable_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_last <= 1'b0;
        end else begin
            enable_last <= enable_sync;
        end
    end

    assign start = enable_sync & ~enable_last;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    assign single_op    = (element == ELEMENT_UP_W0) | (element == ELEMENT_UP_R0);
    assign last_op      = single_op | phase;
    assign last_address = (count == 9'd511);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= ELEMENT_UP_W0;
            count   <= 9'd0;
            phase   <= 1'b0;
            drain   <= 3'd0;
            done    <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            element <= ELEMENT_UP_W0;
            count   <= 9'd0;
            phase   <= 1'b0;
            drain   <= 3'd0;
            done    <= 1'b0;
        end else if (!enable_sync) begin
            running <= 1'b0;
            drain   <= 3'd0;
        end else if (running) begin
            if (!last_op) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                count <= count + 9'd1;
                if (last_address) begin
                    if (element == ELEMENT_UP_R0) begin
                        running <= 1'b0;
                        drain   <= DRAIN_CYCLES;
                    end else begin
                        element <= element + 3'd1;
                    end
                end
            end
        end else if (drain != 3'd0) begin
            drain <= drain - 3'd1;
            if (drain == 3'd1) begin
                done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command to the collars
    // ------------------------------------------------------------------------

    assign descending  = (element == ELEMENT_DOWN_R0_W1) | (element == ELEMENT_DOWN_R1_W0);
    assign read_op     = ~phase & (element != ELEMENT_UP_W0);
    assign read_value  = (element == ELEMENT_UP_R1_W0) | (element == ELEMENT_DOWN_R1_W0);
    assign write_value = (element == ELEMENT_UP_R0_W1) | (element == ELEMENT_DOWN_R0_W1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_enable <= 1'b0;
            command_access <= 1'b0;
            command_write  <= 1'b0;
            command_read   <= 1'b0;
            command_clear  <= 1'b0;
        end else begin
            command_enable <= enable_sync;
            command_access <= running & enable_sync;
            command_write  <= running & ~read_op;
            command_read   <= running & read_op;
            command_clear  <= start;
        end
    end

    always @(posedge clk) begin
        command_address <= descending ? ~count : count;
        command_value   <= read_op ? read_value : write_value;
    end

    assign mbist_done = done;

    // ------------------------------------------------------------------------
    // Collars, one beside each macro
    // ------------------------------------------------------------------------

    mbist_collar #(
        .WIDTH (64)
    ) u_collar_snap0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (snap0_bist_en),
        .bist_men     (snap0_bist_men),
        .bist_wen     (snap0_bist_wen),
        .bist_ren     (snap0_bist_ren),
        .bist_addr    (snap0_bist_addr),
        .bist_din     (snap0_bist_din),
        .bist_bm      (snap0_bist_bm),
        .dout         (snap0_dout),
        .fail         (mbist_fail[0])
    );

    mbist_collar #(
        .WIDTH (64)
    ) u_collar_snap1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (snap1_bist_en),
        .bist_men     (snap1_bist_men),
        .bist_wen     (snap1_bist_wen),
        .bist_ren     (snap1_bist_ren),
        .bist_addr    (snap1_bist_addr),
        .bist_din     (snap1_bist_din),
        .bist_bm      (snap1_bist_bm),
        .dout         (snap1_dout),
        .fail         (mbist_fail[1])
    );

    mbist_collar #(
        .WIDTH (64)
    ) u_collar_snap2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (snap2_bist_en),
        .bist_men     (snap2_bist_men),
        .bist_wen     (snap2_bist_wen),
        .bist_ren     (snap2_bist_ren),
        .bist_addr    (snap2_bist_addr),
        .bist_din     (snap2_bist_din),
        .bist_bm      (snap2_bist_bm),
        .dout         (snap2_dout),
        .fail         (mbist_fail[2])
    );

    mbist_collar #(
        .WIDTH (64)
    ) u_collar_snap3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (snap3_bist_en),
        .bist_men     (snap3_bist_men),
        .bist_wen     (snap3_bist_wen),
        .bist_ren     (snap3_bist_ren),
        .bist_addr    (snap3_bist_addr),
        .bist_din     (snap3_bist_din),
        .bist_bm      (snap3_bist_bm),
        .dout         (snap3_dout),
        .fail         (mbist_fail[3])
    );

    mbist_collar #(
        .WIDTH (64)
    ) u_collar_dly0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (dly0_bist_en),
        .bist_men     (dly0_bist_men),
        .bist_wen     (dly0_bist_wen),
        .bist_ren     (dly0_bist_ren),
        .bist_addr    (dly0_bist_addr),
        .bist_din     (dly0_bist_din),
        .bist_bm      (dly0_bist_bm),
        .dout         (dly0_dout),
        .fail         (mbist_fail[4])
    );

    mbist_collar #(
        .WIDTH (64)
    ) u_collar_dly1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (dly1_bist_en),
        .bist_men     (dly1_bist_men),
        .bist_wen     (dly1_bist_wen),
        .bist_ren     (dly1_bist_ren),
        .bist_addr    (dly1_bist_addr),
        .bist_din     (dly1_bist_din),
        .bist_bm      (dly1_bist_bm),
        .dout         (dly1_dout),
        .fail         (mbist_fail[5])
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar_hist0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (hist0_bist_en),
        .bist_men     (hist0_bist_men),
        .bist_wen     (hist0_bist_wen),
        .bist_ren     (hist0_bist_ren),
        .bist_addr    (hist0_bist_addr),
        .bist_din     (hist0_bist_din),
        .bist_bm      (hist0_bist_bm),
        .dout         (hist0_dout),
        .fail         (mbist_fail[6])
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar_hist1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (command_enable),
        .test_access  (command_access),
        .test_write   (command_write),
        .test_read    (command_read),
        .test_address (command_address),
        .test_value   (command_value),
        .test_clear   (command_clear),
        .bist_en      (hist1_bist_en),
        .bist_men     (hist1_bist_men),
        .bist_wen     (hist1_bist_wen),
        .bist_ren     (hist1_bist_ren),
        .bist_addr    (hist1_bist_addr),
        .bist_din     (hist1_bist_din),
        .bist_bm      (hist1_bist_bm),
        .dout         (hist1_dout),
        .fail         (mbist_fail[7])
    );

endmodule
