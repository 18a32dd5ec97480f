// ============================================================================
// lane_gate_tb.sv    Gated lane array against a free-running copy
// ============================================================================

`timescale 1ns / 1ps

// compares by hierarchical name, the same path in both copies
`define SAME_OUTPUT(port) \
    if (u_gated.port !== u_free.port) miss_output(`"port`", u_gated.port, u_free.port);

`define SAME(path) same(`"path`", u_gated.path, u_free.path);

`define SAME_LANE(index, kind) \
    `SAME(u_array.g_lane[index].kind.u_lane.shift_q) \
    `SAME(u_array.g_lane[index].kind.u_lane.inject_q) \
    `SAME(u_array.g_lane[index].kind.u_lane.acc_enable_q) \
    `SAME(u_array.g_lane[index].kind.u_lane.acc_first_q) \
    `SAME(u_array.g_lane[index].kind.u_lane.sample) \
    `SAME(u_array.g_lane[index].kind.u_lane.product_ii) \
    `SAME(u_array.g_lane[index].kind.u_lane.product_qq) \
    `SAME(u_array.g_lane[index].kind.u_lane.product_iq) \
    `SAME(u_array.g_lane[index].kind.u_lane.product_qi) \
    `SAME(u_array.g_lane[index].kind.u_lane.acc_re) \
    `SAME(u_array.g_lane[index].kind.u_lane.acc_im)

`define SAME_TRAIN_LANE(index) \
    `SAME_LANE(index, g_train) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.direct_load_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.operand_load_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.operand_source_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.acc_round_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.acc_mult_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.weight_clear_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.weight_update_q) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.operand) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.weight_i) \
    `SAME(u_array.g_lane[index].g_train.u_lane.g_train.weight_q)

`define SAME_ALIGN_LANE(index) \
    `SAME_LANE(index, g_align) \
    `SAME(u_array.g_lane[index].g_align.u_lane.g_align.direct_load_q) \
    `SAME(u_array.g_lane[index].g_align.u_lane.g_align.direct_square_q) \
    `SAME(u_array.g_lane[index].g_align.u_lane.g_align.held_reference)

