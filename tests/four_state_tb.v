// ============================================================================
// four_state_tb.v    Outputs known after power-up from an all-X start
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    localparam real CORE_PERIOD  = 8.267;
    localparam real LINK_PERIOD  = 24.801;
    localparam real TCK_PERIOD   = 50.0;
    localparam real RESET_NS     = 250.0;
    localparam real SETTLE_NS    = 2000.0;
    localparam      WINDOW       = 400;
    localparam      RESET_WINDOW = 4;
    localparam      RX_CREDITS   = 32;
    localparam real WATCHDOG_NS  = 50000.0;

    // ------------------------------------------------------------------------
    // Chip pins
    // ------------------------------------------------------------------------

    reg         clk_core   = 1'b0;
    reg         clk_link   = 1'b0;
    reg         tck        = 1'b0;
    reg         rst_core_n;
    reg         rst_link_n;
    reg         trst_n;
    reg  [15:0] rx_data    = 16'h0000;
    reg         rx_valid   = 1'b0;
    reg         rx_last    = 1'b0;
    reg         tx_credit  = 1'b0;
    reg         tms        = 1'b1;
    reg         tdi        = 1'b0;
    reg         scan_en    = 1'b0;

    wire        rx_credit;
    wire [15:0] tx_data;
    wire        tx_valid;
    wire        tx_last;
    wire        tdo;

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

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
    always #(TCK_PERIOD / 2.0)  tck      = ~tck;

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    // The resets start high and fall at 1 ns. An asynchronous reset only acts
    // on its falling edge in simulation, so a reset held low from time 0
    // would leave every register X.
    initial begin
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        trst_n     = 1'b1;
        #1.0;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        trst_n     = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        trst_n     = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Sampling windows
    // ------------------------------------------------------------------------

    localparam PORTS = 5;

    integer cycle;
    integer port;
    integer unknown [0:PORTS-1];
    integer failures         = 0;
    integer rx_credit_pulses = 0;
    reg [8*9-1:0] port_name [0:PORTS-1];

    initial begin
        port_name[0] = "rx_credit";
        port_name[1] = "tx_valid";
        port_name[2] = "tx_last";
        port_name[3] = "tdo";
        port_name[4] = "tx_data";
    end

    // credit pulses from release on
    always @(posedge clk_link)
        if (rst_link_n === 1'b1 && rx_credit === 1'b1)
            rx_credit_pulses = rx_credit_pulses + 1;

    task sample;
        input [8*13-1:0] window;
        input integer    cycles;
        begin
            for (port = 0; port < PORTS; port = port + 1) unknown[port] = 0;
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(negedge clk_link);
                if (^rx_credit === 1'bx) unknown[0] = unknown[0] + 1;
                if (^tx_valid  === 1'bx) unknown[1] = unknown[1] + 1;
                if (^tx_last   === 1'bx) unknown[2] = unknown[2] + 1;
                if (^tdo       === 1'bx) unknown[3] = unknown[3] + 1;
                if (^tx_data   === 1'bx) unknown[4] = unknown[4] + 1;
            end
            $display("state %0s rx_credit=%b tx_valid=%b tx_last=%b tdo=%b tx_data=%h",
                     window, rx_credit, tx_valid, tx_last, tdo, tx_data);
            for (port = 0; port < PORTS; port = port + 1) begin
                if (unknown[port] == 0) begin
                    $display("ok    %0s known %0s in %0d link cycles", port_name[port], window, cycles);
                end else begin
                    $display("FAIL  %0s X or Z %0s in %0d of %0d link cycles",
                             port_name[port], window, unknown[port], cycles);
                    failures = failures + 1;
                end
            end
        end
    endtask

    // The reset window leaves the first 100 ns for the resets to act.
    initial begin
        #(1.0 + 100.0);
        sample("during reset", RESET_WINDOW);
        if (rst_link_n !== 1'b0) begin
            $display("FAIL  reset window ran past the release");
            failures = failures + 1;
        end

        #(SETTLE_NS);
        sample("after release", WINDOW);
        if (rx_credit_pulses == RX_CREDITS) begin
            $display("ok    rx_credit gave %0d pulses after release", rx_credit_pulses);
        end else begin
            $display("FAIL  rx_credit gave %0d pulses after release, not %0d", rx_credit_pulses, RX_CREDITS);
            failures = failures + 1;
        end

        $display("FOUR STATE %0s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("FOUR STATE FAIL watchdog at %0t", $realtime);
        $finish;
    end

endmodule
