// ============================================================================
// link_fifo.v    32-word asynchronous FIFO with Gray pointers
// ============================================================================

module link_fifo #(
    parameter WIDTH = 17
) (
    input  wire             scan_en,

    // write side
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output reg              write_full,
    output reg  [5:0]       write_free,
    output wire [5:0]       write_read_pointer,

    // read side
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output reg              read_empty
);

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    reg  [5:0] write_pointer;
    reg  [5:0] write_gray;
    wire [5:0] read_gray_sync;
    wire       write_accept;
    wire [5:0] write_pointer_next;
    wire [5:0] write_gray_next;
    wire [5:0] write_used_next;

    assign write_accept       = write_enable & ~write_full;
    assign write_pointer_next = write_pointer + {5'd0, write_accept};
    assign write_gray_next    = write_pointer_next ^ {1'b0, write_pointer_next[5:1]};

    // read pointer in the write domain
    assign write_read_pointer[5] = read_gray_sync[5];
    assign write_read_pointer[4] = write_read_pointer[5] ^ read_gray_sync[4];
    assign write_read_pointer[3] = write_read_pointer[4] ^ read_gray_sync[3];
    assign write_read_pointer[2] = write_read_pointer[3] ^ read_gray_sync[2];
    assign write_read_pointer[1] = write_read_pointer[2] ^ read_gray_sync[1];
    assign write_read_pointer[0] = write_read_pointer[1] ^ read_gray_sync[0];

    assign write_used_next = write_pointer_next - write_read_pointer;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= 6'd0;
            write_gray    <= 6'd0;
            write_full    <= 1'b0;
            write_free    <= 6'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_gray_next;
            write_full    <= (write_gray_next == {~read_gray_sync[5:4], read_gray_sync[3:0]});
            write_free    <= 6'd32 - write_used_next;
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one gated clock per word
    // ------------------------------------------------------------------------

    wire [32*WIDTH-1:0] storage;
    wire [31:0]         word_select;

    assign word_select = {31'd0, write_accept} << write_pointer[4:0];

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : gen_word
            wire            word_clk;
            reg [WIDTH-1:0] word;

            camden_clock_gate u_gate (
                .clk     (write_clk),
                .enable  (word_select[index]),
                .scan_en (scan_en),
                .gclk    (word_clk)
            );

            always @(posedge word_clk) begin
                word <= write_data;
            end

            assign storage[index*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    reg  [5:0] read_pointer;
    reg  [5:0] read_gray;
    wire [5:0] write_gray_sync;
    wire       read_accept;
    wire [5:0] read_pointer_next;
    wire [5:0] read_gray_next;

    assign read_accept       = read_enable & ~read_empty;
    assign read_pointer_next = read_pointer + {5'd0, read_accept};
    assign read_gray_next    = read_pointer_next ^ {1'b0, read_pointer_next[5:1]};

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 6'd0;
            read_gray    <= 6'd0;
            read_empty   <= 1'b1;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_gray_next;
            read_empty   <= (read_gray_next == write_gray_sync);
        end
    end

    // The word is stable here, because the write pointer that makes it
    // visible crosses two read-domain flops after the word is written.
    assign read_data = storage[read_pointer[4:0]*WIDTH +: WIDTH];

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    generate
        for (index = 0; index < 6; index = index + 1) begin : gen_sync
            camden_sync u_read_sync (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[index]),
                .q     (read_gray_sync[index])
            );

            camden_sync u_write_sync (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[index]),
                .q     (write_gray_sync[index])
            );
        end
    endgenerate

endmodule