module lane_gate_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real PERIOD       = 8.267;
    localparam      LANES        = 8;
    localparam      JOBS         = 100;
    localparam      SETTLE       = 4;
    localparam      POWER_UP     = 30;
    localparam      RESET_MIN    = 25;
    localparam      SCAN_CYCLES  = 48;
    localparam      HANG_CYCLES  = 20000;
    localparam      END_CYCLES   = 200;
    localparam      SHOW         = 10;
    localparam      S_IDLE       = 3'd0;

    localparam      OFFER        = 2'd0;
    localparam      RUN          = 2'd1;
    localparam      GAP          = 2'd2;
    localparam      RESET        = 2'd3;

    // ------------------------------------------------------------------------
    // Inputs, shared by both copies
    // ------------------------------------------------------------------------

    reg         clk           = 1'b0;
    reg         rst_n;
    reg         scan_en       = 1'b0;
    reg         job_valid     = 1'b0;
    reg  [3:0]  job_channel   = 4'd0;
    reg  [7:0]  job_e         = 8'd0;
    reg  [3:0]  job_mask      = 4'd1;
    reg  [5:0]  job_offset0   = 6'd3;
    reg  [5:0]  job_offset1   = 6'd3;
    reg  [5:0]  job_offset2   = 6'd3;
    reg  [5:0]  job_offset3   = 6'd3;
    reg         job_queued    = 1'b0;
    reg  [3:0]  snap_rd_gnt   = 4'd0;
    reg  [63:0] snap_rd_data0 = 64'd0;
    reg  [63:0] snap_rd_data1 = 64'd0;
    reg  [63:0] snap_rd_data2 = 64'd0;
    reg  [63:0] snap_rd_data3 = 64'd0;
    reg  [2:0]  cfg_step      = 3'd1;
    reg  [2:0]  cfg_passes    = 3'd1;

    always #(PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Gated copy and free-running reference
    // ------------------------------------------------------------------------

    lane_seq #(
        .LANES         (LANES)
    ) u_gated (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .job_valid     (job_valid),
        .job_channel   (job_channel),
        .job_e         (job_e),
        .job_mask      (job_mask),
        .job_offset0   (job_offset0),
        .job_offset1   (job_offset1),
        .job_offset2   (job_offset2),
        .job_offset3   (job_offset3),
        .job_queued    (job_queued),
        .snap_rd_gnt   (snap_rd_gnt),
        .snap_rd_data0 (snap_rd_data0),
        .snap_rd_data1 (snap_rd_data1),
        .snap_rd_data2 (snap_rd_data2),
        .snap_rd_data3 (snap_rd_data3),
        .cfg_step      (cfg_step),
        .cfg_passes    (cfg_passes)
    );

    lane_seq #(
        .LANES         (LANES)
    ) u_free (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .job_valid     (job_valid),
        .job_channel   (job_channel),
        .job_e         (job_e),
        .job_mask      (job_mask),
        .job_offset0   (job_offset0),
        .job_offset1   (job_offset1),
        .job_offset2   (job_offset2),
        .job_offset3   (job_offset3),
        .job_queued    (job_queued),
        .snap_rd_gnt   (snap_rd_gnt),
        .snap_rd_data0 (snap_rd_data0),
        .snap_rd_data1 (snap_rd_data1),
        .snap_rd_data2 (snap_rd_data2),
        .snap_rd_data3 (snap_rd_data3),
        .cfg_step      (cfg_step),
        .cfg_passes    (cfg_passes)
    );

    // The outputs are left open and read by name, as are the array registers.
    initial force u_free.array_enable = 1'b1;

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    integer seed;
    integer random_state;
    integer cycle            = 0;
    integer compared_cycles  = 0;
    integer reset_cycles     = 0;
    integer output_misses    = 0;
    integer register_misses  = 0;
    integer registers_seen   = 0;
    integer gate_misses      = 0;
    integer free_stops       = 0;
    integer take_ups         = 0;
    integer release_take_ups = 0;
    integer later_take_ups   = 0;
    integer gap_take_ups [0:4];
    integer mid_job_resets   = 0;
    integer scan_jobs        = 0;
    integer scan_cycles      = 0;
    integer open_cycles      = 0;
    integer closed_cycles    = 0;
    integer drain_misses     = 0;
    integer longest_job      = 0;
    integer failures         = 0;

    function integer draw(input integer range);
        draw = $unsigned($random(random_state)) % range;
    endfunction

    // ------------------------------------------------------------------------
    // Miss reports
    // ------------------------------------------------------------------------

    task miss_output(input string name, input logic [63:0] gated, input logic [63:0] free);
        output_misses = output_misses + 1;
        if (output_misses <= SHOW)
            $display("FAIL  seed %0d cycle %0d output %0s gated %h free %h", seed, cycle, name, gated, free);
    endtask

    task same(input string name, input logic [63:0] gated, input logic [63:0] free);
        registers_seen = registers_seen + 1;
        if (gated !== free) begin
            register_misses = register_misses + 1;
            if (register_misses <= SHOW)
                $display("FAIL  seed %0d cycle %0d take-up %0d register %0s gated %h free %h",
                         seed, cycle - 1, take_ups, name, gated, free);
        end
    endtask

    // ------------------------------------------------------------------------
    // Outputs in every cycle
    // ------------------------------------------------------------------------

    // Compared in mid-cycle, away from both clock edges and the reset steps.
    always @(negedge clk) begin
        compared_cycles = compared_cycles + 1;
        if (!rst_n)
            reset_cycles = reset_cycles + 1;
        `SAME_OUTPUT(job_take)
        `SAME_OUTPUT(snap_rd_req)
        `SAME_OUTPUT(snap_rd_addr0)
        `SAME_OUTPUT(snap_rd_addr1)
        `SAME_OUTPUT(snap_rd_addr2)
        `SAME_OUTPUT(snap_rd_addr3)
        `SAME_OUTPUT(wb_valid)
        `SAME_OUTPUT(wb_channel)
        `SAME_OUTPUT(wb_weight0)
        `SAME_OUTPUT(wb_weight1)
        `SAME_OUTPUT(wb_weight2)
        `SAME_OUTPUT(wb_weight3)
        `SAME_OUTPUT(wb_delay0)
        `SAME_OUTPUT(wb_delay1)
        `SAME_OUTPUT(wb_delay2)
        `SAME_OUTPUT(wb_delay3)
        `SAME_OUTPUT(wb_anchor)
        `SAME_OUTPUT(train_done)
        `SAME_OUTPUT(train_channel)
        `SAME_OUTPUT(ev_frozen)
        `SAME_OUTPUT(ev_frozen_channel)
        `SAME_OUTPUT(ev_frozen_cycles)
        `SAME_OUTPUT(ev_frozen_queued)
    end

    // ------------------------------------------------------------------------
    // Array registers at a take-up
    // ------------------------------------------------------------------------

    task same_registers;
        begin
            `SAME(u_array.stream_q)
            `SAME(u_array.second_q)
            `SAME(u_array.split_q)
            `SAME(u_array.low_q)
            `SAME(u_array.high_q)
            `SAME(u_array.reference_q)
            `SAME(u_array.unit_q)
            `SAME(u_array.read_re)
            `SAME(u_array.read_im)
            `SAME(u_array.read_re2)
            `SAME(u_array.read_im2)
            `SAME_TRAIN_LANE(0)
            `SAME_TRAIN_LANE(1)
            `SAME_TRAIN_LANE(2)
            `SAME_TRAIN_LANE(3)
            `SAME_ALIGN_LANE(4)
            `SAME_ALIGN_LANE(5)
            `SAME_ALIGN_LANE(6)
            `SAME_ALIGN_LANE(7)
            `SAME(metric)
            `SAME(metric_b)
            `SAME(best)
            `SAME(best_lag)
            `SAME(anchor)
            `SAME(shift_total)
            `SAME(sum_re)
            `SAME(sum_im)
            `SAME(error)
        end
    endtask

    // ------------------------------------------------------------------------
    // Array clock against the enable table
    // ------------------------------------------------------------------------

    // The cycle's conditions are read at its closing edge, before the flops
    // move, and the gated clock is read a quarter period later, in the high
    // phase that the latch has passed or blocked.
    reg        reset_seen = 1'b1;
    reg        busy;
    reg        need_open;
    reg  [2:0] drain_expected;
    reg  [2:0] drain_count;
    reg  [2:0] cycle_state;
    reg        cycle_enable;
    integer    settle     = 0;
    string     reason;

    always @(negedge rst_n) reset_seen = 1'b1;

    always @(posedge clk) begin
        busy      = reset_seen | !rst_n | (u_free.state != S_IDLE);
        need_open = busy | (settle != 0) | u_free.job_take | scan_en;
        reason    = reset_seen | !rst_n      ? "reset" :
                    (u_free.state != S_IDLE) ? "busy" :
                    u_free.job_take          ? "take-up" :
                    (settle != 0)            ? "settle" :
                    scan_en                  ? "scan" :
                                               "closed";

        // The drain count is compared as well as the clock, because a count
        // that runs 4, 7, 2, 5 closes the gate on time and shows nowhere else.
        drain_expected = !rst_n ? SETTLE : settle;
        drain_count    = u_gated.array_drain;
        cycle_state    = u_gated.state;
        cycle_enable   = u_gated.array_enable;
        settle         = busy ? SETTLE : (settle != 0) ? settle - 1 : 0;
        reset_seen     = 1'b0;

        #(PERIOD / 4.0);
        if (drain_count !== drain_expected) begin
            drain_misses = drain_misses + 1;
            if (drain_misses <= SHOW)
                $display("FAIL  seed %0d cycle %0d drain count %0d, %0d expected, state %0d",
                         seed, cycle - 1, drain_count, drain_expected, cycle_state);
        end

        if (u_free.array_clk !== 1'b1)
            free_stops = free_stops + 1;
        if (need_open)
            open_cycles = open_cycles + 1;
        else
            closed_cycles = closed_cycles + 1;
        if (u_gated.array_clk !== need_open) begin
            gate_misses = gate_misses + 1;
            if (gate_misses <= SHOW)
                $display("FAIL  seed %0d cycle %0d array clock %b in a %0s cycle, state %0d, enable %b",
                         seed, cycle - 1, u_gated.array_clk, reason, cycle_state, cycle_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg  [1:0]  source       = RESET;
    integer     reset_left   = POWER_UP;
    integer     gap_left     = 0;
    integer     gap          = 0;
    integer     run_cycles   = 0;
    integer     since_take   = 0;
    integer     reset_at     = -1;
    integer     scan_at      = -1;
    integer     grant_odds   = 1;
    integer     end_left     = END_CYCLES;
    integer     short_gap    = 0;
    real        reset_offset;
    event       reset_event;

    // The reset steps in at a random instant inside the cycle, clear of both
    // clock edges, and the job source is reset with it.
    always @(reset_event) begin
        #(reset_offset);
        if (u_free.state != S_IDLE)
            mid_job_resets = mid_job_resets + 1;
        rst_n     = 1'b0;
        job_valid = 1'b0;
    end

    task offer_job;
        begin
            job_valid   <= 1'b1;
            job_channel <= draw(16);
            job_e       <= draw(256);
            job_mask    <= 1 + draw(15);
            job_offset0 <= draw(64);
            job_offset1 <= draw(64);
            job_offset2 <= draw(64);
            job_offset3 <= draw(64);
            job_queued  <= draw(2);
            cfg_step    <= 1 + draw(7);
            cfg_passes  <= 1 + draw(4);
            source      = OFFER;
        end
    endtask

    // Gaps of 1 to 4 cycles are taken in turn, not drawn, so that every seed
    // has take-ups at each of them while the drain is still counting.
    function automatic integer draw_gap();
        case (draw(8))
            0, 1:    draw_gap = 0;
            2, 3: begin
                short_gap = short_gap % 4 + 1;
                draw_gap  = short_gap;
            end
            4, 5:    draw_gap = 5 + draw(20);
            default: draw_gap = 25 + draw(200);
        endcase
    endfunction

    always @(posedge clk) begin
        cycle      = cycle + 1;
        since_take = since_take + 1;
        if (since_take > HANG_CYCLES) begin
            $display("FAIL  seed %0d cycle %0d no take-up in %0d cycles", seed, cycle, HANG_CYCLES);
            failures = failures + 1;
            finish_run();
        end

        // snapshot port
        snap_rd_gnt[0] <= (draw(grant_odds) == 0);
        snap_rd_gnt[1] <= (draw(grant_odds) == 0);
        snap_rd_gnt[2] <= (draw(grant_odds) == 0);
        snap_rd_gnt[3] <= (draw(grant_odds) == 0);
        snap_rd_data0  <= {$random(random_state), $random(random_state)};
        snap_rd_data1  <= {$random(random_state), $random(random_state)};
        snap_rd_data2  <= {$random(random_state), $random(random_state)};
        snap_rd_data3  <= {$random(random_state), $random(random_state)};

        // job source
        case (source)
            RESET: begin
                if (reset_left > 1) begin
                    reset_left = reset_left - 1;
                end else begin
                    rst_n <= 1'b1;
                    if (take_ups < JOBS && draw(2) == 0) begin
                        offer_job();
                        gap = -1;
                    end else begin
                        source   = GAP;
                        gap_left = 1 + draw_gap();
                        gap      = -2;
                    end
                end
            end
            OFFER: begin
                if (u_free.job_take && rst_n) begin
                    same_registers();
                    take_ups   = take_ups + 1;
                    since_take = 0;
                    if (gap >= 0 && gap <= 4)
                        gap_take_ups[gap] = gap_take_ups[gap] + 1;
                    else if (gap == -1)
                        release_take_ups = release_take_ups + 1;
                    else
                        later_take_ups = later_take_ups + 1;
                    job_valid <= 1'b0;
                    source     = RUN;
                    run_cycles = 0;
                    grant_odds = 1 + draw(3);
                    reset_at   = (draw(5) == 0) ? 1 + draw(1800) : -1;
                    scan_at    = (reset_at < 0 && take_ups % 16 == 5) ? 100 + draw(1000) : -1;
                end
            end
            RUN: begin
                run_cycles = run_cycles + 1;
                if (run_cycles > longest_job)
                    longest_job = run_cycles;
                if (u_free.wb_valid) begin
                    source   = GAP;
                    gap      = draw_gap();
                    gap_left = gap;
                    if (gap == 0)
                        offer_job();
                end else if (run_cycles == reset_at) begin
                    reset_offset = 0.3 + draw(7600) / 1000.0;
                    if (reset_offset > PERIOD / 2.0 - 0.2 && reset_offset < PERIOD / 2.0 + 0.2)
                        reset_offset = reset_offset + 0.4;
                    -> reset_event;
                    source     = RESET;
                    reset_left = RESET_MIN + draw(40);
                end
                if (scan_at >= 0 && run_cycles >= scan_at && run_cycles < scan_at + SCAN_CYCLES) begin
                    scan_en <= (draw(3) == 0);
                    scan_cycles = scan_cycles + 1;
                    if (run_cycles == scan_at)
                        scan_jobs = scan_jobs + 1;
                end else begin
                    scan_en <= 1'b0;
                end
            end
            default: begin
                scan_en <= 1'b0;
                if (take_ups >= JOBS) begin
                    end_left = end_left - 1;
                    if (end_left == 0)
                        finish_run();
                end else begin
                    gap_left = gap_left - 1;
                    if (gap_left <= 0)
                        offer_job();
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task check(input bit good, input string text);
        if (good) begin
            $display("ok    %0s", text);
        end else begin
            $display("FAIL  %0s", text);
            failures = failures + 1;
        end
    endtask

    task finish_run;
        integer index;
        begin
            $display("count seed %0d, %0d cycles compared, %0d of them in reset", seed, compared_cycles, reset_cycles);
            $display("count %0d take-ups, %0d first after release, %0d at gaps 0 to 4 (%0d %0d %0d %0d %0d), %0d later",
                     take_ups, release_take_ups,
                     gap_take_ups[0] + gap_take_ups[1] + gap_take_ups[2] + gap_take_ups[3] + gap_take_ups[4],
                     gap_take_ups[0], gap_take_ups[1], gap_take_ups[2], gap_take_ups[3], gap_take_ups[4],
                     later_take_ups);
            $display("count %0d resets in mid-job, %0d scan cycles in %0d jobs, longest job %0d cycles",
                     mid_job_resets, scan_cycles, scan_jobs, longest_job);
            $display("count gated array clock checked open in %0d cycles and closed in %0d",
                     open_cycles, closed_cycles);
            $display("count %0d register compares at take-ups", registers_seen);
            check(output_misses == 0, $sformatf("%0d output misses in %0d cycles", output_misses, compared_cycles));
            check(register_misses == 0, $sformatf("%0d register misses in %0d compares at %0d take-ups",
                                                  register_misses, registers_seen, take_ups));
            check(gate_misses == 0, $sformatf("%0d cycles with the gated array clock wrong for the enable table", gate_misses));
            check(free_stops == 0, $sformatf("%0d cycles with the free array clock stopped", free_stops));
            check(drain_misses == 0, $sformatf("%0d cycles with the drain count off its schedule", drain_misses));
            check(open_cycles > 0 && closed_cycles > 0,
                  $sformatf("gate checked open in %0d cycles and closed in %0d", open_cycles, closed_cycles));
            check(take_ups >= JOBS, $sformatf("%0d take-ups of %0d", take_ups, JOBS));
            for (index = 0; index <= 4; index = index + 1)
                check(gap_take_ups[index] > 0, $sformatf("%0d take-ups at gap %0d", gap_take_ups[index], index));
            check(release_take_ups > 0, $sformatf("%0d take-ups in the first cycle after release", release_take_ups));
            check(mid_job_resets >= 3, $sformatf("%0d resets in mid-job, 3 needed", mid_job_resets));
            check(scan_cycles > 0, $sformatf("%0d scan cycles in mid-job", scan_cycles));
            if (failures == 0) begin
                $display("LANE GATE PASS");
                $finish;
            end else begin
                $display("LANE GATE FAIL");
                $fatal(1, "%0d failed checks", failures);
            end
        end
    endtask

    initial begin
        integer index;
        if (!$value$plusargs("seed=%d", seed)) begin
            $display("FAIL  no +seed= given");
            $display("LANE GATE FAIL");
            $fatal(1, "no seed");
        end
        for (index = 0; index <= 4; index = index + 1)
            gap_take_ups[index] = 0;
        random_state = seed;

        // an X to 0 step, so both copies reset before the first clock edge
        #0.1 rst_n = 1'b0;
    end

endmodule
