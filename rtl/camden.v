// ============================================================================
// camden.v    Chip top with pad ring, clock muxes and resets
// ============================================================================

module camden (
    // receive stream
    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    output wire        rx_credit,

    // transmit stream
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    input  wire        tx_credit,

    // clocks and resets
    input  wire        clk_core,
    input  wire        clk_link,
    input  wire        tck,
    input  wire        rst_core_n,
    input  wire        rst_link_n,
    input  wire        trst_n,

    // test
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        scan_en
);

    wire [15:0] rx_data_in;
    wire        rx_valid_in;
    wire        rx_last_in;
    wire        tx_credit_in;
    wire        clk_core_in;
    wire        clk_link_in;
    wire        tck_in;
    wire        rst_core_n_in;
    wire        rst_link_n_in;
    wire        trst_n_in;
    wire        tms_in;
    wire        tdi_in;
    wire        scan_en_in;

    wire        rx_credit_out;
    wire [15:0] tx_data_core;
    wire [15:0] tx_data_out;
    wire        tx_valid_out;
    wire        tx_last_out;
    wire        tdo_out;

    wire        clk_core_root;
    wire        clk_link_root;
    wire        test_mode;
    wire        link_reset_n;
    wire        rst_n;
    wire        restart_sync_n;
    wire        restart_n;
    wire        link_restart_n;
    wire [15:0] scan_out;

    // ------------------------------------------------------------------------
    // Input pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn     u_pad_rx_data_0  (.pad (rx_data[0]),  .p2c (rx_data_in[0]));
    sg13g2_IOPadIn     u_pad_rx_data_1  (.pad (rx_data[1]),  .p2c (rx_data_in[1]));
    sg13g2_IOPadIn     u_pad_rx_data_2  (.pad (rx_data[2]),  .p2c (rx_data_in[2]));
    sg13g2_IOPadIn     u_pad_rx_data_3  (.pad (rx_data[3]),  .p2c (rx_data_in[3]));
    sg13g2_IOPadIn     u_pad_rx_data_4  (.pad (rx_data[4]),  .p2c (rx_data_in[4]));
    sg13g2_IOPadIn     u_pad_rx_data_5  (.pad (rx_data[5]),  .p2c (rx_data_in[5]));
    sg13g2_IOPadIn     u_pad_rx_data_6  (.pad (rx_data[6]),  .p2c (rx_data_in[6]));
    sg13g2_IOPadIn     u_pad_rx_data_7  (.pad (rx_data[7]),  .p2c (rx_data_in[7]));
    sg13g2_IOPadIn     u_pad_rx_data_8  (.pad (rx_data[8]),  .p2c (rx_data_in[8]));
    sg13g2_IOPadIn     u_pad_rx_data_9  (.pad (rx_data[9]),  .p2c (rx_data_in[9]));
    sg13g2_IOPadIn     u_pad_rx_data_10 (.pad (rx_data[10]), .p2c (rx_data_in[10]));
    sg13g2_IOPadIn     u_pad_rx_data_11 (.pad (rx_data[11]), .p2c (rx_data_in[11]));
    sg13g2_IOPadIn     u_pad_rx_data_12 (.pad (rx_data[12]), .p2c (rx_data_in[12]));
    sg13g2_IOPadIn     u_pad_rx_data_13 (.pad (rx_data[13]), .p2c (rx_data_in[13]));
    sg13g2_IOPadIn     u_pad_rx_data_14 (.pad (rx_data[14]), .p2c (rx_data_in[14]));
    sg13g2_IOPadIn     u_pad_rx_data_15 (.pad (rx_data[15]), .p2c (rx_data_in[15]));
    sg13g2_IOPadIn     u_pad_rx_valid   (.pad (rx_valid),    .p2c (rx_valid_in));
    sg13g2_IOPadIn     u_pad_rx_last    (.pad (rx_last),     .p2c (rx_last_in));
    sg13g2_IOPadIn     u_pad_tx_credit  (.pad (tx_credit),   .p2c (tx_credit_in));
    sg13g2_IOPadIn     u_pad_clk_core   (.pad (clk_core),    .p2c (clk_core_in));
    sg13g2_IOPadIn     u_pad_clk_link   (.pad (clk_link),    .p2c (clk_link_in));
    sg13g2_IOPadIn     u_pad_tck        (.pad (tck),         .p2c (tck_in));
    sg13g2_IOPadIn     u_pad_rst_core_n (.pad (rst_core_n),  .p2c (rst_core_n_in));
    sg13g2_IOPadIn     u_pad_rst_link_n (.pad (rst_link_n),  .p2c (rst_link_n_in));
    sg13g2_IOPadIn     u_pad_trst_n     (.pad (trst_n),      .p2c (trst_n_in));
    sg13g2_IOPadIn     u_pad_tms        (.pad (tms),         .p2c (tms_in));
    sg13g2_IOPadIn     u_pad_tdi        (.pad (tdi),         .p2c (tdi_in));
    sg13g2_IOPadIn     u_pad_scan_en    (.pad (scan_en),     .p2c (scan_en_in));

    // ------------------------------------------------------------------------
    // Output pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadOut30mA u_pad_tx_data_0  (.pad (tx_data[0]),  .c2p (tx_data_out[0]));
    sg13g2_IOPadOut30mA u_pad_tx_data_1  (.pad (tx_data[1]),  .c2p (tx_data_out[1]));
    sg13g2_IOPadOut30mA u_pad_tx_data_2  (.pad (tx_data[2]),  .c2p (tx_data_out[2]));
    sg13g2_IOPadOut30mA u_pad_tx_data_3  (.pad (tx_data[3]),  .c2p (tx_data_out[3]));
    sg13g2_IOPadOut30mA u_pad_tx_data_4  (.pad (tx_data[4]),  .c2p (tx_data_out[4]));
    sg13g2_IOPadOut30mA u_pad_tx_data_5  (.pad (tx_data[5]),  .c2p (tx_data_out[5]));
    sg13g2_IOPadOut30mA u_pad_tx_data_6  (.pad (tx_data[6]),  .c2p (tx_data_out[6]));
    sg13g2_IOPadOut30mA u_pad_tx_data_7  (.pad (tx_data[7]),  .c2p (tx_data_out[7]));
    sg13g2_IOPadOut30mA u_pad_tx_data_8  (.pad (tx_data[8]),  .c2p (tx_data_out[8]));
    sg13g2_IOPadOut30mA u_pad_tx_data_9  (.pad (tx_data[9]),  .c2p (tx_data_out[9]));
    sg13g2_IOPadOut30mA u_pad_tx_data_10 (.pad (tx_data[10]), .c2p (tx_data_out[10]));
    sg13g2_IOPadOut30mA u_pad_tx_data_11 (.pad (tx_data[11]), .c2p (tx_data_out[11]));
    sg13g2_IOPadOut30mA u_pad_tx_data_12 (.pad (tx_data[12]), .c2p (tx_data_out[12]));
    sg13g2_IOPadOut30mA u_pad_tx_data_13 (.pad (tx_data[13]), .c2p (tx_data_out[13]));
    sg13g2_IOPadOut30mA u_pad_tx_data_14 (.pad (tx_data[14]), .c2p (tx_data_out[14]));
    sg13g2_IOPadOut30mA u_pad_tx_data_15 (.pad (tx_data[15]), .c2p (tx_data_out[15]));
    sg13g2_IOPadOut30mA u_pad_tx_valid   (.pad (tx_valid),    .c2p (tx_valid_out));
    sg13g2_IOPadOut30mA u_pad_tx_last    (.pad (tx_last),     .c2p (tx_last_out));
    sg13g2_IOPadOut30mA u_pad_rx_credit  (.pad (rx_credit),   .c2p (rx_credit_out));
    sg13g2_IOPadOut30mA u_pad_tdo        (.pad (tdo),         .c2p (tdo_out));

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------

    // Supply pins are left open here and joined to the rings by the flow.
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_w0    ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0    ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s0    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s1    ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e0    ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0    ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n0    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n1    ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0  ();

    // ------------------------------------------------------------------------
    // Test clock muxes
    // ------------------------------------------------------------------------

    camden_clock_mux u_core_clock_mux (
        .clk0   (clk_core_in),
        .clk1   (tck_in),
        .select (test_mode),
        .clk    (clk_core_root)
    );

    camden_clock_mux u_link_clock_mux (
        .clk0   (clk_link_in),
        .clk1   (tck_in),
        .select (test_mode),
        .clk    (clk_link_root)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    assign link_reset_n = rst_core_n_in & rst_link_n_in;

    camden_reset_sync u_core_reset_sync (
        .clk       (clk_core_root),
        .rst_in_n  (rst_core_n_in),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // The core side of a link restart asserts on a clk_core edge as well as
    // releasing on one, because the registers that it clears feed registers
    // that only the core reset clears. A core reset still asserts it at once.
    camden_sync u_restart_core_sync (
        .clk   (clk_core_root),
        .rst_n (rst_core_n_in),
        .d     (rst_link_n_in),
        .q     (restart_sync_n)
    );

    camden_clock_mux u_restart_core_bypass (
        .clk0   (restart_sync_n),
        .clk1   (link_reset_n),
        .select (test_mode),
        .clk    (restart_n)
    );

    camden_reset_sync u_restart_link_sync (
        .clk       (clk_link_root),
        .rst_in_n  (link_reset_n),
        .test_mode (test_mode),
        .rst_out_n (link_restart_n)
    );

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------

    // Each buffer input is tied low here and moved to the end of its chain
    // after scan insertion. The buffers give the flow a fixed name to find.
    (* keep *) sg13g2_buf_1 u_scan_out_0   (.A (1'b0), .X (scan_out[0]));
    (* keep *) sg13g2_buf_1 u_scan_out_1   (.A (1'b0), .X (scan_out[1]));
    (* keep *) sg13g2_buf_1 u_scan_out_2   (.A (1'b0), .X (scan_out[2]));
    (* keep *) sg13g2_buf_1 u_scan_out_3   (.A (1'b0), .X (scan_out[3]));
    (* keep *) sg13g2_buf_1 u_scan_out_4   (.A (1'b0), .X (scan_out[4]));
    (* keep *) sg13g2_buf_1 u_scan_out_5   (.A (1'b0), .X (scan_out[5]));
    (* keep *) sg13g2_buf_1 u_scan_out_6   (.A (1'b0), .X (scan_out[6]));
    (* keep *) sg13g2_buf_1 u_scan_out_7   (.A (1'b0), .X (scan_out[7]));
    (* keep *) sg13g2_buf_1 u_scan_out_8   (.A (1'b0), .X (scan_out[8]));
    (* keep *) sg13g2_buf_1 u_scan_out_9   (.A (1'b0), .X (scan_out[9]));
    (* keep *) sg13g2_buf_1 u_scan_out_10  (.A (1'b0), .X (scan_out[10]));
    (* keep *) sg13g2_buf_1 u_scan_out_11  (.A (1'b0), .X (scan_out[11]));
    (* keep *) sg13g2_buf_1 u_scan_out_12  (.A (1'b0), .X (scan_out[12]));
    (* keep *) sg13g2_buf_1 u_scan_out_13  (.A (1'b0), .X (scan_out[13]));
    (* keep *) sg13g2_buf_1 u_scan_out_14  (.A (1'b0), .X (scan_out[14]));
    (* keep *) sg13g2_buf_1 u_scan_out_15  (.A (1'b0), .X (scan_out[15]));

    assign tx_data_out = test_mode ? scan_out : tx_data_core;

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    // trst_n reaches the TAP without a synchronizer, as IEEE 1149.1 allows.
    // The tester holds tms high at its release, so the TAP stays in
    // Test-Logic-Reset.
    camden_core u_core (
        .clk_core       (clk_core_root),
        .clk_link       (clk_link_root),
        .tck            (tck_in),
        .rst_n          (rst_n),
        .restart_n      (restart_n),
        .link_restart_n (link_restart_n),
        .trst_n         (trst_n_in),
        .tms            (tms_in),
        .tdi            (tdi_in),
        .tdo            (tdo_out),
        .scan_en        (scan_en_in),
        .test_mode      (test_mode),
        .rx_data        (rx_data_in),
        .rx_valid       (rx_valid_in),
        .rx_last        (rx_last_in),
        .rx_credit      (rx_credit_out),
        .tx_data        (tx_data_core),
        .tx_valid       (tx_valid_out),
        .tx_last        (tx_last_out),
        .tx_credit      (tx_credit_in)
    );

endmodule
