// ============================================================================
// mbist_collar.v    BIST port driver and read compare for one SRAM
// ============================================================================

module mbist_collar #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,

    // command from the controller
    input  wire             test_enable,
    input  wire             test_access,
    input  wire             test_write,
    input  wire             test_read,
    input  wire [8:0]       test_address,
    input  wire             test_value,
    input  wire             test_clear,

    // wrapper BIST port
    output wire             bist_en,
    output wire             bist_men,
    output wire             bist_wen,
    output wire             bist_ren,
    output wire [8:0]       bist_addr,
    output wire [WIDTH-1:0] bist_din,
    output wire [WIDTH-1:0] bist_bm,
    input  wire [WIDTH-1:0] dout,

    output wire             fail
);

    reg         enable_q;
    reg         access_q;
    reg         write_q;
    reg         read_q;
    reg  [8:0]  address_q;
    reg         value_q;

    reg         check_access;
    reg         check_data;
    reg         expect_access;
    reg         expect_data;
    reg         fail_q;

    wire        mismatch;

    // ------------------------------------------------------------------------
    // Command register beside the macro
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            access_q <= 1'b0;
            write_q  <= 1'b0;
            read_q   <= 1'b0;
        end else begin
            enable_q <= test_enable;
            access_q <= test_access;
            write_q  <= test_write;
            read_q   <= test_read;
        end
    end

    always @(posedge clk) begin
        address_q <= test_address;
        value_q   <= test_value;
    end

    assign bist_en   = enable_q;
    assign bist_men  = access_q;
    assign bist_wen  = write_q;
    assign bist_ren  = read_q;
    assign bist_addr = address_q;
    assign bist_din  = {WIDTH{value_q}};
    assign bist_bm   = {WIDTH{1'b1}};

    // ------------------------------------------------------------------------
    // Expected data, aligned to the wrapper read register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_access  <= 1'b0;
            expect_access <= 1'b0;
        end else begin
            check_access  <= access_q & read_q & ~write_q;
            expect_access <= check_access;
        end
    end

    always @(posedge clk) begin
        check_data  <= value_q;
        expect_data <= check_data;
    end

    // ------------------------------------------------------------------------
    // Compare and sticky fail
    // ------------------------------------------------------------------------

    assign mismatch = |(dout ^ {WIDTH{expect_data}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (test_clear) begin
            fail_q <= 1'b0;
        end else begin
            fail_q <= fail_q | (expect_access & mismatch);
        end
    end

    assign fail = fail_q;

endmodule
