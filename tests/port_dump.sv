// ============================================================================
// port_dump.sv    Output port values of the chip, by time
// ============================================================================

`timescale 1ns / 1ps

// Each line holds the time in ns and the five outputs (rx_credit, tx_data,
// tx_valid, tx_last, tdo). A line is written at every rising core clock edge
// and after every output change, so the last line of a time step holds the
// values that the step settles to. The file is named by +port_dump.
module port_dump (
    input wire        clk_core,
    input wire        rx_credit,
    input wire [15:0] tx_data,
    input wire        tx_valid,
    input wire        tx_last,
    input wire        tdo
);

    integer file = 0;
    string  name;

    initial begin
        if ($value$plusargs("port_dump=%s", name))
            file = $fopen(name, "w");
    end

    task automatic write_ports();
        if (file != 0)
            $fdisplay(file, "%0.3f %b %h %b %b %b", $realtime, rx_credit, tx_data, tx_valid, tx_last, tdo);
    endtask

    always @(posedge clk_core)
        write_ports();

    always @(rx_credit or tx_data or tx_valid or tx_last or tdo)
        write_ports();

    final begin
        if (file != 0)
            $fclose(file);
    end

endmodule

bind camden port_dump u_port_dump (
    .clk_core  (clk_core),
    .rx_credit (rx_credit),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_last   (tx_last),
    .tdo       (tdo)
);
