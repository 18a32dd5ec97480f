// ============================================================================
// camden_core.v    Core units, SRAMs, MBIST and TAP
// ============================================================================

module camden_core (
    // clocks and resets
    input  wire        clk_core,
    input  wire        clk_link,
    input  wire        tck,
    input  wire        rst_n,
    input  wire        restart_n,
    input  wire        link_restart_n,

    // TAP and scan
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        scan_en,
    output wire        test_mode,

    // receive stream
    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    output wire        rx_credit,

    // transmit stream
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    input  wire        tx_credit
);

    // receive and transmit FIFOs
    wire         rxf_valid;
    wire [15:0]  rxf_data;
    wire         rxf_last;
    wire         rxf_pop;
    wire         rx_overflow;
    wire         credit_ready;
    wire [5:0]   txf_free;
    wire         txf_write;
    wire [15:0]  txf_data;
    wire         txf_last;
    wire         read_pending;

    // sample bus
    wire         smp_valid;
    wire [1:0]   smp_antenna;
    wire [3:0]   smp_channel;
    wire [7:0]   smp_instant;
    wire [7:0]   smp_i;
    wire [7:0]   smp_q;
    wire [7:0]   instant;
    wire         instant_tick;

    // configuration and counters
    wire         cfg_wr;
    wire         cfg_rd;
    wire [7:0]   cfg_addr;
    wire [15:0]  cfg_wdata;
    wire [15:0]  cfg_rdata;
    wire         cfg_unknown;
    wire         cfg_enable;
    wire [4:0]   cfg_threshold;
    wire [2:0]   cfg_step;
    wire [2:0]   cfg_passes;
    wire [7:0]   cfg_burst_len;
    wire         soft_dropped;
    wire [1:0]   events_lost;
    wire [4:0]   queue_max;

    // detections and jobs
    wire         det_valid;
    wire [1:0]   det_antenna;
    wire [3:0]   det_channel;
    wire [7:0]   det_peak;
    wire [7:0]   det_fire;
    wire         job_valid;
    wire [3:0]   job_channel;
    wire [7:0]   job_e;
    wire [3:0]   job_mask;
    wire [5:0]   job_offset0;
    wire [5:0]   job_offset1;
    wire [5:0]   job_offset2;
    wire [5:0]   job_offset3;
    wire         job_queued;
    wire         job_take;
    wire         train_done;
    wire [3:0]   train_channel;

    // snapshot read port
    wire [3:0]   snap_rd_gnt;
    wire [63:0]  snap_rd_data0;
    wire [63:0]  snap_rd_data1;
    wire [63:0]  snap_rd_data2;
    wire [63:0]  snap_rd_data3;
    wire [3:0]   snap_rd_req;
    wire [8:0]   snap_rd_addr0;
    wire [8:0]   snap_rd_addr1;
    wire [8:0]   snap_rd_addr2;
    wire [8:0]   snap_rd_addr3;

    // weights
    wire         wb_valid;
    wire [3:0]   wb_channel;
    wire [23:0]  wb_weight0;
    wire [23:0]  wb_weight1;
    wire [23:0]  wb_weight2;
    wire [23:0]  wb_weight3;
    wire [5:0]   wb_delay0;
    wire [5:0]   wb_delay1;
    wire [5:0]   wb_delay2;
    wire [5:0]   wb_delay3;
    wire [7:0]   wb_anchor;
    wire         wb_rd_live;
    wire [23:0]  wb_rd_weight0;
    wire [23:0]  wb_rd_weight1;
    wire [23:0]  wb_rd_weight2;
    wire [23:0]  wb_rd_weight3;
    wire [5:0]   wb_rd_delay0;
    wire [5:0]   wb_rd_delay1;
    wire [5:0]   wb_rd_delay2;
    wire [5:0]   wb_rd_delay3;
    wire [7:0]   wb_rd_anchor;
    wire [15:0]  wb_live;
    wire [3:0]   wb_rd_channel;
    wire         wb_end;
    wire [3:0]   wb_end_channel;

    // delay-line read port
    wire         dl_rd_gnt;
    wire [15:0]  dl_rd_data;
    wire         dl_rd_req;
    wire [1:0]   dl_rd_antenna;
    wire [3:0]   dl_rd_channel;
    wire [7:0]   dl_rd_instant;

    // symbols and soft bits
    wire         sym_valid;
    wire [3:0]   sym_channel;
    wire [7:0]   sym_index;
    wire [23:0]  sym_prev;
    wire [23:0]  sym_curr;
    wire         soft_valid;
    wire [3:0]   soft_channel;
    wire [7:0]   soft_index;
    wire [14:0]  soft_bits;

    // events
    wire         ev_error;
    wire [7:0]   ev_error_code;
    wire         ev_frozen;
    wire [3:0]   ev_frozen_channel;
    wire [15:0]  ev_frozen_cycles;
    wire         ev_frozen_queued;
    wire         ev_overrun;
    wire [3:0]   ev_overrun_channel;
    wire         ev_overrun_stale;
    wire [7:0]   ev_overrun_lost;
    wire [15:0]  stale_channels;

    // SRAM functional ports
    wire         snap0_men;
    wire         snap0_wen;
    wire         snap0_ren;
    wire [8:0]   snap0_addr;
    wire [63:0]  snap0_din;
    wire [63:0]  snap0_bm;
    wire [63:0]  snap0_dout;
    wire         snap1_men;
    wire         snap1_wen;
    wire         snap1_ren;
    wire [8:0]   snap1_addr;
    wire [63:0]  snap1_din;
    wire [63:0]  snap1_bm;
    wire [63:0]  snap1_dout;
    wire         snap2_men;
    wire         snap2_wen;
    wire         snap2_ren;
    wire [8:0]   snap2_addr;
    wire [63:0]  snap2_din;
    wire [63:0]  snap2_bm;
    wire [63:0]  snap2_dout;
    wire         snap3_men;
    wire         snap3_wen;
    wire         snap3_ren;
    wire [8:0]   snap3_addr;
    wire [63:0]  snap3_din;
    wire [63:0]  snap3_bm;
    wire [63:0]  snap3_dout;
    wire         dly0_men;
    wire         dly0_wen;
    wire         dly0_ren;
    wire [8:0]   dly0_addr;
    wire [63:0]  dly0_din;
    wire [63:0]  dly0_bm;
    wire [63:0]  dly0_dout;
    wire         dly1_men;
    wire         dly1_wen;
    wire         dly1_ren;
    wire [8:0]   dly1_addr;
    wire [63:0]  dly1_din;
    wire [63:0]  dly1_bm;
    wire [63:0]  dly1_dout;
    wire         hist0_men;
    wire         hist0_wen;
    wire         hist0_ren;
    wire [8:0]   hist0_addr;
    wire [31:0]  hist0_din;
    wire [31:0]  hist0_bm;
    wire [31:0]  hist0_dout;
    wire         hist1_men;
    wire         hist1_wen;
    wire         hist1_ren;
    wire [8:0]   hist1_addr;
    wire [31:0]  hist1_din;
    wire [31:0]  hist1_bm;
    wire [31:0]  hist1_dout;

    // SRAM BIST ports
    wire         snap0_bist_en;
    wire         snap0_bist_men;
    wire         snap0_bist_wen;
    wire         snap0_bist_ren;
    wire [8:0]   snap0_bist_addr;
    wire [63:0]  snap0_bist_din;
    wire [63:0]  snap0_bist_bm;
    wire         snap1_bist_en;
    wire         snap1_bist_men;
    wire         snap1_bist_wen;
    wire         snap1_bist_ren;
    wire [8:0]   snap1_bist_addr;
    wire [63:0]  snap1_bist_din;
    wire [63:0]  snap1_bist_bm;
    wire         snap2_bist_en;
    wire         snap2_bist_men;
    wire         snap2_bist_wen;
    wire         snap2_bist_ren;
    wire [8:0]   snap2_bist_addr;
    wire [63:0]  snap2_bist_din;
    wire [63:0]  snap2_bist_bm;
    wire         snap3_bist_en;
    wire         snap3_bist_men;
    wire         snap3_bist_wen;
    wire         snap3_bist_ren;
    wire [8:0]   snap3_bist_addr;
    wire [63:0]  snap3_bist_din;
    wire [63:0]  snap3_bist_bm;
    wire         dly0_bist_en;
    wire         dly0_bist_men;
    wire         dly0_bist_wen;
    wire         dly0_bist_ren;
    wire [8:0]   dly0_bist_addr;
    wire [63:0]  dly0_bist_din;
    wire [63:0]  dly0_bist_bm;
    wire         dly1_bist_en;
    wire         dly1_bist_men;
    wire         dly1_bist_wen;
    wire         dly1_bist_ren;
    wire [8:0]   dly1_bist_addr;
    wire [63:0]  dly1_bist_din;
    wire [63:0]  dly1_bist_bm;
    wire         hist0_bist_en;
    wire         hist0_bist_men;
    wire         hist0_bist_wen;
    wire         hist0_bist_ren;
    wire [8:0]   hist0_bist_addr;
    wire [31:0]  hist0_bist_din;
    wire [31:0]  hist0_bist_bm;
    wire         hist1_bist_en;
    wire         hist1_bist_men;
    wire         hist1_bist_wen;
    wire         hist1_bist_ren;
    wire [8:0]   hist1_bist_addr;
    wire [31:0]  hist1_bist_din;
    wire [31:0]  hist1_bist_bm;

    // MBIST and TAP
    wire         mbist_enable;
    wire         mbist_done;
    wire [7:0]   mbist_fail;

    // ------------------------------------------------------------------------
    // Host link
    // ------------------------------------------------------------------------

    link_rx u_link_rx (
        .clk_link       (clk_link),
        .link_restart_n (link_restart_n),
        .clk            (clk_core),
        .restart_n      (restart_n),
        .scan_en        (scan_en),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_last        (rx_last),
        .rx_credit      (rx_credit),
        .credit_ready   (credit_ready),
        .rxf_valid      (rxf_valid),
        .rxf_data       (rxf_data),
        .rxf_last       (rxf_last),
        .rxf_pop        (rxf_pop),
        .rx_overflow    (rx_overflow)
    );

    link_tx u_link_tx (
        .clk            (clk_core),
        .restart_n      (restart_n),
        .clk_link       (clk_link),
        .link_restart_n (link_restart_n),
        .scan_en        (scan_en),
        .txf_write      (txf_write),
        .txf_data       (txf_data),
        .txf_last       (txf_last),
        .txf_free       (txf_free),
        .tx_data        (tx_data),
        .tx_valid       (tx_valid),
        .tx_last        (tx_last),
        .tx_credit      (tx_credit),
        .credit_ready   (credit_ready)
    );

    pkt_parse u_pkt_parse (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .restart_n     (restart_n),
        .rxf_valid     (rxf_valid),
        .rxf_data      (rxf_data),
        .rxf_last      (rxf_last),
        .rxf_pop       (rxf_pop),
        .smp_valid     (smp_valid),
        .smp_antenna   (smp_antenna),
        .smp_channel   (smp_channel),
        .smp_instant   (smp_instant),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .instant       (instant),
        .instant_tick  (instant_tick),
        .cfg_wr        (cfg_wr),
        .cfg_rd        (cfg_rd),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .ev_error      (ev_error),
        .ev_error_code (ev_error_code),
        .read_pending  (read_pending)
    );

    cfg_regs u_cfg_regs (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_wr           (cfg_wr),
        .cfg_rd           (cfg_rd),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .cfg_unknown      (cfg_unknown),
        .cfg_enable       (cfg_enable),
        .cfg_threshold    (cfg_threshold),
        .cfg_step         (cfg_step),
        .cfg_passes       (cfg_passes),
        .cfg_burst_len    (cfg_burst_len),
        .rx_overflow      (rx_overflow),
        .job_take         (job_take),
        .ev_overrun       (ev_overrun),
        .ev_overrun_lost  (ev_overrun_lost),
        .soft_dropped     (soft_dropped),
        .ev_error         (ev_error),
        .events_lost      (events_lost),
        .queue_max        (queue_max),
        .ev_frozen        (ev_frozen),
        .ev_frozen_cycles (ev_frozen_cycles)
    );

    pkt_build u_pkt_build (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .restart_n          (restart_n),
        .scan_en            (scan_en),
        .soft_valid         (soft_valid),
        .soft_channel       (soft_channel),
        .soft_index         (soft_index),
        .soft_bits          (soft_bits),
        .cfg_rd             (cfg_rd),
        .cfg_addr           (cfg_addr),
        .cfg_rdata          (cfg_rdata),
        .cfg_unknown        (cfg_unknown),
        .read_pending       (read_pending),
        .ev_frozen          (ev_frozen),
        .ev_frozen_channel  (ev_frozen_channel),
        .ev_frozen_cycles   (ev_frozen_cycles),
        .ev_frozen_queued   (ev_frozen_queued),
        .ev_overrun         (ev_overrun),
        .ev_overrun_channel (ev_overrun_channel),
        .ev_overrun_stale   (ev_overrun_stale),
        .ev_overrun_lost    (ev_overrun_lost),
        .ev_error           (ev_error),
        .ev_error_code      (ev_error_code),
        .txf_write          (txf_write),
        .txf_data           (txf_data),
        .txf_last           (txf_last),
        .txf_free           (txf_free),
        .soft_dropped       (soft_dropped),
        .events_lost        (events_lost)
    );

    // ------------------------------------------------------------------------
    // Detection and snapshots
    // ------------------------------------------------------------------------

    burst_det u_burst_det (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .smp_valid     (smp_valid),
        .smp_antenna   (smp_antenna),
        .smp_channel   (smp_channel),
        .smp_instant   (smp_instant),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .instant_tick  (instant_tick),
        .cfg_enable    (cfg_enable),
        .cfg_threshold (cfg_threshold),
        .hist0_men     (hist0_men),
        .hist0_wen     (hist0_wen),
        .hist0_ren     (hist0_ren),
        .hist0_addr    (hist0_addr),
        .hist0_din     (hist0_din),
        .hist0_bm      (hist0_bm),
        .hist0_dout    (hist0_dout),
        .hist1_men     (hist1_men),
        .hist1_wen     (hist1_wen),
        .hist1_ren     (hist1_ren),
        .hist1_addr    (hist1_addr),
        .hist1_din     (hist1_din),
        .hist1_bm      (hist1_bm),
        .hist1_dout    (hist1_dout),
        .det_valid     (det_valid),
        .det_antenna   (det_antenna),
        .det_channel   (det_channel),
        .det_peak      (det_peak),
        .det_fire      (det_fire)
    );

    snap_ctl u_snap_ctl (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .smp_valid         (smp_valid),
        .smp_antenna       (smp_antenna),
        .smp_channel       (smp_channel),
        .smp_instant       (smp_instant),
        .smp_i             (smp_i),
        .smp_q             (smp_q),
        .instant           (instant),
        .instant_tick      (instant_tick),
        .det_valid         (det_valid),
        .det_antenna       (det_antenna),
        .det_channel       (det_channel),
        .det_peak          (det_peak),
        .det_fire          (det_fire),
        .snap0_men         (snap0_men),
        .snap0_wen         (snap0_wen),
        .snap0_ren         (snap0_ren),
        .snap0_addr        (snap0_addr),
        .snap0_din         (snap0_din),
        .snap0_bm          (snap0_bm),
        .snap0_dout        (snap0_dout),
        .snap1_men         (snap1_men),
        .snap1_wen         (snap1_wen),
        .snap1_ren         (snap1_ren),
        .snap1_addr        (snap1_addr),
        .snap1_din         (snap1_din),
        .snap1_bm          (snap1_bm),
        .snap1_dout        (snap1_dout),
        .snap2_men         (snap2_men),
        .snap2_wen         (snap2_wen),
        .snap2_ren         (snap2_ren),
        .snap2_addr        (snap2_addr),
        .snap2_din         (snap2_din),
        .snap2_bm          (snap2_bm),
        .snap2_dout        (snap2_dout),
        .snap3_men         (snap3_men),
        .snap3_wen         (snap3_wen),
        .snap3_ren         (snap3_ren),
        .snap3_addr        (snap3_addr),
        .snap3_din         (snap3_din),
        .snap3_bm          (snap3_bm),
        .snap3_dout        (snap3_dout),
        .snap_rd_req       (snap_rd_req),
        .snap_rd_addr0     (snap_rd_addr0),
        .snap_rd_addr1     (snap_rd_addr1),
        .snap_rd_addr2     (snap_rd_addr2),
        .snap_rd_addr3     (snap_rd_addr3),
        .snap_rd_gnt       (snap_rd_gnt),
        .snap_rd_data0     (snap_rd_data0),
        .snap_rd_data1     (snap_rd_data1),
        .snap_rd_data2     (snap_rd_data2),
        .snap_rd_data3     (snap_rd_data3),
        .job_valid         (job_valid),
        .job_channel       (job_channel),
        .job_e             (job_e),
        .job_mask          (job_mask),
        .job_offset0       (job_offset0),
        .job_offset1       (job_offset1),
        .job_offset2       (job_offset2),
        .job_offset3       (job_offset3),
        .job_queued        (job_queued),
        .job_take          (job_take),
        .train_done        (train_done),
        .train_channel     (train_channel),
        .burst_end         (wb_end),
        .burst_end_channel (wb_end_channel),
        .stale             (stale_channels),
        .queue_max         (queue_max)
    );

    // ------------------------------------------------------------------------
    // Alignment and training
    // ------------------------------------------------------------------------

    lane_seq u_lane_seq (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .job_valid         (job_valid),
        .job_channel       (job_channel),
        .job_e             (job_e),
        .job_mask          (job_mask),
        .job_offset0       (job_offset0),
        .job_offset1       (job_offset1),
        .job_offset2       (job_offset2),
        .job_offset3       (job_offset3),
        .job_queued        (job_queued),
        .job_take          (job_take),
        .snap_rd_req       (snap_rd_req),
        .snap_rd_addr0     (snap_rd_addr0),
        .snap_rd_addr1     (snap_rd_addr1),
        .snap_rd_addr2     (snap_rd_addr2),
        .snap_rd_addr3     (snap_rd_addr3),
        .snap_rd_gnt       (snap_rd_gnt),
        .snap_rd_data0     (snap_rd_data0),
        .snap_rd_data1     (snap_rd_data1),
        .snap_rd_data2     (snap_rd_data2),
        .snap_rd_data3     (snap_rd_data3),
        .cfg_step          (cfg_step),
        .cfg_passes        (cfg_passes),
        .wb_valid          (wb_valid),
        .wb_channel        (wb_channel),
        .wb_weight0        (wb_weight0),
        .wb_weight1        (wb_weight1),
        .wb_weight2        (wb_weight2),
        .wb_weight3        (wb_weight3),
        .wb_delay0         (wb_delay0),
        .wb_delay1         (wb_delay1),
        .wb_delay2         (wb_delay2),
        .wb_delay3         (wb_delay3),
        .wb_anchor         (wb_anchor),
        .train_done        (train_done),
        .train_channel     (train_channel),
        .ev_frozen         (ev_frozen),
        .ev_frozen_channel (ev_frozen_channel),
        .ev_frozen_cycles  (ev_frozen_cycles),
        .ev_frozen_queued  (ev_frozen_queued)
    );

    weight_bank u_weight_bank (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .wb_valid       (wb_valid),
        .wb_channel     (wb_channel),
        .wb_weight0     (wb_weight0),
        .wb_weight1     (wb_weight1),
        .wb_weight2     (wb_weight2),
        .wb_weight3     (wb_weight3),
        .wb_delay0      (wb_delay0),
        .wb_delay1      (wb_delay1),
        .wb_delay2      (wb_delay2),
        .wb_delay3      (wb_delay3),
        .wb_anchor      (wb_anchor),
        .wb_rd_channel  (wb_rd_channel),
        .wb_rd_live     (wb_rd_live),
        .wb_rd_weight0  (wb_rd_weight0),
        .wb_rd_weight1  (wb_rd_weight1),
        .wb_rd_weight2  (wb_rd_weight2),
        .wb_rd_weight3  (wb_rd_weight3),
        .wb_rd_delay0   (wb_rd_delay0),
        .wb_rd_delay1   (wb_rd_delay1),
        .wb_rd_delay2   (wb_rd_delay2),
        .wb_rd_delay3   (wb_rd_delay3),
        .wb_rd_anchor   (wb_rd_anchor),
        .wb_live        (wb_live),
        .wb_end         (wb_end),
        .wb_end_channel (wb_end_channel)
    );

    // ------------------------------------------------------------------------
    // Combining and detection
    // ------------------------------------------------------------------------

    delay_ctl u_delay_ctl (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .smp_valid     (smp_valid),
        .smp_antenna   (smp_antenna),
        .smp_channel   (smp_channel),
        .smp_instant   (smp_instant),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .instant       (instant),
        .dly0_men      (dly0_men),
        .dly0_wen      (dly0_wen),
        .dly0_ren      (dly0_ren),
        .dly0_addr     (dly0_addr),
        .dly0_din      (dly0_din),
        .dly0_bm       (dly0_bm),
        .dly0_dout     (dly0_dout),
        .dly1_men      (dly1_men),
        .dly1_wen      (dly1_wen),
        .dly1_ren      (dly1_ren),
        .dly1_addr     (dly1_addr),
        .dly1_din      (dly1_din),
        .dly1_bm       (dly1_bm),
        .dly1_dout     (dly1_dout),
        .dl_rd_req     (dl_rd_req),
        .dl_rd_antenna (dl_rd_antenna),
        .dl_rd_channel (dl_rd_channel),
        .dl_rd_instant (dl_rd_instant),
        .dl_rd_gnt     (dl_rd_gnt),
        .dl_rd_data    (dl_rd_data)
    );

    combiner u_combiner (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .instant            (instant),
        .wb_rd_channel      (wb_rd_channel),
        .wb_rd_live         (wb_rd_live),
        .wb_rd_weight0      (wb_rd_weight0),
        .wb_rd_weight1      (wb_rd_weight1),
        .wb_rd_weight2      (wb_rd_weight2),
        .wb_rd_weight3      (wb_rd_weight3),
        .wb_rd_delay0       (wb_rd_delay0),
        .wb_rd_delay1       (wb_rd_delay1),
        .wb_rd_delay2       (wb_rd_delay2),
        .wb_rd_delay3       (wb_rd_delay3),
        .wb_rd_anchor       (wb_rd_anchor),
        .wb_live            (wb_live),
        .stale              (stale_channels),
        .dl_rd_req          (dl_rd_req),
        .dl_rd_antenna      (dl_rd_antenna),
        .dl_rd_channel      (dl_rd_channel),
        .dl_rd_instant      (dl_rd_instant),
        .dl_rd_gnt          (dl_rd_gnt),
        .dl_rd_data         (dl_rd_data),
        .cfg_burst_len      (cfg_burst_len),
        .sym_valid          (sym_valid),
        .sym_channel        (sym_channel),
        .sym_index          (sym_index),
        .sym_prev           (sym_prev),
        .sym_curr           (sym_curr),
        .wb_end             (wb_end),
        .wb_end_channel     (wb_end_channel),
        .ev_overrun         (ev_overrun),
        .ev_overrun_channel (ev_overrun_channel),
        .ev_overrun_stale   (ev_overrun_stale),
        .ev_overrun_lost    (ev_overrun_lost)
    );

    d8psk_det u_d8psk_det (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sym_valid    (sym_valid),
        .sym_channel  (sym_channel),
        .sym_index    (sym_index),
        .sym_prev     (sym_prev),
        .sym_curr     (sym_curr),
        .soft_valid   (soft_valid),
        .soft_channel (soft_channel),
        .soft_index   (soft_index),
        .soft_bits    (soft_bits)
    );

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------

    camden_sram_512x64 u_snap0 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (snap0_men),
        .wen       (snap0_wen),
        .ren       (snap0_ren),
        .addr      (snap0_addr),
        .din       (snap0_din),
        .bm        (snap0_bm),
        .bist_en   (snap0_bist_en),
        .bist_men  (snap0_bist_men),
        .bist_wen  (snap0_bist_wen),
        .bist_ren  (snap0_bist_ren),
        .bist_addr (snap0_bist_addr),
        .bist_din  (snap0_bist_din),
        .bist_bm   (snap0_bist_bm),
        .dout      (snap0_dout)
    );

    camden_sram_512x64 u_snap1 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (snap1_men),
        .wen       (snap1_wen),
        .ren       (snap1_ren),
        .addr      (snap1_addr),
        .din       (snap1_din),
        .bm        (snap1_bm),
        .bist_en   (snap1_bist_en),
        .bist_men  (snap1_bist_men),
        .bist_wen  (snap1_bist_wen),
        .bist_ren  (snap1_bist_ren),
        .bist_addr (snap1_bist_addr),
        .bist_din  (snap1_bist_din),
        .bist_bm   (snap1_bist_bm),
        .dout      (snap1_dout)
    );

    camden_sram_512x64 u_snap2 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (snap2_men),
        .wen       (snap2_wen),
        .ren       (snap2_ren),
        .addr      (snap2_addr),
        .din       (snap2_din),
        .bm        (snap2_bm),
        .bist_en   (snap2_bist_en),
        .bist_men  (snap2_bist_men),
        .bist_wen  (snap2_bist_wen),
        .bist_ren  (snap2_bist_ren),
        .bist_addr (snap2_bist_addr),
        .bist_din  (snap2_bist_din),
        .bist_bm   (snap2_bist_bm),
        .dout      (snap2_dout)
    );

    camden_sram_512x64 u_snap3 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (snap3_men),
        .wen       (snap3_wen),
        .ren       (snap3_ren),
        .addr      (snap3_addr),
        .din       (snap3_din),
        .bm        (snap3_bm),
        .bist_en   (snap3_bist_en),
        .bist_men  (snap3_bist_men),
        .bist_wen  (snap3_bist_wen),
        .bist_ren  (snap3_bist_ren),
        .bist_addr (snap3_bist_addr),
        .bist_din  (snap3_bist_din),
        .bist_bm   (snap3_bist_bm),
        .dout      (snap3_dout)
    );

    camden_sram_512x64 u_dly0 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (dly0_men),
        .wen       (dly0_wen),
        .ren       (dly0_ren),
        .addr      (dly0_addr),
        .din       (dly0_din),
        .bm        (dly0_bm),
        .bist_en   (dly0_bist_en),
        .bist_men  (dly0_bist_men),
        .bist_wen  (dly0_bist_wen),
        .bist_ren  (dly0_bist_ren),
        .bist_addr (dly0_bist_addr),
        .bist_din  (dly0_bist_din),
        .bist_bm   (dly0_bist_bm),
        .dout      (dly0_dout)
    );

    camden_sram_512x64 u_dly1 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (dly1_men),
        .wen       (dly1_wen),
        .ren       (dly1_ren),
        .addr      (dly1_addr),
        .din       (dly1_din),
        .bm        (dly1_bm),
        .bist_en   (dly1_bist_en),
        .bist_men  (dly1_bist_men),
        .bist_wen  (dly1_bist_wen),
        .bist_ren  (dly1_bist_ren),
        .bist_addr (dly1_bist_addr),
        .bist_din  (dly1_bist_din),
        .bist_bm   (dly1_bist_bm),
        .dout      (dly1_dout)
    );

    camden_sram_512x32 u_hist0 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (hist0_men),
        .wen       (hist0_wen),
        .ren       (hist0_ren),
        .addr      (hist0_addr),
        .din       (hist0_din),
        .bm        (hist0_bm),
        .bist_en   (hist0_bist_en),
        .bist_men  (hist0_bist_men),
        .bist_wen  (hist0_bist_wen),
        .bist_ren  (hist0_bist_ren),
        .bist_addr (hist0_bist_addr),
        .bist_din  (hist0_bist_din),
        .bist_bm   (hist0_bist_bm),
        .dout      (hist0_dout)
    );

    camden_sram_512x32 u_hist1 (
        .clk       (clk_core),
        .test_mode (test_mode),
        .men       (hist1_men),
        .wen       (hist1_wen),
        .ren       (hist1_ren),
        .addr      (hist1_addr),
        .din       (hist1_din),
        .bm        (hist1_bm),
        .bist_en   (hist1_bist_en),
        .bist_men  (hist1_bist_men),
        .bist_wen  (hist1_bist_wen),
        .bist_ren  (hist1_bist_ren),
        .bist_addr (hist1_bist_addr),
        .bist_din  (hist1_bist_din),
        .bist_bm   (hist1_bist_bm),
        .dout      (hist1_dout)
    );

    // ------------------------------------------------------------------------
    // Memory BIST and test access port
    // ------------------------------------------------------------------------

    mbist u_mbist (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .mbist_enable    (mbist_enable),
        .snap0_bist_en   (snap0_bist_en),
        .snap0_bist_men  (snap0_bist_men),
        .snap0_bist_wen  (snap0_bist_wen),
        .snap0_bist_ren  (snap0_bist_ren),
        .snap0_bist_addr (snap0_bist_addr),
        .snap0_bist_din  (snap0_bist_din),
        .snap0_bist_bm   (snap0_bist_bm),
        .snap0_dout      (snap0_dout),
        .snap1_bist_en   (snap1_bist_en),
        .snap1_bist_men  (snap1_bist_men),
        .snap1_bist_wen  (snap1_bist_wen),
        .snap1_bist_ren  (snap1_bist_ren),
        .snap1_bist_addr (snap1_bist_addr),
        .snap1_bist_din  (snap1_bist_din),
        .snap1_bist_bm   (snap1_bist_bm),
        .snap1_dout      (snap1_dout),
        .snap2_bist_en   (snap2_bist_en),
        .snap2_bist_men  (snap2_bist_men),
        .snap2_bist_wen  (snap2_bist_wen),
        .snap2_bist_ren  (snap2_bist_ren),
        .snap2_bist_addr (snap2_bist_addr),
        .snap2_bist_din  (snap2_bist_din),
        .snap2_bist_bm   (snap2_bist_bm),
        .snap2_dout      (snap2_dout),
        .snap3_bist_en   (snap3_bist_en),
        .snap3_bist_men  (snap3_bist_men),
        .snap3_bist_wen  (snap3_bist_wen),
        .snap3_bist_ren  (snap3_bist_ren),
        .snap3_bist_addr (snap3_bist_addr),
        .snap3_bist_din  (snap3_bist_din),
        .snap3_bist_bm   (snap3_bist_bm),
        .snap3_dout      (snap3_dout),
        .dly0_bist_en    (dly0_bist_en),
        .dly0_bist_men   (dly0_bist_men),
        .dly0_bist_wen   (dly0_bist_wen),
        .dly0_bist_ren   (dly0_bist_ren),
        .dly0_bist_addr  (dly0_bist_addr),
        .dly0_bist_din   (dly0_bist_din),
        .dly0_bist_bm    (dly0_bist_bm),
        .dly0_dout       (dly0_dout),
        .dly1_bist_en    (dly1_bist_en),
        .dly1_bist_men   (dly1_bist_men),
        .dly1_bist_wen   (dly1_bist_wen),
        .dly1_bist_ren   (dly1_bist_ren),
        .dly1_bist_addr  (dly1_bist_addr),
        .dly1_bist_din   (dly1_bist_din),
        .dly1_bist_bm    (dly1_bist_bm),
        .dly1_dout       (dly1_dout),
        .hist0_bist_en   (hist0_bist_en),
        .hist0_bist_men  (hist0_bist_men),
        .hist0_bist_wen  (hist0_bist_wen),
        .hist0_bist_ren  (hist0_bist_ren),
        .hist0_bist_addr (hist0_bist_addr),
        .hist0_bist_din  (hist0_bist_din),
        .hist0_bist_bm   (hist0_bist_bm),
        .hist0_dout      (hist0_dout),
        .hist1_bist_en   (hist1_bist_en),
        .hist1_bist_men  (hist1_bist_men),
        .hist1_bist_wen  (hist1_bist_wen),
        .hist1_bist_ren  (hist1_bist_ren),
        .hist1_bist_addr (hist1_bist_addr),
        .hist1_bist_din  (hist1_bist_din),
        .hist1_bist_bm   (hist1_bist_bm),
        .hist1_dout      (hist1_dout),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    // The tdo pad is a plain output, so tdo_enable is left open.
    jtag_tap u_jtag_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tdo_enable   (),
        .test_mode    (test_mode),
        .mbist_enable (mbist_enable),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

endmodule
