// Unit testbench of the spill unit with the clock generator and the reset
// synchronizers: FIFO order, full and empty, back-to-back lines and their
// rate, spill_busy per port, rst_n at many phases of a line with pulse-width
// checks on every divided and forwarded clock, and the test_mode bypass.
// +test=sparse|full|reset|bypass runs one part, otherwise all run in order.
`timescale 1ns / 1ps
module spill_tb;

    localparam realtime PERIOD = 7.14;
    localparam realtime TOLERANCE = 0.002;

    logic        clk_core_pad = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        clk_core;
    logic        clk_d2;
    logic        clk_d4;
    logic        rclk;
    logic        core_rst_n;
    logic        core_sync_rst_n;
    logic        d2_rst_n;
    logic        d4_rst_n;
    logic        ring_rst_n_rclk;
    logic        ring_core_rst_n;
    logic        evict_valid = 1'b0;
    logic [63:0] evict_word = '0;
    logic        evict_ready;
    logic [3:0]  spill_busy;
    logic [15:0] spill_lines;
    logic        fifo_full_seen;
    logic [15:0] spill_data;
    logic        spill_valid;
    logic        spill_clk;
    logic        spill_clear_n;

    clk_gen u_clkgen (
        .clk_core_in (clk_core_pad),
        .rclk_in     (1'b0),
        .test_mode   (test_mode),
        .rst_n_in    (rst_n),
        .clk_core_out(clk_core),
        .clk_d2_out  (clk_d2),
        .clk_d4_out  (clk_d4),
        .rclk_out    (rclk)
    );

    rst_gen u_rstgen (
        .clk_core       (clk_core),
        .clk_d2         (clk_d2),
        .clk_d4         (clk_d4),
        .rclk           (rclk),
        .rst_n_in       (rst_n),
        .ring_rst_n_in  (1'b1),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_sync_rst_n(core_sync_rst_n),
        .d2_rst_n       (d2_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n_rclk(ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .spill_clear_n  (spill_clear_n)
    );

    spill dut (
        .clk_core       (clk_core),
        .clk_d2         (clk_d2),
        .core_rst_n     (core_rst_n),
        .d2_rst_n       (d2_rst_n),
        .core_sync_rst_n(core_sync_rst_n),
        .spill_clear_n  (spill_clear_n),
        .scan_en        (scan_en),
        .evict_valid    (evict_valid),
        .evict_word     (evict_word),
        .evict_ready    (evict_ready),
        .spill_busy     (spill_busy),
        .spill_lines    (spill_lines),
        .fifo_full_seen (fifo_full_seen),
        .spill_data     (spill_data),
        .spill_valid    (spill_valid),
        .spill_clk      (spill_clk)
    );

    always #(PERIOD / 2) clk_core_pad = ~clk_core_pad;

    int  errors = 0;
    bit  checking = 1'b0;
    int  lines_total = 0;

    task automatic fail(input string message);
        $display("ERROR %0t: %s", $realtime, message);
        errors++;
    endtask

    // Pool side: offers words from a list, one taken per ready cycle at most
    logic [63:0] send_queue [$];
    int          offer_percent = 100;
    bit          offer_pending = 1'b0;
    logic [63:0] offer_word;

    logic [63:0] expected [$];
    realtime     accept_times [$];
    bit          accept_idle [$];
    int          count_model [4];
    int          outstanding = 0;
    int          max_outstanding = 0;
    int          lines_since_reset = 0;

    always @(posedge clk_core) begin
        if (!core_rst_n && evict_ready) begin
            fail("evict_ready high in reset");
        end
        if (evict_valid && evict_ready) begin
            expected.push_back(evict_word);
            accept_times.push_back($realtime);
            accept_idle.push_back(outstanding == 0);
            count_model[evict_word[63:62]]++;
            outstanding++;
            if (outstanding > max_outstanding) begin
                max_outstanding = outstanding;
            end
            offer_pending = 1'b0;
        end
        if (!offer_pending && send_queue.size() != 0 && $urandom_range(99) < offer_percent) begin
            offer_word    = send_queue.pop_front();
            offer_pending = 1'b1;
        end
        evict_valid <= offer_pending;
        evict_word  <= offer_pending ? offer_word : 64'hDEAD_DEAD_DEAD_DEAD;
    end

    // Tester: beats on the rising edge of spill_clk, counted in fours
    int          beat_index = 0;
    logic [63:0] line_word;
    realtime     line_start;
    realtime     first_beat_time = -1.0;
    realtime     last_beat_time;
    int          gap_beats = 0;
    int          partial_lines = 0;
    realtime     reset_fall_time = -1.0e9;
    logic [63:0] reset_lines [$];
    int          reset_lines_sent = 0;
    realtime     max_idle_latency = 0.0;

    task automatic complete_line(input logic [63:0] word);
        logic [63:0] want;
        realtime     latency;
        lines_total++;
        if (reset_lines.size() != 0 && line_start <= reset_fall_time + 3 * PERIOD + TOLERANCE) begin
            want = reset_lines.pop_front();
            reset_lines_sent++;
            if (word !== want) begin
                fail($sformatf("line %h sent across a reset, expected %h", word, want));
            end
            return;
        end
        if (expected.size() == 0) begin
            fail($sformatf("unexpected line %h", word));
            return;
        end
        want = expected.pop_front();
        latency = line_start - accept_times.pop_front();
        if (accept_idle.pop_front() && latency > max_idle_latency) begin
            max_idle_latency = latency;
        end
        if (word !== want) begin
            fail($sformatf("line %h, expected %h", word, want));
        end
        if (count_model[want[63:62]] > 0) begin
            count_model[want[63:62]]--;
        end
        outstanding--;
        lines_since_reset++;
    endtask

    always @(posedge spill_clk) begin
        if (spill_valid) begin
            if (beat_index == 0) begin
                line_start = $realtime;
            end
            if (first_beat_time < 0.0) begin
                first_beat_time = $realtime;
            end
            last_beat_time = $realtime;
            line_word = {line_word[47:0], spill_data};
            beat_index++;
            if (beat_index == 4) begin
                complete_line(line_word);
                beat_index = 0;
            end
        end else begin
            if (first_beat_time >= 0.0) begin
                gap_beats++;
            end
            if (beat_index != 0) begin
                partial_lines++;
                if (reset_fall_time < line_start - 4 * PERIOD || reset_fall_time > $realtime) begin
                    fail($sformatf("line cut after %0d beats without a reset", beat_index));
                end
            end
            beat_index = 0;
        end
    end

    // Outputs change only on a rising clk_d2 edge
    realtime d2_rise_time = -1.0;

    always @(posedge clk_d2) begin
        d2_rise_time = $realtime;
    end

    always @(spill_valid or spill_data) begin
        if (checking && $realtime != d2_rise_time) begin
            fail("spill output changed away from a clk_d2 edge");
        end
    end

    // Whole pulses on every divided and forwarded clock
    realtime last_edge [3] = '{-1.0, -1.0, -1.0};

    function automatic bit whole_multiple(input realtime width, input int minimum);
        realtime cycles;
        cycles = width / PERIOD;
        return cycles > minimum - 0.001 && (cycles - $floor(cycles + 0.5)) < 0.001 && (cycles - $floor(cycles + 0.5)) > -0.001;
    endfunction

    task automatic pulse(input int which, input logic level);
        realtime width;
        string   name;
        bit      ok;
        name = which == 0 ? "clk_d2" : which == 1 ? "clk_d4" : "spill_clk";
        if (checking && !test_mode && last_edge[which] >= 0.0) begin
            width = $realtime - last_edge[which];
            case (which)
                0:       ok = level ? whole_multiple(width, 1) : (width > PERIOD - TOLERANCE && width < PERIOD + TOLERANCE);
                1:       ok = level ? whole_multiple(width, 2) : (width > 2 * PERIOD - TOLERANCE && width < 2 * PERIOD + TOLERANCE);
                default: ok = level ? (width > PERIOD - TOLERANCE && width < PERIOD + TOLERANCE) : whole_multiple(width, 1);
            endcase
            if (!ok) begin
                fail($sformatf("%s %s pulse of %0.3f ns", name, level ? "low" : "high", width));
            end
        end
        last_edge[which] = test_mode ? -1.0 : $realtime;
    endtask

    always @(clk_d2) begin
        pulse(0, clk_d2);
    end

    always @(clk_d4) begin
        pulse(1, clk_d4);
    end

    always @(spill_clk) begin
        pulse(2, spill_clk);
    end

    // spill_busy against the line count of each port
    always @(negedge clk_core) begin
        if (checking && !test_mode) begin
            for (int p = 0; p < 4; p++) begin
                if (spill_busy[p] !== (count_model[p] != 0)) begin
                    fail($sformatf("spill_busy[%0d] = %b with %0d lines open", p, spill_busy[p], count_model[p]));
                end
            end
        end
    end

    // Helpers
    function automatic logic [63:0] random_word(input int channel);
        logic [63:0] word;
        word = {$urandom, $urandom};
        word[63:62] = channel[1:0];
        return word;
    endfunction

    task automatic queue_words(input int count);
        for (int i = 0; i < count; i++) begin
            send_queue.push_back(random_word($urandom_range(3)));
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core_pad);
    endtask

    task automatic wait_drained(input int limit);
        int cycles = 0;
        while ((send_queue.size() != 0 || offer_pending || outstanding != 0 || beat_index != 0) && cycles < limit) begin
            @(posedge clk_core_pad);
            cycles++;
        end
        if (cycles >= limit) begin
            fail($sformatf("not drained, %0d lines outstanding", outstanding));
        end
        wait_cycles(12);
    endtask

    task automatic check_lines_count(input int slack);
        int low;
        low = lines_since_reset & 16'hFFFF;
        if (spill_lines < low || spill_lines > low + slack) begin
            fail($sformatf("spill_lines %0d, expected %0d to %0d", spill_lines, low, low + slack));
        end
    endtask

    task automatic assert_reset();
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        reset_lines.delete();
        for (int i = 0; i < 2 && i < expected.size(); i++) begin
            reset_lines.push_back(expected[i]);
        end
        expected.delete();
        accept_times.delete();
        accept_idle.delete();
        for (int p = 0; p < 4; p++) begin
            count_model[p] = 0;
        end
        outstanding = 0;
        lines_since_reset = 0;
        reset_lines_sent = 0;
        max_outstanding = 0;
    endtask

    // Isolated words: the FIFO runs empty between them
    task automatic test_sparse();
        int lines_before;
        lines_before = lines_total;
        offer_percent = 4;
        max_idle_latency = 0.0;
        queue_words(150);
        wait_drained(20000);
        if (lines_total - lines_before != 150) begin
            fail($sformatf("sparse: %0d lines of 150", lines_total - lines_before));
        end
        if (max_idle_latency > 8 * PERIOD + TOLERANCE) begin
            fail($sformatf("sparse: %0.2f ns from grant to first beat on an idle unit", max_idle_latency));
        end
        if (fifo_full_seen) begin
            fail("sparse: fifo_full_seen set");
        end
        check_lines_count(0);
        $display("sparse: %0d lines, longest idle latency %0.2f ns (%0.1f cycles)",
                 lines_total - lines_before, max_idle_latency, max_idle_latency / PERIOD);
    endtask

    // Words offered every cycle: the FIFO fills, lines leave back to back
    task automatic test_full(input int count, input int cycles_per_line);
        int      lines_before;
        realtime span;
        realtime want;
        lines_before = lines_total;
        offer_percent = 100;
        max_outstanding = 0;
        first_beat_time = -1.0;
        gap_beats = 0;
        queue_words(count);
        wait_drained(count * 20 + 200);
        span = last_beat_time - first_beat_time;
        want = (4 * count - 1) * cycles_per_line * PERIOD;
        if (lines_total - lines_before != count) begin
            fail($sformatf("full: %0d lines of %0d", lines_total - lines_before, count));
        end
        if (span > want + TOLERANCE || span < want - TOLERANCE) begin
            fail($sformatf("full: %0d lines took %0.2f ns, expected %0.2f ns", count, span, want));
        end
        if (count > 300 && (max_outstanding < 256 || max_outstanding > 260)) begin
            fail($sformatf("full: at most %0d words held, expected 256 to 260", max_outstanding));
        end
        if (count > 300 && !fifo_full_seen) begin
            fail("full: fifo_full_seen not set");
        end
        check_lines_count(0);
        $display("full: %0d lines in %0.2f ns, %0.2f clk_core cycles per line, at most %0d words held",
                 count, span, span / PERIOD / (4 * count - 1) * 4, max_outstanding);
    endtask

    // rst_n asserted at many points of a line, for several lengths
    task automatic test_reset();
        realtime lengths [4] = '{2.0, 1.3 * PERIOD, 3.0 * PERIOD, 12.0 * PERIOD};
        int      episodes = 0;
        offer_percent = 100;
        foreach (lengths[l]) begin
            for (int phase = 0; phase < 16; phase++) begin
                queue_words(10);
                @(posedge spill_valid);
                #(phase * PERIOD / 2 + 0.7);
                assert_reset();
                if (lengths[l] > 2.5 * PERIOD) begin
                    fork
                        begin
                            #(4 * PERIOD + 0.2);
                            if (spill_valid) begin
                                fail("spill_valid still high four cycles into a reset");
                            end
                        end
                    join_none
                end
                #(lengths[l]);
                if (lengths[l] > 10.0 * PERIOD && (clk_d2 || clk_d4)) begin
                    fail("divided clocks not stopped low during a long reset");
                end
                rst_n = 1'b1;
                wait_cycles(4);
                if (fifo_full_seen) begin
                    fail("fifo_full_seen set after reset");
                end
                queue_words(6);
                wait_drained(4000);
                if (spill_busy != 4'd0) begin
                    fail("spill_busy set after the reset and drain");
                end
                check_lines_count(0);
                episodes++;
            end
        end
        $display("reset: %0d episodes, %0d lines cut short", episodes, partial_lines);
    endtask

    // Bypass: clk_d2 is clk_core, so a line takes four clk_core cycles
    task automatic test_bypass();
        assert_reset();
        wait_cycles(14);
        @(negedge clk_core_pad);
        #1.0;
        test_mode = 1'b1;
        rst_n = 1'b1;
        wait_cycles(4);
        test_full(120, 1);
        if (spill_busy != 4'd0) begin
            fail("bypass: spill_busy set after drain");
        end
        $display("bypass: done");
    endtask

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end

        wait_cycles(16);
        rst_n = 1'b1;
        wait_cycles(16);
        checking = 1'b1;

        if (test == "all" || test == "sparse") begin
            test_sparse();
        end
        if (test == "all" || test == "full") begin
            test_full(40, 2);
            test_full(600, 2);
        end
        if (test == "all" || test == "reset") begin
            test_reset();
        end
        if (test == "all" || test == "bypass") begin
            test_bypass();
        end

        $display("spill: %0d lines, %0d errors", lines_total, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
