// ============================================================================
// camden_tb.sv    Self-checking top-level testbench of Camden-MRC
// ============================================================================

`timescale 1ns / 1ps

module camden_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real LINK_PERIOD  = 24.801;
    localparam real LINK_PHASE   = 5.371;
    localparam real TCK_PERIOD   = 50.0;
    localparam real TCK_PHASE    = 13.93;

    localparam int  RESET_CYCLES = 8;
    localparam int  RX_CREDITS   = 32;
    localparam int  HOST_BUFFER  = 64;
    localparam int  TRAIN_LIMIT  = 1500;

    localparam int  INSTANT_CYCLES = 2880;
    localparam int  INSTANT_WORDS  = 68;

    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_CONTROL      = 8'h01;
    localparam logic [7:0] REG_THRESHOLD    = 8'h02;
    localparam logic [7:0] REG_STEP         = 8'h03;
    localparam logic [7:0] REG_PASSES       = 8'h04;
    localparam logic [7:0] REG_BURST_LEN    = 8'h05;
    localparam logic [7:0] REG_STATUS       = 8'h06;
    localparam logic [7:0] REG_BURSTS       = 8'h08;
    localparam logic [7:0] REG_OVERRUNS     = 8'h09;
    localparam logic [7:0] REG_LOST_SYMBOLS = 8'h0A;
    localparam logic [7:0] REG_SOFT_DROPPED = 8'h0B;
    localparam logic [7:0] REG_ERRORS       = 8'h0C;
    localparam logic [7:0] REG_EVENTS_LOST  = 8'h0D;
    localparam logic [7:0] REG_QUEUE_MAX    = 8'h0E;
    localparam logic [7:0] REG_TRAIN_MAX    = 8'h0F;

    localparam logic [15:0] ID_VALUE = 16'hCD02;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_SCAN_MODE    = 4'b0010;
    localparam logic [3:0]  IR_MBIST_RUN    = 4'b0011;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b0100;
    localparam logic [3:0]  IR_BYPASS       = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE    = 32'h1C4D0FFF;

    localparam int  EVENT_FROZEN  = 0;
    localparam int  EVENT_OVERRUN = 1;

    localparam int  STIM_DEPTH    = 1 << 18;
    localparam int  SYMBOL_DEPTH  = 1 << 14;
    localparam int  MAX_BURSTS    = 256;

    // ------------------------------------------------------------------------
    // Chip pins
    // ------------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_link   = 1'b0;
    logic        tck        = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_link_n = 1'b0;
    logic        trst_n     = 1'b0;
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

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Edges are placed from absolute times, so rounding to the 1 ps
    // precision never accumulates and the core keeps exactly three cycles
    // per link word.
    real core_period = 8.267;

    initial begin : core_clock
        real edge_time;
        void'($value$plusargs("period_ns=%f", core_period));
        edge_time = 0.0;
        forever begin
            edge_time = edge_time + core_period / 2.0;
            #(edge_time - $realtime);
            clk_core = ~clk_core;
        end
    end

    initial begin : link_clock
        real edge_time;
        edge_time = LINK_PHASE;
        forever begin
            #(edge_time - $realtime);
            clk_link = ~clk_link;
            edge_time = edge_time + LINK_PERIOD / 2.0;
        end
    end

    initial begin : test_clock
        real edge_time;
        edge_time = TCK_PHASE;
        forever begin
            #(edge_time - $realtime);
            tck = ~tck;
            edge_time = edge_time + TCK_PERIOD / 2.0;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    string test_name  = "";
    int    failures   = 0;
    bit    keep_going = 1'b0;
    bit    trace      = 1'b0;
    bit    real_time  = 1'b0;

    function automatic void fail(input string reason);
        failures++;
        $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
        if (!keep_going) begin
            $error("%s", reason);
            $finish;
        end
    endfunction

    function automatic void check_equal(input string what, input int seen, input int expected);
        if (seen != expected)
            fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
    endfunction

    task automatic finish_test();
        if (failures == 0)
            $display("BENCH PASS");
        else
            $error("%0d checks failed", failures);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Host link state
    // ------------------------------------------------------------------------

    // Queue entries are {valid, last, data}, the layout of the stimulus file.
    logic [17:0] send_queue  [$];
    logic [17:0] force_queue [$];

    bit     monitors_on        = 1'b0;
    bit     tck_host           = 1'b0;
    bit     link_down          = 1'b0;
    int     down_edges         = 0;
    longint link_cycle         = 0;
    longint core_cycle         = 0;
    longint watchdog_cycles    = 100000;

    int     rx_credit_count    = 0;
    int     rx_credit_pulses   = 0;
    int     words_sent         = 0;
    int     credit_stalls      = 0;
    longint queue_pops         = 0;
    bit     strict_rate        = 1'b0;
    bit     pacing_on          = 1'b0;
    int     pace_from          = 0;
    int     pace_to            = 1 << 30;
    int     instants_sent      = 0;
    longint instant_spacing    = 0;
    longint instant_cycle      = 0;
    int     packet_position    = 0;
    longint last_send_cycle    = 0;
    longint first_credit_cycle = 0;
    longint release_cycle      = 0;

    bit     first_credit_seen  = 1'b0;
    bit     grant_open         = 1'b0;
    int     grant_delay        = 0;
    int     grant_countdown    = 0;
    bit     tx_hold            = 1'b0;
    int     tx_to_grant        = 0;
    int     tx_granted         = 0;
    int     tx_granted_prev    = 0;
    int     tx_words           = 0;
    longint grant_cycle        = 0;
    longint last_receive_cycle = 0;

    bit          have_header = 1'b0;
    logic [15:0] header_word = 16'h0000;

    // Received packets, {header, data}, and their sorted views
    logic [31:0] packet_log     [$];
    logic [31:0] soft_log       [$];
    logic [31:0] event_log      [$];
    logic [31:0] event_pending  [$];
    logic [31:0] response_queue [$];
    real         soft_time      [$];
    real         event_time     [$];

    // Samples as they leave the host, {antenna, channel}, and the start of
    // each instant (its antenna-0 header)
    bit          log_samples    = 1'b0;
    logic [15:0] sent_header    = 16'h0000;
    logic [5:0]  sent_stream    [$];
    real         sent_time      [$];
    real         instant_start  [$];

    // Background sample traffic
    bit    traffic_on        = 1'b0;
    int    traffic_mode      = 0;
    int    traffic_antennas  = 4;
    int    traffic_padding   = 0;
    int    host_instant      = 0;

    // ------------------------------------------------------------------------
    // Config-run burst
    // ------------------------------------------------------------------------

    localparam int BURST_SYMBOLS = 160;

    int burst_start = 1 << 30;
    int burst_phase [0:BURST_SYMBOLS-1];

    int sync_symbol [0:15] = '{0, 3, 2, 4, 0, 1, 6, 4, 1, 7, 2, 5, 6, 5, 7, 3};
    int const_i     [0:7]  = '{64, 45, 0, -45, -64, -45, 0, 45};
    int const_q     [0:7]  = '{0, 45, 64, 45, 0, -45, -64, -45};

    // Symbol 0 is the reference before the sync sequence, 1 to 16 are the
    // sync symbols and the rest carry random data.
    task automatic make_burst_phases();
        int phase;
        phase = 0;
        burst_phase[0] = 0;
        for (int k = 0; k < 16; k++) begin
            phase = (phase + sync_symbol[k]) % 8;
            burst_phase[k + 1] = phase;
        end
        for (int k = 17; k < BURST_SYMBOLS; k++) begin
            phase = (phase + int'($urandom_range(7, 0))) % 8;
            burst_phase[k] = phase;
        end
    endtask

    function automatic logic [15:0] traffic_sample(input int antenna, input int channel, input int instant);
        int symbol;
        int point;
        logic [7:0] sample_i;
        logic [7:0] sample_q;
        if (traffic_mode == 0)
            return 16'($urandom);
        if (channel != 0 || instant < burst_start)
            return 16'h0000;
        symbol = (instant - burst_start) / 4;
        point  = (symbol < BURST_SYMBOLS) ? burst_phase[symbol] : burst_phase[BURST_SYMBOLS-1];
        sample_i = 8'(const_i[point]);
        sample_q = 8'(const_q[point]);
        return {sample_i, sample_q};
    endfunction

    // ------------------------------------------------------------------------
    // Host packet helpers
    // ------------------------------------------------------------------------

    function automatic logic [17:0] word_entry(input logic [15:0] data, input bit last);
        return {1'b1, last, data};
    endfunction

    function automatic logic [15:0] sample_header(input int antenna);
        return {2'b00, 2'(antenna), 12'h000};
    endfunction

    // A packet of `words` samples with last on sample `last_at` (-1: none).
    task automatic push_sample_packet(input int antenna, input int words, input int last_at);
        send_queue.push_back(word_entry(sample_header(antenna), 1'b0));
        if (antenna == 0)
            host_instant++;
        for (int channel = 0; channel < words; channel++)
            send_queue.push_back(word_entry(traffic_sample(antenna, channel % 16, host_instant - 1),
                                            channel == last_at));
    endtask

    task automatic push_instant();
        for (int antenna = 0; antenna < traffic_antennas; antenna++)
            push_sample_packet(antenna, 16, 15);
        for (int idle = 0; idle < traffic_padding; idle++)
            send_queue.push_back(18'h00000);
    endtask

    task automatic push_write(input logic [7:0] address, input logic [15:0] value);
        send_queue.push_back(word_entry({2'b01, 6'h00, address}, 1'b0));
        send_queue.push_back(word_entry(value, 1'b1));
    endtask

    task automatic push_read(input logic [7:0] address);
        send_queue.push_back(word_entry({2'b10, 6'h00, address}, 1'b1));
    endtask

    // Returns once the read has left the host, behind any queued traffic.
    task automatic send_read(input logic [7:0] address);
        longint target;
        push_read(address);
        target = queue_pops + longint'(send_queue.size());
        while (queue_pops < target)
            @(posedge clk_link);
    endtask

    task automatic push_reserved();
        send_queue.push_back(word_entry(16'hC000, 1'b1));
    endtask

    // Returns once every word queued so far has left the host.
    task automatic wait_queue_sent();
        longint target;
        target = queue_pops + longint'(send_queue.size());
        while (queue_pops < target)
            @(posedge clk_link);
    endtask

    // ------------------------------------------------------------------------
    // Host link model
    // ------------------------------------------------------------------------

    task automatic host_link_restart();
        rx_credit_count    = 0;
        rx_credit_pulses   = 0;
        words_sent         = 0;
        packet_position    = 0;
        first_credit_seen  = 1'b0;
        grant_open         = 1'b0;
        grant_countdown    = 0;
        tx_to_grant        = 0;
        tx_granted         = 0;
        tx_granted_prev    = 0;
        tx_words           = 0;
        have_header        = 1'b0;
        send_queue.delete();
    endtask

    task automatic host_packet(input logic [15:0] header, input logic [15:0] data);
        logic [31:0] packet;
        packet = {header, data};
        packet_log.push_back(packet);
        if (trace)
            $display("%0.3f ns: packet %04h %04h", $realtime, header, data);
        case (header[15:14])
            2'b00: begin
                if (header[9:8] != 2'b00 || data[15] != 1'b0)
                    fail($sformatf("soft-bit packet %04h %04h has unnamed bits set", header, data));
                soft_log.push_back({header[13:10], header[7:0], 5'b00000, data[14:0]});
                soft_time.push_back($realtime);
            end
            2'b01: begin
                if (header[12:8] != 5'b00000)
                    fail($sformatf("response header %04h has unnamed bits set", header));
                response_queue.push_back(packet);
            end
            2'b10: begin
                if (header[7:0] != 8'h00 || header[9:8] == 2'b11)
                    fail($sformatf("event header %04h is malformed", header));
                event_log.push_back(packet);
                event_time.push_back($realtime);
                event_pending.push_back(packet);
            end
            default:
                fail($sformatf("transmit packet of reserved type, header %04h", header));
        endcase
    endtask

    task automatic host_receive();
        if (link_down) begin
            // A word launched before the reset edge may still be seen once.
            if (down_edges > 1 && tx_valid !== 1'b0)
                fail("tx_valid is high while a link reset is asserted");
            return;
        end
        if (tx_valid === 1'b1) begin
            tx_words++;
            last_receive_cycle = link_cycle;
            if (tx_words > tx_granted_prev)
                fail($sformatf("chip sent transmit word %0d with only %0d credits granted",
                               tx_words, tx_granted_prev));
            tx_to_grant++;
            if (!have_header) begin
                if (tx_last === 1'b1)
                    fail($sformatf("tx_last on the header word %04h", tx_data));
                header_word = tx_data;
                have_header = 1'b1;
            end else begin
                if (tx_last !== 1'b1)
                    fail($sformatf("second word of packet %04h has no tx_last", header_word));
                have_header = 1'b0;
                host_packet(header_word, tx_data);
            end
        end else if (tx_valid !== 1'b0) begin
            fail("tx_valid is unknown");
        end
    endtask

    task automatic host_credit_in();
        if (link_down) begin
            if (down_edges > 1 && rx_credit !== 1'b0)
                fail("rx_credit pulses while a link reset is asserted");
            return;
        end
        if (rx_credit === 1'b1) begin
            rx_credit_count++;
            rx_credit_pulses++;
            if (rx_credit_count > RX_CREDITS)
                fail($sformatf("host holds %0d receive credits, more than the FIFO", rx_credit_count));
            if (!first_credit_seen) begin
                first_credit_seen  = 1'b1;
                first_credit_cycle = link_cycle;
                grant_countdown    = grant_delay;
            end
        end else if (rx_credit !== 1'b0) begin
            fail("rx_credit is unknown");
        end
    endtask

    task automatic host_grant();
        tx_granted_prev = tx_granted;
        tx_credit <= 1'b0;
        if (link_down)
            return;
        if (first_credit_seen && !grant_open) begin
            if (grant_countdown == 0) begin
                grant_open  = 1'b1;
                grant_cycle = link_cycle;
                tx_to_grant = tx_to_grant + HOST_BUFFER;
            end else begin
                grant_countdown--;
            end
        end
        if (grant_open && !tx_hold && tx_to_grant > 0) begin
            tx_credit <= 1'b1;
            tx_to_grant--;
            tx_granted++;
        end
    endtask

    function automatic void log_sample(input logic [17:0] entry, input int position);
        if (position == 0) begin
            sent_header = entry[15:0];
            if (entry[15:12] == 4'b0000)
                instant_start.push_back($realtime);
        end else if (sent_header[15:14] == 2'b00) begin
            sent_stream.push_back({sent_header[13:12], 4'(position - 1)});
            sent_time.push_back($realtime);
        end
    endfunction

    task automatic host_send();
        logic [17:0] entry;
        rx_valid <= 1'b0;
        rx_last  <= 1'b0;
        rx_data  <= 16'h0000;
        if (link_down) begin
            // Words offered during a reset ignore credit, the chip must drop them.
            if (force_queue.size() > 0) begin
                entry = force_queue.pop_front();
                rx_valid <= entry[17];
                rx_last  <= entry[16];
                rx_data  <= entry[15:0];
            end
            return;
        end
        if (send_queue.size() == 0 && traffic_on)
            push_instant();
        if (send_queue.size() == 0)
            return;
        entry = send_queue[0];
        if (pacing_on && packet_position == 0 && entry[17] && entry[15:12] == 4'b0000) begin
            if (instants_sent > pace_from && instants_sent <= pace_to
                && link_cycle - instant_cycle < instant_spacing)
                return;
            if (rx_credit_count > 0) begin
                instant_cycle = link_cycle;
                instants_sent++;
            end
        end
        if (!entry[17]) begin
            void'(send_queue.pop_front());
            queue_pops++;
            rx_data <= entry[15:0];
        end else if (rx_credit_count > 0) begin
            void'(send_queue.pop_front());
            queue_pops++;
            rx_valid <= 1'b1;
            rx_last  <= entry[16];
            rx_data  <= entry[15:0];
            rx_credit_count--;
            words_sent++;
            last_send_cycle = link_cycle;
            if (log_samples)
                log_sample(entry, packet_position);
            packet_position = entry[16] ? 0 : packet_position + 1;
        end else begin
            credit_stalls++;
            if (strict_rate)
                fail("host has a word to send and no receive credit");
        end
    endtask

    always @(posedge clk_link) begin : host
        link_cycle++;
        if (link_down)
            down_edges++;
        if (link_cycle > watchdog_cycles)
            fail($sformatf("watchdog after %0d link cycles", link_cycle));
        if (tck_host) begin
            // pins belong to the test-mode host
        end else if (monitors_on) begin
            host_credit_in();
            host_receive();
            host_grant();
            host_send();
        end else begin
            tx_credit <= 1'b0;
            rx_valid  <= 1'b0;
            rx_last   <= 1'b0;
        end
    end

    always @(posedge clk_core)
        if (monitors_on)
            core_cycle++;

    // ------------------------------------------------------------------------
    // Host tasks
    // ------------------------------------------------------------------------

    task automatic link_wait(input int cycles);
        repeat (cycles) @(posedge clk_link);
    endtask

    task automatic wait_send_empty();
        int waited;
        waited = 0;
        while (send_queue.size() > 0) begin
            @(posedge clk_link);
            waited++;
            if (waited > 4 * STIM_DEPTH)
                fail("send queue never drained");
        end
    endtask

    // Waits until the chip has sent nothing for `quiet` link cycles, counted
    // from the call at the earliest.
    task automatic wait_transmit_quiet(input int quiet, input int limit);
        int     waited;
        longint start_cycle;
        waited = 0;
        start_cycle = link_cycle;
        while (link_cycle - ((last_receive_cycle > start_cycle) ? last_receive_cycle : start_cycle)
               < longint'(quiet) || have_header) begin
            @(posedge clk_link);
            waited++;
            if (waited > limit)
                fail("transmit stream never went quiet");
        end
    endtask

    task automatic wait_full_credit(input string where);
        int waited;
        waited = 0;
        while (rx_credit_count < RX_CREDITS) begin
            @(posedge clk_link);
            waited++;
            if (waited > 400)
                fail($sformatf("%s: only %0d receive credits returned", where, rx_credit_count));
        end
        link_wait(24);
        check_equal({where, ": receive credits"}, rx_credit_count, RX_CREDITS);
    endtask

    // Receive credit settles at the full FIFO once traffic stops.
    task automatic check_credit_settled(input string where);
        traffic_on = 1'b0;
        wait_send_empty();
        link_wait(60);
        check_equal({where, ": receive credits after traffic"}, rx_credit_count, RX_CREDITS);
    endtask

    // One process serves every read, so its code is built once and not at
    // each call site.
    logic [7:0]  register_address  = 8'h00;
    logic [15:0] register_expected = 16'h0000;
    logic [15:0] register_value    = 16'h0000;
    bit          register_unknown  = 1'b0;
    bit          register_check    = 1'b0;
    bit          register_busy     = 1'b0;
    string       register_where    = "";

    initial begin : register_server
        int          waited;
        logic [31:0] packet;
        forever begin
            wait (register_busy);
            if (response_queue.size() != 0)
                fail($sformatf("response %08h arrived with no read", response_queue[0]));
            push_read(register_address);
            waited = 0;
            while (response_queue.size() == 0) begin
                @(posedge clk_link);
                waited++;
                if (waited > 3000)
                    fail($sformatf("%s: no response to a read of 0x%02h", register_where, register_address));
            end
            packet           = response_queue.pop_front();
            register_value   = packet[15:0];
            register_unknown = packet[29];
            if (packet[23:16] != register_address)
                fail($sformatf("%s: response to a read of 0x%02h carries address 0x%02h",
                               register_where, register_address, packet[23:16]));
            if (register_check && register_unknown)
                fail($sformatf("%s: register 0x%02h answered as unknown", register_where, register_address));
            if (register_check && register_value !== register_expected)
                fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", register_where,
                               register_address, register_value, register_expected));
            register_busy = 1'b0;
        end
    end

    task automatic read_register(input logic [7:0] address, output logic [15:0] value,
                                 output bit unknown);
        register_address = address;
        register_check   = 1'b0;
        register_where   = "read";
        register_busy    = 1'b1;
        wait (!register_busy);
        value   = register_value;
        unknown = register_unknown;
    endtask

    task automatic check_register(input logic [7:0] address, input logic [15:0] expected,
                                  input string where);
        register_address  = address;
        register_expected = expected;
        register_check    = 1'b1;
        register_where    = where;
        register_busy     = 1'b1;
        wait (!register_busy);
    endtask

    task automatic check_unknown_address(input logic [7:0] address);
        logic [15:0] value;
        bit          unknown;
        read_register(address, value, unknown);
        if (!unknown || value !== 16'h0000)
            fail($sformatf("read of unknown address 0x%02h gave flag %0d and data 0x%04h",
                           address, unknown, value));
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] value);
        push_write(address, value);
        wait_send_empty();
    endtask

    task automatic expect_error_event(input int code, input string where);
        int waited;
        logic [31:0] packet;
        waited = 0;
        while (event_pending.size() == 0) begin
            @(posedge clk_link);
            waited++;
            if (waited > 3000)
                fail($sformatf("%s: no error event %0d", where, code));
        end
        packet = event_pending.pop_front();
        if (packet[31:16] != 16'h8200 || packet[15:0] != 16'(code))
            fail($sformatf("%s: event %08h, expected error %0d", where, packet, code));
    endtask

    task automatic check_no_events(input string where);
        if (event_pending.size() != 0)
            fail($sformatf("%s: unexpected event %08h", where, event_pending[0]));
    endtask

    logic [7:0]  reset_address [0:14] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08,
                                          8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F};
    logic [15:0] reset_value   [0:14] = '{16'hCD02, 16'd1, 16'd14, 16'd1, 16'd3, 16'd32, 16'd0, 16'd0,
                                          16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};

    task automatic check_reset_values(input string where);
        for (int i = 0; i < 15; i++)
            check_register(reset_address[i], reset_value[i], where);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic assert_resets(input bit core, input bit link, input bit tap);
        if (core || link) begin
            link_down  = 1'b1;
            down_edges = 0;
            traffic_on = 1'b0;
            host_link_restart();
        end
        if (core) rst_core_n = 1'b0;
        if (link) rst_link_n = 1'b0;
        if (tap)  trst_n     = 1'b0;
    endtask

    // The host zeroes its counts at the same release as the chip.
    task automatic release_resets(input bit core, input bit link, input bit tap);
        if (core) rst_core_n = 1'b1;
        if (link) rst_link_n = 1'b1;
        if (tap)  trst_n     = 1'b1;
        if (core || link) begin
            host_link_restart();
            link_down     = 1'b0;
            release_cycle = link_cycle;
            force_queue.delete();
        end
        if (core)
            host_instant = 0;
    endtask

    task automatic pulse_resets(input bit core, input bit link, input bit tap);
        assert_resets(core, link, tap);
        #(RESET_CYCLES * LINK_PERIOD);
        release_resets(core, link, tap);
    endtask

    // All three resets together, longer than the minimum at power-up.
    task automatic power_up();
        link_down  = 1'b1;
        down_edges = 0;

        // A falling edge on every reset, so that registers with an
        // asynchronous reset leave their random start state in simulation.
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        trst_n     = 1'b1;
        #(1.0);
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        trst_n     = 1'b0;
        tms        = 1'b1;
        link_wait(RESET_CYCLES + 4);
        #(3.3);
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        trst_n     = 1'b1;
        host_link_restart();
        link_down   = 1'b0;
        monitors_on = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Test access port
    // ------------------------------------------------------------------------

    localparam int TAP_IR  = 0;
    localparam int TAP_DR  = 1;
    localparam int TAP_TMS = 2;

    // One process drives every scan. TMS and TDI change on the falling edge
    // and TDO is sampled on the rising one. Each scan starts with TMS low,
    // which leaves Test-Logic-Reset and holds Run-Test/Idle.
    int          tap_operation = TAP_TMS;
    int          tap_length    = 0;
    logic [63:0] tap_in        = 64'h0;
    logic [63:0] tap_out       = 64'h0;
    bit          tap_busy      = 1'b0;

    task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
        #(1.0);
        if (tdo !== tdo_value)
            fail("tdo changed on the rising edge of tck");
    endtask

    initial begin : tap_server
        bit out_bit;
        forever begin
            wait (tap_busy);
            tap_out = 64'h0;
            if (tap_operation == TAP_TMS) begin
                for (int i = 0; i < tap_length; i++)
                    tap_step(tap_in[i], 1'b0, out_bit);
            end else begin
                tap_step(1'b0, 1'b0, out_bit);
                tap_step(1'b1, 1'b0, out_bit);
                if (tap_operation == TAP_IR)
                    tap_step(1'b1, 1'b0, out_bit);
                tap_step(1'b0, 1'b0, out_bit);
                tap_step(1'b0, 1'b0, out_bit);
                for (int i = 0; i < tap_length; i++) begin
                    tap_step(i == tap_length - 1, tap_in[i], out_bit);
                    tap_out[i] = out_bit;
                end
                tap_step(1'b1, 1'b0, out_bit);
                tap_step(1'b0, 1'b0, out_bit);
            end
            tap_busy = 1'b0;
        end
    end

    task automatic tap_run(input int operation, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
        tap_operation = operation;
        tap_length    = length;
        tap_in        = data_in;
        tap_busy      = 1'b1;
        wait (!tap_busy);
        data_out = tap_out;
    endtask

    task automatic tap_move(input bit tms_value);
        logic [63:0] unused;
        tap_run(TAP_TMS, 1, {63'h0, tms_value}, unused);
    endtask

    // Five clocks with TMS high reach Test-Logic-Reset from any state.
    task automatic tap_logic_reset();
        logic [63:0] unused;
        tap_run(TAP_TMS, 6, 64'h1F, unused);
    endtask

    task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic [63:0] shifted;
        tap_run(TAP_IR, 4, {60'h0, instruction}, shifted);
        captured = shifted[3:0];
    endtask

    task automatic tap_load(input logic [3:0] instruction);
        logic [3:0] captured;
        tap_shift_ir(instruction, captured);
        if (captured[1:0] !== 2'b01)
            fail($sformatf("instruction register captured %04b, expected xx01", captured));
    endtask

    task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        tap_run(TAP_DR, length, data_in, data_out);
    endtask

    task automatic check_idcode(input string where);
        logic [63:0] shifted;
        tap_shift_dr(32, 64'h0, shifted);
        if (shifted[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE reads %08h", where, shifted[31:0]));
    endtask

    task automatic check_bypass(input string where);
        logic [63:0] pattern;
        logic [63:0] shifted;
        pattern = {$urandom, $urandom};
        tap_shift_dr(33, pattern, shifted);
        if (shifted[0] !== 1'b0)
            fail($sformatf("%s: bypass captured 1", where));
        if (shifted[32:1] !== pattern[31:0])
            fail($sformatf("%s: bypass gave %08h for %08h, not one bit of delay", where,
                           shifted[32:1], pattern[31:0]));
    endtask

    task automatic read_mbist_status(output logic [8:0] status);
        logic [63:0] shifted;
        tap_shift_dr(9, 64'h0, shifted);
        status = shifted[8:0];
    endtask

    // ------------------------------------------------------------------------
    // Test-mode host
    // ------------------------------------------------------------------------

    // Test mode runs the link pads on tck, so this host takes over the pins
    // from the link-clock host and moves one word per tck cycle.
    logic [17:0] tck_queue [$];
    bit          credit_ignored = 1'b0;

    always @(negedge tck) begin : test_mode_host
        logic [17:0] entry;
        if (tck_host) begin
            host_credit_in();
            if (tx_valid !== 1'b0)
                fail("chip transmitted in test mode with nothing to send or no credit");

            rx_valid  = 1'b0;
            rx_last   = 1'b0;
            rx_data   = 16'h0000;
            tx_credit = 1'b0;
            if (!link_down && tck_queue.size() > 0) begin
                entry = tck_queue[0];
                if (!entry[17]) begin
                    void'(tck_queue.pop_front());
                end else if (credit_ignored || rx_credit_count > 0) begin
                    void'(tck_queue.pop_front());
                    rx_valid = 1'b1;
                    rx_last  = entry[16];
                    rx_data  = entry[15:0];
                    rx_credit_count--;
                    words_sent++;
                end
            end
        end
    end

    task automatic tck_wait(input int cycles);
        repeat (cycles) @(negedge tck);
    endtask

    task automatic wait_tck_queue(input string where);
        int waited;
        waited = 0;
        while (tck_queue.size() > 0) begin
            @(negedge tck);
            waited++;
            if (waited > 4000)
                fail($sformatf("%s: test-mode words never left the host", where));
        end
    endtask

    task automatic wait_tck_credit(input string where);
        int waited;
        waited = 0;
        while (rx_credit_count < RX_CREDITS) begin
            @(negedge tck);
            waited++;
            if (waited > 400)
                fail($sformatf("%s: only %0d receive credits in test mode", where, rx_credit_count));
        end
        tck_wait(40);
        check_equal({where, ": receive credits in test mode"}, rx_credit_count, RX_CREDITS);
    endtask

    // The link-clock host stops with its credit home and its grants made,
    // so no word or credit pulse straddles the clock switch.
    task automatic enter_test_mode(input string where);
        int waited;
        traffic_on = 1'b0;
        wait_send_empty();
        wait_transmit_quiet(30, 3000);
        waited = 0;
        while (rx_credit_count < RX_CREDITS || tx_to_grant > 0) begin
            @(posedge clk_link);
            waited++;
            if (waited > 400)
                fail($sformatf("%s: link host never settled", where));
        end
        link_wait(4);
        tck_host = 1'b1;
        check_scan_mode(1'b0, 1'b1, where);
    endtask

    task automatic leave_test_mode(input string where);
        check_scan_mode(1'b1, 1'b0, where);
        link_wait(4);
        tck_host = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [19:0] stim_memory   [0:STIM_DEPTH-1];
    logic [31:0] expect_memory [0:SYMBOL_DEPTH-1];
    logic [31:0] truth_memory  [0:SYMBOL_DEPTH-1];
    logic [31:0] info_memory   [0:63];

    int case_bursts      = -1;
    int case_burst_len   = -1;
    int case_mask        = -1;
    int case_bit_errors  = -1;
    int case_stim_lines  = -1;
    int case_config      = -1;
    int case_pace_from   = -1;
    int case_pace_to     = -1;
    int expect_lines     = 0;
    int truth_lines      = 0;

    task automatic load_case(input string name);
        string prefix;
        prefix = {"tests/cases/", name};
        for (int i = 0; i < STIM_DEPTH; i++)   stim_memory[i]   = 20'hFFFFF;
        for (int i = 0; i < SYMBOL_DEPTH; i++) expect_memory[i] = 32'hFFFFFFFF;
        for (int i = 0; i < SYMBOL_DEPTH; i++) truth_memory[i]  = 32'hFFFFFFFF;
        for (int i = 0; i < 64; i++)           info_memory[i]   = 32'hFFFFFFFF;
        $readmemh({prefix, ".info.hex"},   info_memory);
        $readmemh({prefix, ".stim.hex"},   stim_memory);
        $readmemh({prefix, ".expect.hex"}, expect_memory);
        $readmemh({prefix, ".truth.hex"},  truth_memory);

        for (int i = 0; i < 64 && info_memory[i] != 32'hFFFFFFFF; i++) begin
            case (info_memory[i][31:24])
                8'h01: case_bursts     = int'(info_memory[i][23:0]);
                8'h02: case_burst_len  = int'(info_memory[i][23:0]);
                8'h03: case_mask       = int'(info_memory[i][23:0]);
                8'h04: case_bit_errors = int'(info_memory[i][23:0]);
                8'h05: case_stim_lines = int'(info_memory[i][23:0]);
                8'h06: case_config     = int'(info_memory[i][23:0]);
                8'h07: case_pace_from  = int'(info_memory[i][23:0]);
                8'h08: case_pace_to    = int'(info_memory[i][23:0]);
                default: ;
            endcase
        end
        if (case_bursts < 0 || case_burst_len < 1 || case_mask < 0 || case_stim_lines < 1)
            fail($sformatf("case %s has no usable info file", name));
        if (case_stim_lines >= STIM_DEPTH || stim_memory[case_stim_lines] != 20'hFFFFF)
            fail($sformatf("case %s: stimulus does not end after %0d lines", name, case_stim_lines));

        expect_lines = 0;
        while (expect_lines < SYMBOL_DEPTH && expect_memory[expect_lines] != 32'hFFFFFFFF)
            expect_lines++;
        truth_lines = 0;
        while (truth_lines < SYMBOL_DEPTH && truth_memory[truth_lines] != 32'hFFFFFFFF)
            truth_lines++;
        if (truth_lines != expect_lines)
            fail($sformatf("case %s: %0d truth lines for %0d expected symbols", name, truth_lines, expect_lines));
        $display("case %s: %0d bursts of %0d symbols, mask %04h, %0d stimulus lines",
                 name, case_bursts, case_burst_len, case_mask, case_stim_lines);
    endtask

    // ------------------------------------------------------------------------
    // Case analysis
    // ------------------------------------------------------------------------

    int burst_count;
    int burst_channel  [0:MAX_BURSTS-1];
    int burst_line     [0:MAX_BURSTS-1][0:255];
    int burst_received [0:MAX_BURSTS-1];
    int burst_first    [0:MAX_BURSTS-1];
    int burst_errors   [0:MAX_BURSTS-1];
    bit burst_stale    [0:MAX_BURSTS-1];
    bit burst_loss_ok  [0:MAX_BURSTS-1];

    int figure_bursts_dropped;
    int figure_bursts_overrun;
    int figure_symbols_lost;
    int figure_train_max;
    int frozen_total;
    int overrun_events;

    // Splits the expectation into bursts: a channel starts a new burst
    // whenever its symbol index fails to increase. Bit 16 of a line marks a
    // stale burst and bit 17 a burst whose start may be lost.
    task automatic index_bursts();
        int last_j    [0:15];
        int current   [0:15];
        int channel;
        int j;
        burst_count = 0;
        for (int c = 0; c < 16; c++) begin
            last_j[c]  = 1 << 20;
            current[c] = -1;
        end
        for (int i = 0; i < expect_lines; i++) begin
            channel = int'(expect_memory[i][31:28]);
            j       = int'(expect_memory[i][27:20]);
            if (truth_memory[i][31:20] != expect_memory[i][31:20])
                fail($sformatf("truth line %0d is not for the symbol of expect line %0d", i, i));
            if (j <= last_j[channel]) begin
                if (burst_count >= MAX_BURSTS)
                    fail("too many bursts in the expectation");
                current[channel] = burst_count;
                burst_channel[burst_count] = channel;
                burst_stale[burst_count]   = expect_memory[i][16];
                burst_loss_ok[burst_count] = expect_memory[i][17];
                for (int k = 0; k < 256; k++)
                    burst_line[burst_count][k] = -1;
                burst_count++;
            end
            if (j < 1 || j > case_burst_len)
                fail($sformatf("expect line %0d has symbol %0d outside 1 to %0d", i, j, case_burst_len));
            burst_line[current[channel]][j] = i;
            last_j[channel] = j;
            if (((case_mask >> channel) & 1) == 0)
                fail($sformatf("expected symbols on channel %0d outside the burst mask", channel));
        end
        for (int b = 0; b < burst_count; b++)
            for (int k = 1; k <= case_burst_len; k++)
                if (burst_line[b][k] < 0)
                    fail($sformatf("expected burst %0d on channel %0d lacks symbol %0d", b, burst_channel[b], k));
        check_equal("bursts in the expectation", burst_count, case_bursts);
    endtask

    // A soft value of zero stands for [0, 512) before the floor, so the hard
    // bit is the inverted sign bit, as in the model.
    function automatic int hard_errors(input logic [14:0] soft_bits, input logic [2:0] truth);
        int errors;
        errors = 0;
        for (int b = 0; b < 3; b++)
            if (!soft_bits[5*b + 4] != truth[b])
                errors++;
        return errors;
    endfunction

    function automatic string soft_text(input logic [14:0] soft_bits);
        return $sformatf("%04h (%0d %0d %0d)", soft_bits, $signed(soft_bits[14:10]),
                         $signed(soft_bits[9:5]), $signed(soft_bits[4:0]));
    endfunction

    task automatic analyse_case(input bit allow_loss, input bit staggered);
        int channel;
        int j;
        int line;
        int burst;
        int next_burst [0:15];
        int last_j     [0:15];
        int overrun_values [0:15][$];
        int frozen_count   [0:15];
        int bursts_of      [0:15];
        int lost;
        int value;
        logic [31:0] packet;

        for (int c = 0; c < 16; c++) begin
            next_burst[c]   = 0;
            last_j[c]       = 1 << 20;
            frozen_count[c] = 0;
            bursts_of[c]    = 0;
        end
        for (int b = 0; b < burst_count; b++) begin
            burst_received[b] = 0;
            burst_first[b]    = -1;
            burst_errors[b]   = 0;
            bursts_of[burst_channel[b]]++;
        end

        // Events
        figure_train_max = 0;
        frozen_total     = 0;
        overrun_events   = 0;
        foreach (event_log[i]) begin
            packet  = event_log[i];
            channel = int'(packet[29:26]);
            value   = int'(packet[15:0]);
            case (int'(packet[25:24]))
                EVENT_FROZEN: begin
                    frozen_count[channel]++;
                    frozen_total++;
                    if (int'(value[14:0]) > figure_train_max)
                        figure_train_max = int'(value[14:0]);
                    if (staggered && value[15])
                        fail($sformatf("frozen event of channel %0d is marked queued", channel));
                    if (staggered && int'(value[14:0]) > TRAIN_LIMIT)
                        fail($sformatf("channel %0d froze %0d cycles after take-up, over %0d",
                                       channel, value[14:0], TRAIN_LIMIT));
                end
                EVENT_OVERRUN: begin
                    overrun_values[channel].push_back(value);
                    overrun_events++;
                end
                default:
                    fail($sformatf("error event %0d during a case run", value));
            endcase
        end

        // Soft bits against the expectation, burst by burst in arrival order
        foreach (soft_log[i]) begin
            packet  = soft_log[i];
            channel = int'(packet[31:28]);
            j       = int'(packet[27:20]);
            if (j <= last_j[channel]) begin
                // A new burst on this channel, skipping any that were lost whole.
                burst = -1;
                for (int b = 0; b < burst_count && burst < 0; b++)
                    if (burst_channel[b] == channel && b >= next_burst[channel] && burst_received[b] == 0
                        && !burst_stale[b] && j >= 1 && j <= case_burst_len
                        && expect_memory[burst_line[b][j]][14:0] == packet[14:0])
                        burst = b;
                if (burst < 0) begin
                    line = -1;
                    for (int b = 0; b < burst_count && line < 0; b++)
                        if (burst_channel[b] == channel && b >= next_burst[channel] && !burst_stale[b]
                            && j >= 1 && j <= case_burst_len)
                            line = burst_line[b][j];
                    if (line < 0)
                        fail($sformatf("soft bits for channel %0d symbol %0d, which has no expected burst", channel, j));
                    else
                        fail($sformatf("channel %0d symbol %0d soft bits %s, expected %s", channel, j,
                                       soft_text(packet[14:0]), soft_text(expect_memory[line][14:0])));
                    continue;
                end
                next_burst[channel] = burst + 1;
                burst_first[burst]  = j;
            end else begin
                burst = next_burst[channel] - 1;
                if (j != last_j[channel] + 1)
                    fail($sformatf("channel %0d skipped from symbol %0d to %0d", channel, last_j[channel], j));
            end
            last_j[channel] = j;
            if (j > case_burst_len) begin
                fail($sformatf("channel %0d symbol %0d is past the burst length", channel, j));
                continue;
            end
            line = burst_line[burst][j];
            if (expect_memory[line][14:0] != packet[14:0])
                fail($sformatf("channel %0d symbol %0d soft bits %s, expected %s", channel, j,
                               soft_text(packet[14:0]), soft_text(expect_memory[line][14:0])));
            burst_received[burst]++;
            burst_errors[burst] += hard_errors(packet[14:0], truth_memory[line][2:0]);
        end

        // Loss accounting, one overrun event per burst that lost its start.
        // A stale burst sends no soft bits, and its event has bit 15 set and
        // counts the whole burst.
        figure_bursts_dropped = 0;
        figure_bursts_overrun = 0;
        figure_symbols_lost   = 0;
        for (int b = 0; b < burst_count; b++) begin
            channel = burst_channel[b];
            lost = (burst_received[b] == 0) ? case_burst_len : burst_first[b] - 1;
            if (burst_stale[b]) begin
                if (burst_received[b] != 0)
                    fail($sformatf("stale burst on channel %0d sent %0d soft-bit packets", channel,
                                   burst_received[b]));
                figure_bursts_overrun++;
                figure_bursts_dropped++;
                figure_symbols_lost += case_burst_len;
                if (overrun_values[channel].size() == 0)
                    fail($sformatf("stale burst on channel %0d has no overrun event", channel));
                else begin
                    value = overrun_values[channel].pop_front();
                    if (value != ('h8000 | case_burst_len))
                        fail($sformatf("stale burst on channel %0d has overrun value %04h, expected %04h",
                                       channel, value, 'h8000 | case_burst_len));
                end
                continue;
            end
            if (burst_received[b] != 0 && burst_first[b] + burst_received[b] - 1 != case_burst_len)
                fail($sformatf("channel %0d burst ends at symbol %0d, not %0d", channel,
                               burst_first[b] + burst_received[b] - 1, case_burst_len));
            if (lost > 0) begin
                figure_bursts_overrun++;
                figure_symbols_lost += lost;
                if (lost == case_burst_len)
                    figure_bursts_dropped++;
                if (!allow_loss && !burst_loss_ok[b])
                    fail($sformatf("channel %0d lost %0d symbols", channel, lost));
                else if (overrun_values[channel].size() == 0)
                    fail($sformatf("channel %0d lost %0d symbols with no overrun event", channel, lost));
                else begin
                    value = overrun_values[channel].pop_front();
                    if (value != lost)
                        fail($sformatf("channel %0d overrun event says %0d symbols lost, %0d are missing",
                                       channel, value, lost));
                end
            end
            if (case_bit_errors >= 0 && burst_errors[b] > case_bit_errors)
                fail($sformatf("channel %0d burst has %0d hard-bit errors, more than %0d", channel,
                               burst_errors[b], case_bit_errors));
        end
        for (int c = 0; c < 16; c++) begin
            if (overrun_values[c].size() != 0)
                fail($sformatf("channel %0d has an overrun event for %0d symbols that are not missing",
                               c, overrun_values[c][0]));
            if (frozen_count[c] != bursts_of[c])
                fail($sformatf("channel %0d has %0d frozen events for %0d bursts", c, frozen_count[c], bursts_of[c]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Power-virus window
    // ------------------------------------------------------------------------

    localparam int CLOSE_INSTANTS = 13;

    // Snapshot words that one training reads at 8 lanes. A run of n samples
    // from an unknown phase spans (n + 3) / 4 words on average. Power reads
    // 64 samples of each antenna, every alignment pass 64 reference samples
    // and 63 + n samples for each segment of n lanes, and NLMS one word per
    // antenna, symbol and pass.
    function automatic real training_reads(input int passes);
        real words;
        int  lanes;
        words = 4 * 67.0 / 4.0;
        lanes = 0;
        for (int pair = 0; pair < 99; pair++) begin
            lanes++;
            if (pair % 33 == 32 || pair % 8 == 7 || pair == 98) begin
                words += (66.0 + lanes) / 4.0;
                lanes = 0;
            end
            if (pair % 8 == 7 || pair == 98)
                words += 67.0 / 4.0;
        end
        return words + 64.0 * passes;
    endfunction

    // The window opens at the first take-up and closes at the last freeze
    // before any burst ends, so every channel holds a burst and the lanes go
    // from one training to the next throughout. A take-up is the arrival of
    // a frozen event less its cycles, and a burst ends with its last soft
    // bits or with an overrun event that drops it whole.
    //
    // The SRAM pins are out of the bench's reach, so accesses are counted
    // from the link traffic by the access rules of the specification. A
    // sample writes the snapshot of its antenna unless the channel is closed
    // or training, writes its delay line, and reads and writes the history
    // macros (u_hist1 twice read). A soft-bit packet reads eight delay-line
    // samples. Training reads are spread evenly over the snapshots because
    // the reference antenna is not seen. A queued channel is taken as closed
    // 13 instants after the first take-up, at E+45 for the earliest E.
    task automatic virus_window(input int passes, input string label);
        real   start_ns;
        real   end_ns;
        real   burst_end_ns;
        real   close_ns;
        real   take_ns   [$];
        real   freeze_ns [$];
        int    frozen_channel [$];
        bit    queued    [$];
        real   cycles;
        real   snap_reads;
        int    trainings;
        int    first_instant;
        int    snap_writes [0:3];
        int    delay_count [0:1];
        int    hist_count  [0:1];
        int    antenna;
        int    channel;
        bit    blocked;
        string names [0:7] = '{"snap0", "snap1", "snap2", "snap3", "dly0", "dly1", "hist0", "hist1"};
        real   rates [0:7];

        if (passes < 1 || passes > 7)
            fail($sformatf("PASSES reads %0d", passes));

        burst_end_ns = 1.0e30;
        foreach (soft_log[i])
            if (int'(soft_log[i][27:20]) == case_burst_len && soft_time[i] < burst_end_ns)
                burst_end_ns = soft_time[i];
        foreach (event_log[i])
            if (event_log[i][25:24] == 2'(EVENT_OVERRUN) && int'(event_log[i][15:0]) >= case_burst_len
                && event_time[i] < burst_end_ns)
                burst_end_ns = event_time[i];

        start_ns = -1.0;
        end_ns   = -1.0;
        foreach (event_log[i]) begin
            if (event_log[i][25:24] != 2'(EVENT_FROZEN))
                continue;
            take_ns.push_back(event_time[i] - real'(event_log[i][14:0]) * core_period);
            freeze_ns.push_back(event_time[i]);
            frozen_channel.push_back(int'(event_log[i][29:26]));
            queued.push_back(event_log[i][15]);
            if (start_ns < 0.0 || take_ns[$] < start_ns)
                start_ns = take_ns[$];
            if (event_time[i] <= burst_end_ns && event_time[i] > end_ns)
                end_ns = event_time[i];
        end
        if (start_ns < 0.0 || end_ns <= start_ns) begin
            fail($sformatf("no power-virus window: first take-up %0.3f ns, last freeze before a burst end %0.3f ns",
                           start_ns, end_ns));
            return;
        end

        first_instant = -1;
        foreach (instant_start[k])
            if (instant_start[k] <= start_ns)
                first_instant = k;
        if (first_instant < 0 || first_instant + CLOSE_INSTANTS >= instant_start.size()) begin
            fail("power-virus window: no instant count around the first take-up");
            return;
        end
        close_ns = instant_start[first_instant + CLOSE_INSTANTS];

        // Accesses of the samples
        snap_writes = '{0, 0, 0, 0};
        delay_count = '{0, 0};
        hist_count  = '{0, 0};
        foreach (sent_time[i]) begin
            if (sent_time[i] < start_ns || sent_time[i] >= end_ns)
                continue;
            antenna = int'(sent_stream[i][5:4]);
            channel = int'(sent_stream[i][3:0]);
            hist_count[0] += 2;
            hist_count[1] += 3;
            delay_count[antenna / 2]++;
            blocked = 1'b0;
            foreach (take_ns[b])
                if (frozen_channel[b] == channel && sent_time[i] < freeze_ns[b]
                    && sent_time[i] >= (queued[b] ? close_ns : take_ns[b]))
                    blocked = 1'b1;
            if (!blocked)
                snap_writes[antenna]++;
        end

        // Combiner and lane reads
        foreach (soft_time[i])
            if (soft_time[i] >= start_ns && soft_time[i] < end_ns) begin
                delay_count[0] += 4;
                delay_count[1] += 4;
            end
        trainings = 0;
        foreach (take_ns[b])
            if (take_ns[b] >= start_ns && freeze_ns[b] <= end_ns)
                trainings++;
        snap_reads = trainings * training_reads(passes) / 4.0;

        cycles = (end_ns - start_ns) / core_period;
        for (int a = 0; a < 4; a++)
            rates[a] = (snap_writes[a] + snap_reads) / cycles;
        rates[4] = delay_count[0] / cycles;
        rates[5] = delay_count[1] / cycles;
        rates[6] = hist_count[0] / cycles;
        rates[7] = hist_count[1] / cycles;

        $display("workload: %s window %0.3f to %0.3f ns, %0.0f cycles, %0d trainings",
                 (label == "virus") ? "power-virus" : label, start_ns, end_ns, cycles, trainings);
        $display("FIGURE %s_start_ns %0.3f", label, start_ns);
        $display("FIGURE %s_end_ns %0.3f", label, end_ns);
        foreach (names[m])
            $display("FIGURE %s_%s_per_cycle %0.4f", label, names[m], rates[m]);
    endtask

    // ------------------------------------------------------------------------
    // Full-rate case runs
    // ------------------------------------------------------------------------

    task automatic test_case(input string name, input bit allow_loss, input bit staggered);
        logic [15:0] value;
        logic [15:0] passes;
        bit          unknown;
        int          expected_total;
        int          waited;
        int          instants;
        int          last_paced;

        load_case(name);
        index_bursts();
        watchdog_cycles = longint'(case_stim_lines) + 40000;
        if (case_pace_from >= 0) begin
            real_time = 1'b1;
            pace_from = case_pace_from;
            pace_to   = case_pace_to;
        end
        if (real_time) begin
            // At the default clocks an instant is exactly 960 link cycles,
            // and the offset keeps rounding from adding one more.
            instant_spacing = longint'($ceil(INSTANT_CYCLES * core_period / LINK_PERIOD - 1.0e-6));
            instants        = case_stim_lines / INSTANT_WORDS;
            last_paced      = ((pace_to < instants) ? pace_to : instants) - 1;
            watchdog_cycles += longint'(last_paced + 1 - pace_from) * instant_spacing;
            $display("%s: real-time rate, one sample instant every %0d link cycles", name, instant_spacing);
            if (pace_from > 0 || pace_to < instants)
                $display("%s: instants %0d to %0d at the real-time rate, the others at the link rate",
                         name, pace_from, last_paced);
        end

        power_up();
        wait_full_credit("power-up");

        // Stream the stimulus, which carries its own configuration writes
        strict_rate = 1'b1;
        log_samples = 1'b1;
        pacing_on   = real_time;
        for (int i = 0; i < case_stim_lines; i++)
            send_queue.push_back(stim_memory[i][17:0]);
        wait_send_empty();
        strict_rate = 1'b0;
        log_samples = 1'b0;
        pacing_on   = 1'b0;

        // Drain the last bursts
        expected_total = burst_count * case_burst_len;
        waited = 0;
        forever begin
            int lost_announced;
            lost_announced = 0;
            foreach (event_log[i])
                if (event_log[i][25:24] == 2'(EVENT_OVERRUN))
                    lost_announced += int'(event_log[i][7:0]);
            if (soft_log.size() + lost_announced >= expected_total && link_cycle - last_receive_cycle > 100)
                break;
            if (link_cycle - last_receive_cycle > 3000 && waited > 3000)
                break;
            @(posedge clk_link);
            waited++;
        end
        check_equal("credit stalls while streaming", credit_stalls, 0);

        // Every burst must come through whole at the real-time rate.
        analyse_case(allow_loss && !real_time, staggered);

        // Counters
        check_register(REG_STATUS,       16'h0000,                     "end of run");
        check_register(REG_BURSTS,       16'(case_bursts),             "end of run");
        check_register(REG_OVERRUNS,     16'(figure_bursts_overrun),   "end of run");
        check_register(REG_LOST_SYMBOLS, 16'(figure_symbols_lost),     "end of run");
        check_register(REG_SOFT_DROPPED, 16'h0000,                     "end of run");
        check_register(REG_ERRORS,       16'h0000,                     "end of run");
        check_register(REG_EVENTS_LOST,  16'h0000,                     "end of run");
        check_register(REG_TRAIN_MAX,    16'(figure_train_max),        "end of run");
        read_register(REG_QUEUE_MAX, value, unknown);
        if (unknown || value > 15)
            fail($sformatf("QUEUE_MAX reads 0x%04h", value));
        check_equal("frozen events", frozen_total, case_bursts);
        check_credit_settled("end of run");

        // The latency run trains at PASSES 4, the longest setting under the budget.
        if (staggered) begin
            check_register(REG_PASSES, 16'd4, "latency run");
            read_register(REG_TRAIN_MAX, value, unknown);
            if (unknown || int'(value) > TRAIN_LIMIT)
                fail($sformatf("TRAIN_MAX reads %0d, over %0d cycles", value, TRAIN_LIMIT));
        end

        $display("%s: %0d soft-bit packets, %0d bursts overrun, %0d symbols lost, longest training %0d cycles",
                 name, soft_log.size(), figure_bursts_overrun, figure_symbols_lost, figure_train_max);
        if (name == "workload") begin
            $display("FIGURE cycles %0d", core_cycle);
            $display("FIGURE bursts_dropped %0d", figure_bursts_dropped);
            $display("FIGURE bursts_overrun %0d", figure_bursts_overrun);
            $display("FIGURE symbols_lost %0d", figure_symbols_lost);
            $display("FIGURE queue_max %0d", value);
            read_register(REG_PASSES, passes, unknown);
            virus_window(unknown ? 0 : int'(passes), real_time ? "burst" : "virus");
        end
        if (staggered)
            $display("FIGURE train_cycles %0d", figure_train_max);
    endtask

    // ------------------------------------------------------------------------
    // Config run
    // ------------------------------------------------------------------------

    task automatic test_config();
        int          errors;
        int          outstanding;
        int          burst_len;
        int          first_packet;
        int          index;
        int          soft_kept;
        int          lost;
        int          frozen_cycles;
        int          event_instant;
        logic [7:0]  unknown_addresses [0:4] = '{8'h07, 8'h10, 8'h3F, 8'h80, 8'hFF};

        watchdog_cycles = 40000;
        power_up();
        wait_full_credit("power-up");

        // Reset values and unknown addresses
        check_reset_values("after power-up");
        foreach (unknown_addresses[i])
            check_unknown_address(unknown_addresses[i]);

        // Read after write
        write_register(REG_CONTROL,   16'h0000);
        write_register(REG_THRESHOLD, 16'd9);
        write_register(REG_STEP,      16'd5);
        write_register(REG_PASSES,    16'd2);
        write_register(REG_BURST_LEN, 16'h00A5);
        check_register(REG_CONTROL,   16'h0000, "written");
        check_register(REG_THRESHOLD, 16'd9,    "written");
        check_register(REG_STEP,      16'd5,    "written");
        check_register(REG_PASSES,    16'd2,    "written");
        check_register(REG_BURST_LEN, 16'h00A5, "written");

        // A read right behind a write returns the new value
        push_write(REG_STEP, 16'd6);
        check_register(REG_STEP, 16'd6, "read behind a write");
        push_write(REG_BURST_LEN, 16'd77);
        push_write(REG_BURST_LEN, 16'd78);
        check_register(REG_BURST_LEN, 16'd78, "read behind two writes");

        // Values outside a field keep only the field's bits
        write_register(REG_CONTROL,   16'hFFFE);
        write_register(REG_THRESHOLD, 16'hFFFF);
        write_register(REG_STEP,      16'hFFF8);
        write_register(REG_PASSES,    16'h0000);
        write_register(REG_BURST_LEN, 16'h1200);
        check_register(REG_CONTROL,   16'h0000, "field bits");
        check_register(REG_THRESHOLD, 16'h001F, "field bits");
        check_register(REG_STEP,      16'h0000, "field bits");
        check_register(REG_PASSES,    16'h0000, "field bits");
        check_register(REG_BURST_LEN, 16'h0000, "field bits");

        burst_len = 4;
        write_register(REG_CONTROL,   16'h0001);
        write_register(REG_THRESHOLD, 16'd14);
        write_register(REG_STEP,      16'd1);
        write_register(REG_PASSES,    16'd3);
        write_register(REG_BURST_LEN, 16'(burst_len));
        check_no_events("register writes");

        // Writes to read-only and unknown addresses
        errors = 0;
        write_register(REG_ID, 16'h1234);
        expect_error_event(5, "write to ID");
        write_register(REG_STATUS, 16'h0001);
        expect_error_event(5, "write to STATUS");
        write_register(8'h07, 16'h5555);
        expect_error_event(5, "write to 0x07");
        write_register(8'h40, 16'hAAAA);
        expect_error_event(5, "write to 0x40");
        errors += 4;
        check_register(REG_ID,     ID_VALUE, "after write to ID");
        check_register(REG_STATUS, 16'h0000, "after write to STATUS");
        check_unknown_address(8'h07);
        check_unknown_address(8'h40);
        check_register(REG_ERRORS, 16'(errors), "after ignored writes");

        // Counters clear on a write of any value
        write_register(REG_ERRORS, 16'hBEEF);
        check_register(REG_ERRORS, 16'h0000, "after clearing");
        errors = 0;

        // Malformed packets
        send_queue.push_back(word_entry(16'hC000, 1'b0));
        send_queue.push_back(word_entry(16'h1234, 1'b0));
        send_queue.push_back(word_entry(16'h5678, 1'b1));
        expect_error_event(3, "reserved type");
        check_register(REG_CONTROL, 16'h0001, "after a reserved packet");

        send_queue.push_back(word_entry({2'b01, 6'h00, REG_STEP}, 1'b1));
        expect_error_event(4, "write with last on its header");
        check_register(REG_STEP, 16'd1, "after a truncated write");

        push_sample_packet(0, 5, 4);
        expect_error_event(1, "short sample packet");
        check_register(REG_THRESHOLD, 16'd14, "after a short sample packet");

        push_sample_packet(0, 18, 17);
        expect_error_event(2, "long sample packet");
        check_register(REG_PASSES, 16'd3, "after a long sample packet");

        push_sample_packet(1, 16, 15);
        push_sample_packet(2, 16, 15);
        check_register(REG_BURST_LEN, 16'(burst_len), "after whole sample packets");
        errors += 4;
        check_register(REG_ERRORS, 16'(errors), "after malformed packets");
        check_no_events("malformed packets");

        // Use up the chip's transmit credit with error events
        wait_transmit_quiet(30, 2000);
        tx_hold = 1'b1;
        outstanding = tx_granted - tx_words;
        check_equal("transmit credit held by the chip", outstanding, HOST_BUFFER);
        for (int i = 0; i < outstanding / 2; i++) begin
            push_reserved();
            link_wait(3);
        end
        for (int i = 0; i < outstanding / 2; i++)
            expect_error_event(3, "events using the transmit credit");
        errors += outstanding / 2;

        // Thirteen events leave the FIFO six words short of full. The frozen
        // event and at most one soft-bit packet still fit beside the two
        // reserved words, and later soft bits are dropped.
        for (int i = 0; i < 13; i++) begin
            push_reserved();
            link_wait(3);
        end
        errors += 13;
        link_wait(40);
        first_packet = packet_log.size();

        // One burst on channel 0 of antenna 0, paced after its window closes
        make_burst_phases();
        burst_start      = host_instant + 72;
        event_instant    = burst_start + 64;
        traffic_mode     = 1;
        traffic_antennas = 1;
        traffic_padding  = 0;
        strict_rate      = 1'b1;
        traffic_on       = 1'b1;
        while (host_instant < event_instant + 33)
            @(posedge clk_link);
        traffic_padding = 51;
        while (host_instant < event_instant + 4 * burst_len + 44)
            @(posedge clk_link);

        // With the FIFO full, read A takes the reserved words, read B stays
        // pending and read C is refused. The event queue then holds error 6
        // and three of the four error-3 events, and loses the last.
        send_read(REG_BURSTS);
        link_wait(15);
        send_read(REG_BURST_LEN);
        link_wait(15);
        send_read(REG_CONTROL);
        link_wait(15);
        for (int i = 0; i < 4; i++) begin
            push_reserved();
            link_wait(3);
        end
        errors += 5;

        // The reserved packets queue behind a full instant of traffic, so
        // the hold must last until they have reached the chip.
        wait_queue_sent();
        link_wait(30);
        check_equal("packets received with no transmit credit", packet_log.size() - first_packet, 0);
        check_equal("credit stalls while streaming", credit_stalls, 0);

        // Return the host buffer and collect what the FIFO held
        tx_hold = 1'b0;
        wait_transmit_quiet(200, 20000);
        index = first_packet;
        for (int i = 0; i < 13; i++) begin
            if (index >= packet_log.size() || packet_log[index] != 32'h82000003)
                fail($sformatf("FIFO packet %0d is %08h, expected error event 3", i,
                               index < packet_log.size() ? packet_log[index] : 32'h0));
            index++;
        end
        if (index >= packet_log.size() || packet_log[index][31:24] != 8'h80)
            fail("frozen event of channel 0 missing after the FIFO filled");
        frozen_cycles = int'(packet_log[index][14:0]);
        if (packet_log[index][15])
            fail("the only burst froze marked queued");
        index++;
        lost = 0;
        if (index < packet_log.size() && packet_log[index][31:24] == 8'h81) begin
            lost = int'(packet_log[index][15:0]);
            index++;
        end
        soft_kept = 0;
        while (index < packet_log.size() && packet_log[index][31:30] == 2'b00) begin
            if (packet_log[index][29:16] != 14'(lost + soft_kept + 1))
                fail($sformatf("kept soft-bit packet %08h out of order", packet_log[index]));
            soft_kept++;
            index++;
        end
        if (index >= packet_log.size() || packet_log[index][31:16] != {8'h40, REG_BURSTS}
            || packet_log[index][15:0] != 16'd1)
            fail("read with the FIFO full was not answered first");
        index++;
        if (index >= packet_log.size() || packet_log[index][31:16] != {8'h40, REG_BURST_LEN}
            || packet_log[index][15:0] != 16'(burst_len))
            fail("the pending read was not answered");
        index++;
        if (index >= packet_log.size() || packet_log[index] != 32'h82000006)
            fail("no error 6 for the read behind a pending response");
        index++;
        for (int i = 0; i < 3; i++) begin
            if (index >= packet_log.size() || packet_log[index] != 32'h82000003)
                fail($sformatf("queued event %0d missing", i));
            index++;
        end
        if (index != packet_log.size())
            fail($sformatf("%0d packets more than the FIFO and event queue could hold, first %08h",
                           packet_log.size() - index, packet_log[index]));
        if (response_queue.size() != 2)
            fail($sformatf("%0d responses to three reads with the FIFO full", response_queue.size()));
        response_queue.delete();
        event_pending.delete();
        if (soft_kept + lost >= burst_len)
            fail("no soft-bit packet was dropped with the FIFO full");
        traffic_on  = 1'b0;
        strict_rate = 1'b0;

        // Counters after the full FIFO
        check_register(REG_SOFT_DROPPED, 16'(burst_len - lost - soft_kept), "after the full FIFO");
        check_register(REG_EVENTS_LOST,  16'd1,                              "after the full FIFO");
        check_register(REG_ERRORS,       16'(errors),                        "after the full FIFO");
        check_register(REG_BURSTS,       16'd1,                              "after the full FIFO");
        check_register(REG_OVERRUNS,     16'(lost > 0),                      "after the full FIFO");
        check_register(REG_LOST_SYMBOLS, 16'(lost),                          "after the full FIFO");
        check_register(REG_TRAIN_MAX,    16'(frozen_cycles),                 "after the full FIFO");
        check_register(REG_STATUS,       16'h0000,                           "after the full FIFO");

        // Every counter clears on a write
        for (int address = int'(REG_BURSTS); address <= int'(REG_TRAIN_MAX); address++)
            write_register(8'(address), 16'hFFFF);
        for (int address = int'(REG_BURSTS); address <= int'(REG_TRAIN_MAX); address++)
            check_register(8'(address), 16'h0000, "after clearing");
        check_no_events("end of run");
        check_credit_settled("end of run");
        $display("config: %0d soft-bit packets kept, %0d dropped, burst trained in %0d cycles",
                 soft_kept, burst_len - lost - soft_kept, frozen_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Resets run
    // ------------------------------------------------------------------------

    localparam logic [15:0] STEP_MARK = 16'd5;

    localparam int ACCESS_FIRST  = 0;   // read on the first credited cycle
    localparam int ACCESS_WAIT   = 1;   // count all 32 credits before any word
    localparam int ACCESS_GRANT  = 2;   // as WAIT, and the host grants late

    task automatic wait_mid_packet(input int position);
        int waited;
        waited = 0;
        while (!(packet_position == position && last_send_cycle == link_cycle)) begin
            @(posedge clk_link);
            waited++;
            if (waited > 2000)
                fail("traffic never reached mid-packet");
        end
    endtask

    // Checks the link and the registers after a restart released now.
    task automatic after_restart(input bit core, input bit link, input bit tap, input int access,
                                 input string where);
        logic [15:0] step;
        step = core ? 16'd1 : STEP_MARK;

        if (tap) begin
            tap_check_where = {where, ", TAP released"};
            tap_check_busy  = 1'b1;
        end
        if (!(core || link)) begin
            check_register(REG_STEP, step, where);
            wait (!tap_check_busy);
            return;
        end

        case (access)
            ACCESS_FIRST: begin
                check_register(REG_STEP, step, where);
                if (words_sent < 1 || rx_credit_pulses < 1)
                    fail($sformatf("%s: first read not sent", where));
            end
            ACCESS_WAIT: begin
                wait_full_credit(where);
                check_equal({where, ": words sent before full credit"}, words_sent, 0);
                check_register(REG_STEP, step, where);
            end
            default: begin
                wait_full_credit(where);
                check_equal({where, ": words sent before full credit"}, words_sent, 0);
                push_read(REG_STEP);
                link_wait(30);
                if (grant_open)
                    fail($sformatf("%s: host granted early", where));
                if (tx_words != 0)
                    fail($sformatf("%s: chip sent before any transmit credit", where));
                while (response_queue.size() == 0) begin
                    @(posedge clk_link);
                    if (link_cycle - grant_cycle > 3000)
                        fail($sformatf("%s: no response after the late grant", where));
                end
                if (response_queue[0] != {8'h40, REG_STEP, step})
                    fail($sformatf("%s: response %08h after the late grant", where, response_queue[0]));
                response_queue.delete();
                grant_delay = 0;
            end
        endcase
        wait (!tap_check_busy);
        $display("resets: %s, first credit %0d link cycles after release, %0d words sent",
                 where, first_credit_cycle - release_cycle, words_sent);
        check_register(REG_STATUS, 16'h0000, where);
        if (core) begin
            check_reset_values(where);
            write_register(REG_STEP, STEP_MARK);
            check_register(REG_STEP, STEP_MARK, where);
        end
        check_credit_settled(where);
        check_no_events(where);
    endtask

    // The TAP is scanned beside the link after a release, so both see an
    // access in their first cycle.
    string tap_check_where = "";
    bit    tap_check_busy  = 1'b0;

    initial begin : tap_checker
        forever begin
            wait (tap_check_busy);
            check_idcode(tap_check_where);
            tap_check_busy = 1'b0;
        end
    end

    // Scenarios, one restart each, in order:
    //   0       link reset in mid-packet, with a write offered during it
    //   1       link reset while credits flow both ways after a restart
    //   2       core reset in mid-packet
    //   3       core reset while the host spends credits as they return
    //   4       TAP reset alone in mid-traffic
    //   5       all three together in mid-packet
    //   6-11    link and core reset edges at each core-clock phase of a word
    //   12-16   random reset, timing and access
    localparam int SCENARIOS = 17;

    task automatic test_resets();
        int    choice;
        int    access;
        bit    core;
        bit    link;
        bit    tap;
        real   offset;
        string where;

        watchdog_cycles = 40000;
        power_up();
        wait_full_credit("power-up");
        tap_move(1'b0);
        write_register(REG_STEP, STEP_MARK);
        check_register(REG_STEP, STEP_MARK, "before resets");
        traffic_mode = 0;

        for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
            core   = 1'b0;
            link   = 1'b0;
            tap    = 1'b0;
            access = ACCESS_FIRST;
            offset = 1.7;
            traffic_on = 1'b1;

            // Position the reset edge
            case (scenario)
                0: begin
                    link  = 1'b1;
                    where = "link reset in mid-packet";
                    link_wait(90);
                    wait_mid_packet(6);
                end
                1: begin
                    link   = 1'b1;
                    access = ACCESS_GRANT;
                    where  = "link reset with credits in flight";
                    pulse_resets(1'b0, 1'b1, 1'b0);
                    traffic_on = 1'b1;
                    while (!(grant_open && tx_granted >= 12))
                        @(posedge clk_link);
                    offset = 2.9;
                end
                2: begin
                    core  = 1'b1;
                    where = "core reset in mid-packet";
                    link_wait(150);
                    wait_mid_packet(11);
                    offset = 9.1;
                end
                3: begin
                    core   = 1'b1;
                    access = ACCESS_WAIT;
                    where  = "core reset right after a restart";
                    pulse_resets(1'b1, 1'b0, 1'b0);
                    traffic_on = 1'b1;
                    while (rx_credit_pulses < 20)
                        @(posedge clk_link);
                    offset = 4.4;
                end
                4: begin
                    tap   = 1'b1;
                    where = "TAP reset in mid-traffic";
                    link_wait(40);
                    wait_mid_packet(3);
                    offset = 6.2;
                end
                5: begin
                    core  = 1'b1;
                    link  = 1'b1;
                    tap   = 1'b1;
                    where = "all resets in mid-packet";
                    link_wait(70);
                    wait_mid_packet(9);
                    offset = 12.5;
                end
                6, 7, 8, 9, 10, 11: begin
                    link   = (scenario < 9);
                    core   = !link;
                    access = (scenario % 2 == 0) ? ACCESS_FIRST : ACCESS_WAIT;
                    where  = $sformatf("%s reset at phase %0d", link ? "link" : "core", scenario % 3);
                    link_wait(50);
                    wait_mid_packet(scenario - 2);
                    offset = 0.35 + (scenario % 3) * core_period;
                end
                default: begin
                    choice = int'($urandom_range(3, 0));
                    access = int'($urandom_range(2, 0));
                    core   = (choice == 1 || choice == 2);
                    link   = (choice == 0 || choice == 2);
                    tap    = (choice == 2 || choice == 3);
                    link_wait(int'($urandom_range(120, 30)));
                    offset = real'($urandom_range(24800, 0)) / 1000.0;
                    where  = $sformatf("random reset (core %0d, link %0d, TAP %0d, offset %0.3f ns)",
                                       core, link, tap, offset);
                end
            endcase
            if (tap) begin
                traffic_on = 1'b0;
                tap_load(IR_BYPASS);
                traffic_on = 1'b1;
            end

            // Reset at its minimum length
            if (access == ACCESS_GRANT)
                grant_delay = 150;
            #(offset);
            assert_resets(core, link, tap);
            if (scenario == 0) begin
                force_queue.push_back(18'h00000);
                force_queue.push_back(18'h00000);
                force_queue.push_back(word_entry({2'b01, 6'h00, REG_STEP}, 1'b0));
                force_queue.push_back(word_entry(16'd6, 1'b1));
            end
            #(RESET_CYCLES * LINK_PERIOD);
            release_resets(core, link, tap);
            after_restart(core, link, tap, access, where);
            check_credit_settled(where);
            tap_move(1'b0);
        end

        check_register(REG_ERRORS, 16'h0000, "end of run");
        check_no_events("end of run");
    endtask

    // ------------------------------------------------------------------------
    // MBIST run
    // ------------------------------------------------------------------------

    task automatic test_mbist();
        logic [8:0]  status;
        logic [63:0] shifted;
        longint      start_cycle;
        string       failing;

        // MBIST_STATUS order above the done bit
        string       sram_names [0:7] = '{"u_snap0", "u_snap1", "u_snap2", "u_snap3",
                                          "u_dly0", "u_dly1", "u_hist0", "u_hist1"};

        watchdog_cycles = 20000;
        power_up();
        wait_full_credit("power-up");
        tap_move(1'b0);

        // Not done before the run
        tap_load(IR_MBIST_STATUS);
        read_mbist_status(status);
        if (status[0] !== 1'b0)
            fail($sformatf("MBIST reports done before it ran, status %03h", status));

        // Start March C-
        tap_load(IR_MBIST_RUN);
        tap_shift_dr(1, 64'h1, shifted);
        start_cycle = core_cycle;

        tap_load(IR_MBIST_STATUS);
        do begin
            repeat (50) @(posedge tck);
            read_mbist_status(status);
            if (core_cycle - start_cycle > 16000)
                fail($sformatf("MBIST not done after %0d core cycles", core_cycle - start_cycle));
        end while (status[0] !== 1'b1);
        $display("mbist: done within %0d core cycles, status %03h", core_cycle - start_cycle, status);
        failing = "";
        foreach (sram_names[m]) begin
            $display("mbist: %-7s %s", sram_names[m], (status[m + 1] === 1'b0) ? "pass" : "fail");
            if (status[m + 1] !== 1'b0)
                failing = {failing, " ", sram_names[m]};
        end
        if (failing != "")
            fail($sformatf("MBIST fails on%s", failing));

        // Clear the enable, then a core reset before functional use
        tap_load(IR_MBIST_RUN);
        tap_shift_dr(1, 64'h0, shifted);
        tap_load(IR_IDCODE);
        pulse_resets(1'b1, 1'b0, 1'b0);
        wait_full_credit("after MBIST");
        check_reset_values("after MBIST");
        check_credit_settled("after MBIST");
        check_no_events("after MBIST");
    endtask

    // ------------------------------------------------------------------------
    // JTAG run
    // ------------------------------------------------------------------------

    task automatic check_scan_mode(input bit expected, input bit next_value, input string where);
        logic [63:0] shifted;
        tap_load(IR_SCAN_MODE);
        tap_shift_dr(1, {63'h0, next_value}, shifted);
        if (shifted[0] !== expected)
            fail($sformatf("%s: SCAN_MODE reads %0d, expected %0d", where, shifted[0], expected));
    endtask

    // Test mode runs the core and link trees on tck, so the host stands
    // aside until both link resets have cleared it.
    task automatic link_after_test_mode(input string where);
        monitors_on = 1'b0;
        link_wait(4);
        assert_resets(1'b1, 1'b1, 1'b0);
        #(RESET_CYCLES * LINK_PERIOD);
        release_resets(1'b1, 1'b1, 1'b0);
        monitors_on = 1'b1;
        wait_full_credit(where);
        check_reset_values(where);
        check_credit_settled(where);
    endtask

    task automatic test_jtag();
        logic [3:0]  captured;
        logic [3:0]  unknown_codes [0:3] = '{4'b0000, 4'b0101, 4'b1000, 4'b1110};

        watchdog_cycles = 30000;
        power_up();
        wait_full_credit("power-up");

        // IDCODE after the TAP reset
        tap_move(1'b0);
        check_idcode("after trst_n");
        check_idcode("second scan");

        // BYPASS and the codes that fall back to it
        tap_load(IR_BYPASS);
        check_bypass("BYPASS");
        foreach (unknown_codes[i]) begin
            tap_load(unknown_codes[i]);
            check_bypass($sformatf("instruction %04b", unknown_codes[i]));
        end

        // Five TMS high clocks from Shift-DR select IDCODE
        tap_load(IR_BYPASS);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_logic_reset();
        check_idcode("after five TMS clocks");

        // Explicit IDCODE and the IR capture value
        tap_shift_ir(IR_IDCODE, captured);
        if (captured[1:0] !== 2'b01)
            fail($sformatf("instruction register captured %04b", captured));
        check_idcode("IDCODE loaded");

        // SCAN_MODE writes and reads back
        check_scan_mode(1'b0, 1'b0, "after reset");
        monitors_on = 1'b0;
        check_scan_mode(1'b0, 1'b1, "before test mode");
        check_scan_mode(1'b1, 1'b1, "in test mode");
        check_scan_mode(1'b1, 1'b0, "leaving test mode");
        check_scan_mode(1'b0, 1'b0, "test mode cleared");
        link_after_test_mode("after clearing test mode");

        // trst_n clears test mode
        monitors_on = 1'b0;
        check_scan_mode(1'b0, 1'b1, "before test mode again");
        pulse_resets(1'b0, 1'b0, 1'b1);
        tap_move(1'b0);
        check_scan_mode(1'b0, 1'b0, "after trst_n");
        link_after_test_mode("after trst_n in test mode");

        // MBIST enable readback path is left to the mbist run
        tap_load(IR_IDCODE);
        check_idcode("end of run");
        check_no_events("end of run");
    endtask

    // ------------------------------------------------------------------------
    // Test-mode run
    // ------------------------------------------------------------------------

    localparam int GAP_SYMBOL    = 8;
    localparam int GAP_INSTANTS  = 4;
    localparam int OVERRUN_WORDS = 63;

    task automatic push_test_mode_instant();
        for (int antenna = 0; antenna < 4; antenna++) begin
            tck_queue.push_back(word_entry(sample_header(antenna), 1'b0));
            if (antenna == 0)
                host_instant++;
            for (int channel = 0; channel < 16; channel++)
                tck_queue.push_back(word_entry(16'h0000, channel == 15));
        end
    endtask

    task automatic test_testmode();
        int          burst_len;
        int          gap_instant;
        int          event_instant;
        int          dropped;
        int          frozen;
        int          channel;
        int          j;
        logic [31:0] packet;

        watchdog_cycles = 60000;
        power_up();
        wait_full_credit("power-up");
        tap_move(1'b0);

        burst_len = 6;
        write_register(REG_THRESHOLD, 16'd16);
        write_register(REG_BURST_LEN, 16'(burst_len));

        // Burst on channel 0 of every antenna. It starts after instant 128, so
        // the snapshot words that test mode skips still hold written samples.
        make_burst_phases();
        burst_start      = 140;
        gap_instant      = burst_start + 4 * GAP_SYMBOL;
        traffic_mode     = 1;
        traffic_antennas = 4;
        traffic_padding  = 0;
        strict_rate      = 1'b1;
        traffic_on       = 1'b1;
        wait (host_instant >= gap_instant);
        traffic_on = 1'b0;

        // Zero samples in test mode. The history SRAMs are held off, so
        // the detector sees the sync sequence unbroken once the burst
        // resumes where it stopped.
        strict_rate = 1'b0;
        enter_test_mode("sync gap");
        for (int instant = 0; instant < GAP_INSTANTS; instant++)
            push_test_mode_instant();
        wait_tck_queue("sync gap");
        wait_tck_credit("sync gap");
        leave_test_mode("sync gap");

        burst_start   = burst_start + GAP_INSTANTS;
        event_instant = burst_start + 64;
        strict_rate   = 1'b1;
        traffic_on    = 1'b1;
        while (host_instant < event_instant + 4 * burst_len + 48)
            @(posedge clk_link);
        traffic_on  = 1'b0;
        strict_rate = 1'b0;
        wait_send_empty();
        wait_transmit_quiet(200, 20000);

        // One burst, trained and combined in full
        frozen = 0;
        foreach (event_log[i]) begin
            packet = event_log[i];
            if (packet[31:24] != 8'h80)
                fail($sformatf("event %08h after the sync gap", packet));
            else if (packet[15])
                fail("burst after the sync gap froze marked queued");
            frozen++;
        end
        check_equal("frozen events after the sync gap", frozen, 1);
        event_pending.delete();
        check_equal("soft-bit packets after the sync gap", soft_log.size(), burst_len);
        foreach (soft_log[i]) begin
            channel = int'(soft_log[i][31:28]);
            j       = int'(soft_log[i][27:20]);
            if (channel != 0 || j != i + 1)
                fail($sformatf("soft-bit packet %0d is channel %0d symbol %0d", i, channel, j));
        end
        check_register(REG_BURSTS,   16'd1,    "after the sync gap");
        check_register(REG_OVERRUNS, 16'd0,    "after the sync gap");
        check_register(REG_ERRORS,   16'd0,    "after the sync gap");
        check_register(REG_STATUS,   16'h0000, "after the sync gap");

        // Link restart in test mode, straight through the bypassed synchronizers
        enter_test_mode("test-mode restart");
        assert_resets(1'b0, 1'b1, 1'b0);
        tck_wait(RESET_CYCLES);
        release_resets(1'b0, 1'b1, 1'b0);
        wait_tck_credit("test-mode restart");

        // Words past the credit overflow the receive FIFO, which drains at
        // one sample every three tck cycles. The last word follows once it
        // has drained, so the packet is one long sample packet.
        credit_ignored = 1'b1;
        tck_queue.push_back(word_entry(sample_header(0), 1'b0));
        host_instant++;
        for (int word = 0; word < OVERRUN_WORDS - 1; word++)
            tck_queue.push_back(word_entry(16'h0101, 1'b0));
        wait_tck_queue("overflow");
        tck_wait(200);
        tck_queue.push_back(word_entry(16'h0101, 1'b1));
        wait_tck_queue("overflow");
        tck_wait(40);
        credit_ignored = 1'b0;
        dropped = RX_CREDITS - rx_credit_count;
        if (dropped < 1 || dropped >= RX_CREDITS)
            fail($sformatf("%0d words dropped of %0d sent past the credit", dropped, OVERRUN_WORDS - RX_CREDITS));
        leave_test_mode("overflow");

        // Error 2 and RX_OVERFLOW, which holds until the next link restart
        expect_error_event(2, "overflowed sample packet");
        check_register(REG_STATUS, 16'h0001, "after the overflow");
        check_register(REG_ERRORS, 16'd1,    "after the overflow");
        check_register(REG_STATUS, 16'h0001, "second read after the overflow");
        pulse_resets(1'b0, 1'b1, 1'b0);
        wait_full_credit("link restart after the overflow");
        check_register(REG_STATUS, 16'h0000, "after the link restart");
        check_register(REG_ERRORS, 16'd1,    "after the link restart");
        check_register(REG_BURSTS, 16'd1,    "after the link restart");
        check_credit_settled("end of run");
        check_no_events("end of run");
        $display("testmode: burst across a %0d-instant gap, %0d words dropped past the credit",
                 GAP_INSTANTS, dropped);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        keep_going = $test$plusargs("keep_going");
        trace      = $test$plusargs("trace_packets");
        real_time  = $test$plusargs("realtime");
        void'($value$plusargs("realtime_from=%d", pace_from));
        void'($value$plusargs("realtime_to=%d", pace_to));
        $display("camden_tb: test %s", test_name);

        case (test_name)
            "workload":  test_case("workload",  1'b1, 1'b0);
            "staggered": test_case("staggered", 1'b0, 1'b1);
            "edges":     test_case("edges",     1'b0, 1'b0);
            "cochannel": test_case("cochannel", 1'b0, 1'b0);
            "corners":   test_case("corners",   1'b0, 1'b0);
            "rebursts":  test_case("rebursts",  1'b0, 1'b0);
            "timing":    test_case("timing",    1'b0, 1'b0);
            "config":    test_config();
            "resets":    test_resets();
            "mbist":     test_mbist();
            "jtag":      test_jtag();
            "testmode":  test_testmode();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    end

endmodule
