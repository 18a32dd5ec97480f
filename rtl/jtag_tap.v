// ============================================================================
// jtag_tap.v    IEEE 1149.1 test access port
// ============================================================================

module jtag_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output wire       tdo,
    output wire       tdo_enable,

    output wire       test_mode,
    output wire       mbist_enable,
    input  wire       mbist_done,
    input  wire [7:0] mbist_fail
);

    // ------------------------------------------------------------------------
    // Controller states and instruction codes
    // ------------------------------------------------------------------------

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] IDCODE           = 4'b0001;
    localparam [3:0] SCAN_MODE        = 4'b0010;
    localparam [3:0] MBIST_RUN        = 4'b0011;
    localparam [3:0] MBIST_STATUS     = 4'b0100;

    localparam [31:0] IDCODE_VALUE    = 32'h1C4D0FFF;

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg  [3:0]  instruction_shift;
    reg  [3:0]  instruction;
    reg  [31:0] data_shift;
    reg         tdo_q;
    reg         tdo_enable_q;
    reg         test_mode_q;
    reg         mbist_enable_q;

    wire        done_sync;
    wire [7:0]  fail_sync;

    // ------------------------------------------------------------------------
    // MBIST results into tck
    // ------------------------------------------------------------------------

    camden_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : fail_sync_bit
            camden_sync u_fail_sync (
                .clk   (tck),
                .rst_n (trst_n),
                .d     (mbist_fail[index]),
                .q     (fail_sync[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // TAP controller
    // ------------------------------------------------------------------------

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= IDCODE;
        end else if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // The instruction and the data registers update on the rising edge that
    // leaves the update state, half a cycle after the standard falling edge.
    // No capture can come before that edge, so the behaviour at the pins is
    // the same.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // One shift register serves every data register. Its length follows the
    // instruction, and bit 0 is always the one next to tdo.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       data_shift <= IDCODE_VALUE;
                SCAN_MODE:    data_shift <= {31'd0, test_mode_q};
                MBIST_RUN:    data_shift <= {31'd0, mbist_enable_q};
                MBIST_STATUS: data_shift <= {23'd0, fail_sync, done_sync};
                default:      data_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       data_shift <= {tdi, data_shift[31:1]};
                MBIST_STATUS: data_shift <= {23'd0, tdi, data_shift[8:1]};
                default:      data_shift <= {31'd0, tdi};
            endcase
        end
    end

    // test mode and MBIST enable
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_mode_q    <= 1'b0;
            mbist_enable_q <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode_q    <= 1'b0;
            mbist_enable_q <= 1'b0;
        end else if (state == UPDATE_DR) begin
            if (instruction == SCAN_MODE) begin
                test_mode_q <= data_shift[0];
            end
            if (instruction == MBIST_RUN) begin
                mbist_enable_q <= data_shift[0];
            end
        end
    end

    assign test_mode    = test_mode_q;
    assign mbist_enable = mbist_enable_q;

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q        <= 1'b0;
            tdo_enable_q <= 1'b0;
        end else begin
            tdo_q        <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
            tdo_enable_q <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

    assign tdo        = tdo_q;
    assign tdo_enable = tdo_enable_q;

endmodule
