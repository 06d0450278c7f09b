// Four-state reset check of fce_chip at its pins
`timescale 1ns / 1ps
module fce_chip_x_tb;

    localparam real CORE_HALF_NS  = 3.57;
    localparam real RCLK_HALF_NS  = 25.0;
    localparam real RCLK_PHASE_NS = 11.3;
    // Power-up reset of 8 rclk cycles, about 56 clk_core cycles. A checked
    // window of 400 clk_core cycles covers the 256-cycle bucket clear and the
    // first accepted records. The mid-run rst_n is long enough (8 cycles or
    // more) to stop the dividers.
    localparam int  POWERUP_RCLK  = 8;
    localparam int  RUN_CYCLES    = 400;
    localparam int  MID_LOW       = 12;
    localparam int  MIN_FMT_RISES = 50;
    // The spill outputs' asynchronous clear acts twelve cycles into the reset
    // as the reset generator's synchronizer counts it, about 15 cycles after
    // rst_n falls, so the dividers' unknown start cannot leave them unknown.
    localparam int  SPILL_CLEAR_CYCLES = 16;

    // Inputs, all known from time 0
    logic        clk_core    = 1'b0;
    logic        rclk        = 1'b0;
    logic [9:0]  fail_data[4]  = '{10'd0, 10'd0, 10'd0, 10'd0};
    logic        fail_frame[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic        ring_rst_n  = 1'b1;
    logic        ring_en     = 1'b0;
    logic        ring_upd    = 1'b0;
    logic        ring_in     = 1'b0;
    logic        rst_n       = 1'b1;
    logic        test_mode   = 1'b0;
    logic        scan_en     = 1'b0;
    logic [5:0]  scan_in     = '0;

    wire         fmt_clk_w;
    wire         fmt_clk_e;
    wire  [15:0] spill_data;
    wire         spill_valid;
    wire         spill_clk;
    wire         ring_out;
    wire  [5:0]  scan_out;

    fce_chip dut (
        .clk_core   (clk_core),
        .fail0_data (fail_data[0]),
        .fail0_frame(fail_frame[0]),
        .fail1_data (fail_data[1]),
        .fail1_frame(fail_frame[1]),
        .fmt_clk_w  (fmt_clk_w),
        .fail2_data (fail_data[2]),
        .fail2_frame(fail_frame[2]),
        .fail3_data (fail_data[3]),
        .fail3_frame(fail_frame[3]),
        .fmt_clk_e  (fmt_clk_e),
        .spill_data (spill_data),
        .spill_valid(spill_valid),
        .spill_clk  (spill_clk),
        .rclk       (rclk),
        .ring_rst_n (ring_rst_n),
        .ring_en    (ring_en),
        .ring_upd   (ring_upd),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Clocks
    always #(CORE_HALF_NS) clk_core = ~clk_core;

    initial begin
        #(RCLK_PHASE_NS);
        forever #(RCLK_HALF_NS) rclk = ~rclk;
    end

    // Light traffic after the first release: on every channel one record in
    // four fmt_clk cycles, launched 4 ns after the rising edge
    logic traffic = 1'b0;
    int   west_beats = 0;
    int   east_beats = 0;

    task automatic launch(input int ch, input int beats);
        int          n = beats / 4;
        int          b = beats % 4;
        logic [39:0] record;
        record = {14'(n * 37 + ch * 1001), 10'(n * 13 + ch), 16'(1) << (n % 16)};
        fail_frame[ch] = (b == 0);
        fail_data[ch]  = record[39 - 10 * b -: 10];
    endtask

    always @(posedge fmt_clk_w) begin
        if (traffic) begin
            #4.0;
            launch(0, west_beats);
            launch(1, west_beats);
            west_beats++;
        end
    end

    always @(posedge fmt_clk_e) begin
        if (traffic) begin
            #4.0;
            launch(2, east_beats);
            launch(3, east_beats);
            east_beats++;
        end
    end

    // Checked outputs: 0 spill_valid, 1 spill_clk, 2 fmt_clk_w, 3 fmt_clk_e,
    // 4 ring_out, 5 scan_out, 6 spill_data unless spill_valid is 0
    localparam int N_OUT = 7;
    string    out_name[N_OUT] = '{"spill_valid", "spill_clk", "fmt_clk_w", "fmt_clk_e",
                                  "ring_out", "scan_out", "spill_data"};
    logic     out_bad[N_OUT];
    int       bad_samples[N_OUT];
    realtime  first_bad[N_OUT];
    string    first_bad_phase[N_OUT];
    realtime  last_unknown[N_OUT];
    realtime  known_from[N_OUT];
    int       samples = 0;

    logic     checking = 1'b0;
    string    phase = "power-up reset";
    int       fmt_rises = 0;
    logic     fmt_w_sampled = 1'bx;
    int       fmt_rises_window[2];
    realtime  release_time[2];
    logic     spill_valid_cleared = 1'bx;
    logic     spill_data_cleared = 1'bx;

    initial begin
        for (int i = 0; i < N_OUT; i++) begin
            bad_samples[i] = 0;
            last_unknown[i] = -1.0;
            known_from[i] = -1.0;
        end
    end

    // Sampled 1 ns after every clk_core and rclk edge, away from zero-time
    // glitches at the edges
    task automatic sample();
        out_bad[0] = $isunknown(spill_valid);
        out_bad[1] = $isunknown(spill_clk);
        out_bad[2] = $isunknown(fmt_clk_w);
        out_bad[3] = $isunknown(fmt_clk_e);
        out_bad[4] = $isunknown(ring_out);
        out_bad[5] = $isunknown(scan_out);
        out_bad[6] = (spill_valid !== 1'b0) && $isunknown(spill_data);
        samples++;
        if (checking && fmt_w_sampled === 1'b0 && fmt_clk_w === 1'b1) begin
            fmt_rises++;
        end
        fmt_w_sampled = fmt_clk_w;
        for (int i = 0; i < N_OUT; i++) begin
            if (!out_bad[i] && known_from[i] < 0.0) begin
                known_from[i] = $realtime;
            end
            if (out_bad[i]) begin
                last_unknown[i] = $realtime;
                known_from[i] = -1.0;
                if (checking) begin
                    if (bad_samples[i] == 0) begin
                        first_bad[i] = $realtime;
                        first_bad_phase[i] = phase;
                        $display("ERROR: %s unknown at %0.2f ns (%s)", out_name[i], $realtime, phase);
                    end
                    bad_samples[i]++;
                end
            end
        end
    endtask

    always @(clk_core or rclk) begin
        #1.0;
        sample();
    end

    // Reset sequence
    // Both resets start high and fall after 20 ns, as in the sign-off bench.
    // A reset that is low from time 0 has no falling edge, and registers
    // with an asynchronous reset whose clock does not run in reset (clk_d2,
    // clk_d4 at power-up) would then stay X. Releases lie off the clock edges.
    initial begin
        #20.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                #(SPILL_CLEAR_CYCLES * 2.0 * CORE_HALF_NS);
                spill_valid_cleared = spill_valid;
                spill_data_cleared = (spill_data === 16'd0);
            end
        join_none
        repeat (POWERUP_RCLK) @(posedge rclk);
        #7.3;
        ring_rst_n = 1'b1;
        repeat (2) @(posedge rclk);
        #4.9;
        rst_n = 1'b1;
        release_time[0] = $realtime;
        phase = "after the power-up release";
        checking = 1'b1;
        traffic = 1'b1;
        fmt_rises = 0;
        repeat (RUN_CYCLES) @(posedge clk_core);
        fmt_rises_window[0] = fmt_rises;

        #2.3;
        rst_n = 1'b0;
        phase = "rst_n low in mid-run";
        repeat (MID_LOW) @(posedge clk_core);
        #1.6;
        rst_n = 1'b1;
        release_time[1] = $realtime;
        phase = "after the mid-run release";
        fmt_rises = 0;
        repeat (RUN_CYCLES) @(posedge clk_core);
        fmt_rises_window[1] = fmt_rises;
        checking = 1'b0;
        report();
        $finish;
    end

    task automatic report();
        int    failed = 0;
        string tail;
        $display("releases at %0.2f ns and %0.2f ns, %0d samples", release_time[0],
                 release_time[1], samples);
        for (int i = 0; i < N_OUT; i++) begin
            if (bad_samples[i] == 0) begin
                if (last_unknown[i] < 0.0) begin
                    $display("PASS %s: never unknown", out_name[i]);
                end else begin
                    $display("PASS %s: last unknown at %0.2f ns, known from %0.2f ns",
                             out_name[i], last_unknown[i], known_from[i]);
                end
            end else begin
                failed++;
                tail = "unknown at the end";
                if (known_from[i] >= 0.0) begin
                    tail = $sformatf("known from %0.2f ns", known_from[i]);
                end
                $display("FAIL %s: unknown in %0d samples, first at %0.2f ns (%s), last at %0.2f ns, %s",
                         out_name[i], bad_samples[i], first_bad[i], first_bad_phase[i],
                         last_unknown[i], tail);
            end
        end
        if (spill_valid_cleared === 1'b0 && spill_data_cleared === 1'b1) begin
            $display("PASS spill_cleared: spill_valid and spill_data zero %0d clk_core cycles into the power-up reset",
                     SPILL_CLEAR_CYCLES);
        end else begin
            failed++;
            $display("FAIL spill_cleared: %0d clk_core cycles into the power-up reset spill_valid is %b, spill_data %s",
                     SPILL_CLEAR_CYCLES, spill_valid_cleared, spill_data_cleared === 1'b1 ? "zero" : "not zero");
        end
        for (int w = 0; w < 2; w++) begin
            if (fmt_rises_window[w] >= MIN_FMT_RISES) begin
                $display("PASS fmt_clk_w_toggles_%0d: %0d rises in %0d clk_core cycles after release %0d",
                         w + 1, fmt_rises_window[w], RUN_CYCLES, w + 1);
            end else begin
                failed++;
                $display("FAIL fmt_clk_w_toggles_%0d: %0d rises in %0d clk_core cycles after release %0d",
                         w + 1, fmt_rises_window[w], RUN_CYCLES, w + 1);
            end
        end
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks", failed);
        end
    endtask

endmodule
