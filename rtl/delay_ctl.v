// ============================================================================
// delay_ctl.v    Delay-line sample writes and combiner reads
// ============================================================================

module delay_ctl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // sample bus
    input  wire        smp_valid,
    input  wire [1:0]  smp_antenna,
    input  wire [3:0]  smp_channel,
    input  wire [7:0]  smp_instant,
    input  wire [7:0]  smp_i,
    input  wire [7:0]  smp_q,
    input  wire [7:0]  instant,

    // u_dly0, antennas 0 and 1
    output wire        dly0_men,
    output wire        dly0_wen,
    output wire        dly0_ren,
    output wire [8:0]  dly0_addr,
    output wire [63:0] dly0_din,
    output wire [63:0] dly0_bm,
    input  wire [63:0] dly0_dout,

    // u_dly1, antennas 2 and 3
    output wire        dly1_men,
    output wire        dly1_wen,
    output wire        dly1_ren,
    output wire [8:0]  dly1_addr,
    output wire [63:0] dly1_din,
    output wire [63:0] dly1_bm,
    input  wire [63:0] dly1_dout,

    // combiner read port
    input  wire        dl_rd_req,
    input  wire [1:0]  dl_rd_antenna,
    input  wire [3:0]  dl_rd_channel,
    input  wire [7:0]  dl_rd_instant,
    output wire        dl_rd_gnt,
    output wire [15:0] dl_rd_data
);

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    // Samples are registered here, beside the macros, so that the long run
    // from the sample bus ends in a flop and not at the SRAM pins.
    reg        write_valid;
    reg        write_macro;
    reg  [1:0] write_lane;
    reg  [8:0] write_addr;
    reg  [15:0] write_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= smp_valid;
        end
    end

    always @(posedge clk) begin
        if (smp_valid) begin
            write_macro  <= smp_antenna[1];
            write_lane   <= {smp_antenna[0], smp_instant[0]};
            write_addr   <= {smp_channel, smp_instant[5:1]};
            write_sample <= {smp_i, smp_q};
        end
    end

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    wire       read_macro;
    wire [1:0] read_lane;
    wire [8:0] read_addr;
    wire       write0;
    wire       write1;
    wire       read0;
    wire       read1;

    assign read_macro = dl_rd_antenna[1];
    assign read_lane  = {dl_rd_antenna[0], dl_rd_instant[0]};
    assign read_addr  = {dl_rd_channel, dl_rd_instant[5:1]};

    // A read waits only for a write to its own macro.
    assign dl_rd_gnt = dl_rd_req & ~(write_valid & (write_macro == read_macro));

    assign write0 = write_valid & ~write_macro;
    assign write1 = write_valid & write_macro;
    assign read0  = dl_rd_gnt & ~read_macro;
    assign read1  = dl_rd_gnt & read_macro;

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------

    wire [63:0] write_data;
    wire [63:0] write_mask;

    assign write_data = {4{write_sample}};
    assign write_mask = {{16{write_lane == 2'd3}},
                         {16{write_lane == 2'd2}},
                         {16{write_lane == 2'd1}},
                         {16{write_lane == 2'd0}}};

    assign dly0_men  = (write0 | read0) & ~test_mode;
    assign dly0_wen  = write0;
    assign dly0_ren  = read0;
    assign dly0_addr = write0 ? write_addr : read_addr;
    assign dly0_din  = write_data;
    assign dly0_bm   = write_mask;

    assign dly1_men  = (write1 | read1) & ~test_mode;
    assign dly1_wen  = write1;
    assign dly1_ren  = read1;
    assign dly1_addr = write1 ? write_addr : read_addr;
    assign dly1_din  = write_data;
    assign dly1_bm   = write_mask;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg         read_macro_d1;
    reg         read_macro_d2;
    reg  [1:0]  read_lane_d1;
    reg  [1:0]  read_lane_d2;
    wire [63:0] read_word;

    always @(posedge clk) begin
        read_macro_d1 <= read_macro;
        read_lane_d1  <= read_lane;
        read_macro_d2 <= read_macro_d1;
        read_lane_d2  <= read_lane_d1;
    end

    assign read_word  = read_macro_d2 ? dly1_dout : dly0_dout;
    assign dl_rd_data = read_word[16*read_lane_d2 +: 16];

    // ------------------------------------------------------------------------
    // Age check
    // ------------------------------------------------------------------------

    // A sample is overwritten 64 instants after its own write. A sample not
    // yet written shows an age near 255, so it fails the check as well.
    wire [7:0] read_age;
    wire       read_checked;

    assign read_age = instant - dl_rd_instant;

    // Judge only granted reads out of reset and outside test mode. Until the
    // first clock edge under reset the request flops hold power-up values, and
    // in test mode the macros are disabled.
    assign read_checked = rst_n & ~test_mode & dl_rd_gnt;

    always @(posedge clk) begin
        if (read_checked) begin
            assert (read_age <= 8'd63);
        end
    end

endmodule
