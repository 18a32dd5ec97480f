// ============================================================================
// scan_shift_tb.sv    Flush of all 16 scan chains on the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real TCK_PERIOD  = 50.0;
    localparam real RESET_NS    = 300.0;
    localparam int  CHAINS      = 16;
    localparam int  MAX_CYCLES  = 4096;
    localparam int  MIN_COMPARE = 128;

    localparam logic [3:0] IR_SCAN_MODE = 4'b0010;

    // ------------------------------------------------------------------------
    // Chip pins
    // ------------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_link   = 1'b0;
    logic        tck        = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_link_n = 1'b1;
    logic        trst_n     = 1'b1;
    logic [15:0] rx_data    = 16'h0000;
    logic        rx_valid   = 1'b0;
    logic        rx_last    = 1'b0;
    logic        tx_credit  = 1'b0;
    logic        tms        = 1'b1;
    logic        tdi        = 1'b0;
    logic        scan_en    = 1'b0;

    wire         rx_credit;
    wire  [15:0] tx_data;
    wire         tx_valid;
    wire         tx_last;
    wire         tdo;

    camden dut (
        .rx_data    (rx_data),
        .rx_valid   (rx_valid),
        .rx_last    (rx_last),
        .rx_credit  (rx_credit),
        .tx_data    (tx_data),
        .tx_valid   (tx_valid),
        .tx_last    (tx_last),
        .tx_credit  (tx_credit),
        .clk_core   (clk_core),
        .clk_link   (clk_link),
        .tck        (tck),
        .rst_core_n (rst_core_n),
        .rst_link_n (rst_link_n),
        .trst_n     (trst_n),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .scan_en    (scan_en)
    );

    always #(TCK_PERIOD / 2.0) tck = ~tck;

    // ------------------------------------------------------------------------
    // TAP access
    // ------------------------------------------------------------------------

    // Pins change on the falling edge and the TAP samples them on the rise.
    task automatic tap_step(input logic mode, input logic data);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, code[bit_index]);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    task automatic tap_data_bit(input logic value);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, value);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    logic [31:0] lfsr [CHAINS];
    logic        sent     [CHAINS][MAX_CYCLES];
    logic        received [CHAINS][MAX_CYCLES];

    function automatic logic [31:0] lfsr_next(input logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int cycles;
    int failures = 0;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_COMPARE || cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL bad +cycles");
            $finish;
        end

        // Resets fall at 1 ns because an asynchronous reset acts only on its
        // falling edge in simulation.
        #1.0;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        trst_n     = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        trst_n     = 1'b1;

        // test mode through the TAP
        repeat (2) tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_instruction(IR_SCAN_MODE);
        tap_data_bit(1'b1);
        repeat (2) tap_step(1'b0, 1'b0);
        $display("info  test mode set at %0t ps", $time);

        @(negedge tck);
        scan_en = 1'b1;
        repeat (2) @(negedge tck);

        // shift
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge tck);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = tx_data[chain];
                lfsr[chain] = lfsr_next(lfsr[chain]);
                sent[chain][cycle] = lfsr[chain][0];
                rx_data[chain] = lfsr[chain][0];
            end
        end

        // delay at which each output repeats its input
        for (int chain = 0; chain < CHAINS; chain++) begin
            int delay;
            int ones;
            delay = -1;
            ones = 0;
            for (int cycle = 0; cycle < cycles; cycle++) ones += received[chain][cycle];
            for (int shift = 0; shift <= cycles - MIN_COMPARE && delay < 0; shift++) begin
                bit match;
                match = 1'b1;
                for (int cycle = shift; cycle < cycles && match; cycle++) begin
                    if (received[chain][cycle] !== sent[chain][cycle - shift]) match = 1'b0;
                end
                if (match) delay = shift;
            end
            if (delay >= 0)
                $display("chain %0d delay %0d", chain, delay);
            else begin
                $display("chain %0d delay none, %0d ones in %0d cycles", chain, ones, cycles);
                failures++;
            end
        end

        $display("SCAN SHIFT %s", failures == 0 ? "DONE" : "FAIL");
        $finish;
    end

    initial begin
        #(RESET_NS + TCK_PERIOD * (MAX_CYCLES + 200));
        $display("SCAN SHIFT FAIL watchdog at %0t", $time);
        $finish;
    end

endmodule
