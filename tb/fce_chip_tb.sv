`timescale 1ns/1ps

// Runs: +test=workload +test=exact +test=hazards +test=pool_spill +test=drain
//       +test=reset +test=ring_reset +test=spill_reset +test=capture +test=frame
// Programs and expected results: tests/cases/TEST.hex
// +metal_rev=N: the metal revision the top segment must read, 0 by default
module fce_chip_tb;

    localparam int PROGRAM_WORDS = 65536;
    localparam int RING_BITS = 448;
    localparam int SEGMENT_BITS = 104;
    localparam int TOP_BASE = 416;
    localparam realtime WATCHDOG_NS = 1_000_000.0;
    localparam realtime DRIVE_DELAY_NS = 3.0;
    localparam realtime RING_DRIVE_NS = 5.0;
    localparam realtime RCLK_HALF_NS = 25.0;
    localparam realtime RCLK_PHASE_NS = 13.3;
    localparam realtime PULSE_TOLERANCE_NS = 0.05;
    localparam realtime DRAIN_DONE_MARGIN_NS = 65.0;
    localparam realtime CUT_WINDOW_NS = 200.0;
    localparam int MAX_PRINTED = 40;
    localparam realtime RCLK_PERIOD_NS = 2.0 * RCLK_HALF_NS;
    localparam realtime TRIGGER_TIMEOUT_NS = 400000.0;
    // A sample's capture edge falls this long after the last beat of a record.
    // The record is counted about 43 ns after that beat, and the snapshot
    // follows the capture edge by 7 to 43 ns, so the record is in the snapshot
    // and the next one, at least 114 ns later, is not.
    localparam realtime SAMPLE_EARLIEST_NS = 58.0;
    localparam realtime SAMPLE_LATEST_NS = 100.0;

    // Program operations: an operation word is {code[63:56], a[55:32], b[31:0]},
    // and the words it reads follow it.
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_POWERUP = 8'h01;
    localparam logic [7:0] OP_WAIT = 8'h02;
    localparam logic [7:0] OP_BEATS = 8'h03;
    localparam logic [7:0] OP_BEATS_WAIT = 8'h04;
    localparam logic [7:0] OP_RESET = 8'h05;
    localparam logic [7:0] OP_RING_RESET = 8'h06;
    localparam logic [7:0] OP_RING = 8'h07;
    localparam logic [7:0] OP_CHECK_RING = 8'h08;
    localparam logic [7:0] OP_MARK = 8'h09;
    localparam logic [7:0] OP_CHECK_EXACT = 8'h0A;
    localparam logic [7:0] OP_CHECK_AGG = 8'h0B;
    localparam logic [7:0] OP_DRAIN_POLL = 8'h0C;
    localparam logic [7:0] OP_FIGURE = 8'h0D;
    localparam logic [7:0] OP_CHECK_SUM = 8'h0E;
    localparam logic [7:0] OP_WAIT_SPILL_IDLE = 8'h0F;
    localparam logic [7:0] OP_BOUNDARY = 8'h10;
    localparam logic [7:0] OP_CAPTURE_STRESS = 8'h11;
    localparam logic [7:0] OP_SERVICE = 8'h12;
    localparam logic [7:0] OP_SAMPLE = 8'h13;
    localparam logic [7:0] OP_CHECK_SAMPLES = 8'h14;

    // chip pins
    logic        clk_core;
    logic [9:0]  fail_data [4];
    logic        fail_frame [4];
    wire         fmt_clk_w;
    wire         fmt_clk_e;
    wire  [15:0] spill_data;
    wire         spill_valid;
    wire         spill_clk;
    logic        rclk;
    logic        ring_rst_n;
    logic        ring_en;
    logic        ring_upd;
    logic        ring_in;
    wire         ring_out;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [5:0]  scan_in;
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

    // reporting

    string test_name;
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_PRINTED)
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endtask

    function automatic string line_text(input logic [63:0] word);
        return $sformatf("chan %0d reason %0d count %0d row %04h col %03h mask %04h%s",
                         word[63:62], word[61:60], word[47:40], word[39:26], word[25:16],
                         word[15:0], word[59:48] != 0 ? " (zero field set)" : "");
    endfunction

    // clocks and static pins

    real period_ns = 7.14;
    int metal_rev = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("metal_rev=%d", metal_rev));
        if (metal_rev < 0 || metal_rev > 7)
            fail($sformatf("+metal_rev=%0d lies outside 0 to 7", metal_rev));
    end

    initial begin
        clk_core = 1'b0;
        #1.0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // rclk runs with a phase that is no multiple of the clk_core period
    initial begin
        rclk = 1'b0;
        #(RCLK_PHASE_NS);
        forever #(RCLK_HALF_NS) rclk = ~rclk;
    end

    // Both reset pins start high for a few clock cycles, so that the reset
    // synchronizers' outputs rise and then fall, and the falling edge reaches
    // every asynchronously reset register, also those behind a closed clock
    // gate. A two-state simulator acts on the edge only.
    initial begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #30.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end

    initial begin
        ring_en = 1'b0;
        ring_upd = 1'b0;
        ring_in = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 6'd0;
        for (int c = 0; c < 4; c++) begin
            fail_data[c] = 10'd0;
            fail_frame[c] = 1'b0;
        end
    end

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // reset state seen by the monitors

    bit monitors_on = 0;
    realtime release_time = 0.0;

    function automatic bit cut_allowed();
        return !rst_n || ($realtime - release_time) < CUT_WINDOW_NS;
    endfunction

    // fail ports: beat queues and a record decoder per channel

    logic [63:0] west_queue[$];
    logic [63:0] east_queue[$];
    bit west_busy = 0;
    bit east_busy = 0;
    int west_edges = 0;
    int east_edges = 0;
    logic [9:0] idle_pattern = 10'h2B5;

    int decode_pos [4] = '{0, 0, 0, 0};
    logic [39:0] decode_value [4];
    int bench_frame_errors [4] = '{0, 0, 0, 0};
    realtime done_time [4][$];
    int done_edge [4][$];
    logic [39:0] done_value [4][$];

    task automatic decode_beat(input int c, input int edge_index);
        if (fail_frame[c]) begin
            if (decode_pos[c] != 0)
                bench_frame_errors[c]++;
            decode_pos[c] = 1;
            decode_value[c] = 40'(fail_data[c]);
        end else if (decode_pos[c] != 0) begin
            decode_pos[c]++;
            decode_value[c] = {decode_value[c][29:0], fail_data[c]};
            if (decode_pos[c] == 4) begin
                decode_pos[c] = 0;
                done_time[c].push_back($realtime);
                done_edge[c].push_back(edge_index);
                done_value[c].push_back(decode_value[c]);
            end
        end
    endtask

    task automatic drive_beat(input int first, input logic [63:0] word);
        for (int c = first; c < first + 2; c++) begin
            fail_frame[c] = word[11 * c + 10];
            fail_data[c] = word[11 * c +: 10];
        end
    endtask

    task automatic drive_idle(input int first);
        idle_pattern = {idle_pattern[8:0], idle_pattern[9] ^ idle_pattern[6]};
        for (int c = first; c < first + 2; c++) begin
            fail_frame[c] = 1'b0;
            fail_data[c] = idle_pattern ^ 10'(c * 10'h111);
        end
    endtask

    // Edges while rst_n is low are not counted: the chip assembles nothing then.
    always @(posedge fmt_clk_w) begin
        if (rst_n) begin
            west_edges++;
            decode_beat(0, west_edges);
            decode_beat(1, west_edges);
            west_busy = 0;
            #(DRIVE_DELAY_NS);
            if (rst_n && west_queue.size() > 0) begin
                drive_beat(0, west_queue.pop_front());
                west_busy = 1;
            end else begin
                drive_idle(0);
            end
        end
    end

    always @(posedge fmt_clk_e) begin
        if (rst_n) begin
            east_edges++;
            decode_beat(2, east_edges);
            decode_beat(3, east_edges);
            east_busy = 0;
            #(DRIVE_DELAY_NS);
            if (rst_n && east_queue.size() > 0) begin
                drive_beat(2, east_queue.pop_front());
                east_busy = 1;
            end else begin
                drive_idle(2);
            end
        end
    end

    function automatic bit beats_drained();
        return west_queue.size() == 0 && east_queue.size() == 0 && !west_busy && !east_busy;
    endfunction

    task automatic flush_beats();
        west_queue.delete();
        east_queue.delete();
        west_busy = 0;
        east_busy = 0;
        for (int c = 0; c < 4; c++) begin
            decode_pos[c] = 0;
            done_time[c].delete();
            done_edge[c].delete();
            done_value[c].delete();
            bench_frame_errors[c] = 0;
            fail_frame[c] = 1'b0;
        end
        west_edges = 0;
        east_edges = 0;
    endtask

    function automatic int completed_by(input int c, input realtime limit);
        int n = 0;
        foreach (done_time[c][i])
            if (done_time[c][i] <= limit)
                n++;
        return n;
    endfunction

    // spill port: lines in groups of four beats from the rise of spill_valid

    typedef struct {
        logic [63:0] word;
        realtime     time_ns;
        int          epoch;
    } line_t;

    line_t window[$];
    int window_beats = 0;
    int lines_since_release = 0;
    logic [15:0] group [4];
    int group_beats = 0;
    realtime last_valid_time = 0.0;
    int drain_epoch = 0;
    realtime drain_done_seen [4] = '{-1.0, -1.0, -1.0, -1.0};

    task automatic check_drain_line(input line_t line, input realtime done);
        if (line.word[61:60] == 2'd2 && line.epoch == drain_epoch && done >= 0.0
            && line.time_ns > done + DRAIN_DONE_MARGIN_NS)
            fail($sformatf("drain line after drain_done was captured at %0.1f ns: %s",
                           done, line_text(line.word)));
    endtask

    always @(posedge spill_clk) begin
        if (!monitors_on) begin
            group_beats = 0;
        end else if (spill_valid) begin
            last_valid_time = $realtime;
            window_beats++;
            group[group_beats] = spill_data;
            group_beats++;
            if (group_beats == 4) begin
                line_t line;
                line.word = {group[0], group[1], group[2], group[3]};
                line.time_ns = $realtime;
                line.epoch = drain_epoch;
                group_beats = 0;
                lines_since_release++;
                if (line.word[59:48] != 12'd0)
                    fail($sformatf("spill word with its zero field set: %s", line_text(line.word)));
                if (line.word[61:60] == 2'd3)
                    fail($sformatf("spill word with reason 3: %s", line_text(line.word)));
                if (line.word[61:60] == 2'd2 && drain_epoch == 0)
                    fail($sformatf("drain line before any drain: %s", line_text(line.word)));
                check_drain_line(line, drain_done_seen[line.word[63:62]]);
                window.push_back(line);
            end
        end else if (group_beats != 0) begin
            if (!cut_allowed())
                fail($sformatf("spill line of %0d beats without a reset", group_beats));
            group_beats = 0;
        end
    end

    // Forwarded clocks: no runt pulse, clk_d2 and clk_d4 rise together, and the
    // spill outputs change only on the launch edge.

    realtime fmt_w_change = 0.0;
    realtime fmt_e_change = 0.0;
    realtime spill_clk_change = 0.0;
    realtime spill_clk_fall = -1.0;

    task automatic check_pulse(input string name, input realtime width, input realtime nominal,
                               input bit exact_width);
        if (!monitors_on)
            return;
        if (width < nominal - PULSE_TOLERANCE_NS || (exact_width && width > nominal + PULSE_TOLERANCE_NS))
            fail($sformatf("%s pulse of %0.3f ns, nominal %0.3f ns", name, width, nominal));
    endtask

    always @(fmt_clk_w) begin
        check_pulse(fmt_clk_w ? "fmt_clk_w low" : "fmt_clk_w high", $realtime - fmt_w_change,
                    2.0 * period_ns, !fmt_clk_w);
        fmt_w_change = $realtime;
    end

    always @(fmt_clk_e) begin
        check_pulse(fmt_clk_e ? "fmt_clk_e low" : "fmt_clk_e high", $realtime - fmt_e_change,
                    2.0 * period_ns, !fmt_clk_e);
        fmt_e_change = $realtime;
    end

    always @(spill_clk) begin
        check_pulse(spill_clk ? "spill_clk low" : "spill_clk high", $realtime - spill_clk_change,
                    period_ns, spill_clk);
        spill_clk_change = $realtime;
        if (!spill_clk)
            spill_clk_fall = $realtime;
    end

    always @(posedge fmt_clk_w) begin
        realtime rise;
        rise = $realtime;
        #0.001;
        if (monitors_on && (rise - spill_clk_fall > 0.0005 || rise - spill_clk_fall < -0.0005))
            fail("fmt_clk_w rises without a clk_d2 rise (spill_clk fall)");
    end

    realtime rclk_rise = -1.0;

    always @(posedge rclk)
        rclk_rise = $realtime;

    // clk_d2 (spill_clk falling) rises only with a clk_core rise at the pad
    realtime core_rise = -1.0;

    always @(posedge clk_core)
        core_rise = $realtime;

    always @(negedge spill_clk) begin
        realtime fall;
        fall = $realtime;
        #0.001;
        if (monitors_on && (fall - core_rise > 0.0005 || fall - core_rise < -0.0005))
            fail("spill_clk falls away from a clk_core rising edge");
    end

    always @(spill_valid or spill_data) begin
        realtime change;
        change = $realtime;
        #0.001;
        if (monitors_on && (change - spill_clk_fall > 0.0005 || change - spill_clk_fall < -0.0005))
            fail("spill_valid or spill_data changes away from a spill_clk falling edge");
    end

    // register ring

    logic [RING_BITS-1:0] ring_now;
    logic [RING_BITS-1:0] ring_expect;
    logic [RING_BITS-1:0] ring_known;
    logic [RING_BITS-1:0] ring_image;
    logic [RING_BITS-1:0] reset_image;
    logic [RING_BITS-1:0] config_mask;
    realtime capture_time;

    function automatic int segment_base(input int c);
        case (c)
            0: return 208;
            1: return 312;
            2: return 104;
            default: return 0;
        endcase
    endfunction

    initial begin
        reset_image = '0;
        config_mask = '0;
        for (int c = 0; c < 4; c++) begin
            reset_image[segment_base(c) +: 20] = 20'hDFFFF;
            config_mask[segment_base(c) +: 20] = '1;
        end
        ring_image = reset_image;
        ring_expect = reset_image;
        ring_known = '0;
    end

    // The base goes through a local first: Verilator 5.046 with line
    // coverage computes the select from a temporary that is not yet set when
    // the base is a function call in the select itself.
    function automatic logic [103:0] segment(input int c);
        int base;
        base = segment_base(c);
        return ring_now[base +: SEGMENT_BITS];
    endfunction

    // Waits for an rclk rise, reads ring_out as that edge left it, and drives
    // the inputs for the next rise.
    task automatic ring_step(input logic en, input logic upd, input logic din,
                             output logic dout, output realtime edge_time);
        @(posedge rclk);
        edge_time = $realtime;
        #(RING_DRIVE_NS);
        dout = ring_out;
        ring_en = en;
        ring_upd = upd;
        ring_in = din;
    endtask

    task automatic ring_capture();
        logic unused;
        realtime edge_time;
        ring_step(1'b1, 1'b1, 1'b0, unused, edge_time);
        ring_step(1'b0, 1'b0, 1'b0, unused, capture_time);
        for (int i = 0; i < 5; i++)
            ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        ring_known &= config_mask;
    endtask

    // Shifts the first bits out and the image in; a full shift also checks
    // whatever the ring is known to hold.
    task automatic ring_shift(input logic [RING_BITS-1:0] image, input int bits);
        realtime edge_time;
        logic bit_out;
        for (int i = 0; i < bits; i++) begin
            ring_step(1'b1, 1'b0, image[i], bit_out, edge_time);
            ring_now[i] = bit_out;
        end
        if (bits == RING_BITS) begin
            if (((ring_now ^ ring_expect) & ring_known) != '0) begin
                fail("ring contents differ from the configuration shifted in or the reset values");
                for (int seg = 0; seg < 5; seg++) begin
                    int base = seg * SEGMENT_BITS;
                    int width = seg == 4 ? 32 : SEGMENT_BITS;
                    logic [103:0] got = '0;
                    logic [103:0] want = '0;
                    logic [103:0] known = '0;
                    for (int i = 0; i < width; i++) begin
                        got[i] = ring_now[base + i];
                        want[i] = ring_expect[base + i];
                        known[i] = ring_known[base + i];
                    end
                    if (((got ^ want) & known) != '0)
                        $display("  ring %s: read %026h expected %026h where known %026h",
                                 seg == 0 ? "u_chan3" : seg == 1 ? "u_chan2" : seg == 2 ? "u_chan0" :
                                 seg == 3 ? "u_chan1" : "top", got, want, known);
                end
            end
            ring_expect = image;
            ring_known = '1;
        end else begin
            ring_known = '0;
        end
        ring_step(1'b0, 1'b0, 1'b0, bit_out, edge_time);
    endtask

    task automatic ring_update(input bit ignored);
        logic unused;
        realtime edge_time;
        bit draining = 0;
        for (int c = 0; c < 4; c++)
            if (ring_image[segment_base(c) + 17])
                draining = 1;
        ring_step(1'b0, 1'b1, 1'b0, unused, edge_time);
        ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        if (draining && !ignored) begin
            drain_epoch++;
            for (int c = 0; c < 4; c++)
                drain_done_seen[c] = -1.0;
        end
    endtask

    function automatic logic [RING_BITS-1:0] without_drain(input logic [RING_BITS-1:0] image);
        for (int c = 0; c < 4; c++)
            image[segment_base(c) + 17] = 1'b0;
        return image;
    endfunction

    task automatic ring_read();
        ring_image = without_drain(ring_image);
        ring_capture();
        ring_shift(ring_image, RING_BITS);
    endtask

    function automatic bit all_processed();
        for (int c = 0; c < 4; c++) begin
            logic [103:0] s;
            s = segment(c);
            if (s[103:88] != s[35:20])
                return 0;
        end
        return 1;
    endfunction

    task automatic wait_spill_idle(input realtime idle_ns);
        last_valid_time = $realtime;
        while ($realtime - last_valid_time < idle_ns)
            #(idle_ns / 4.0);
    endtask

    // program

    logic [63:0] program_words [PROGRAM_WORDS];
    int pc = 0;

    // Program words are fetched by a task: Verilator may evaluate a function
    // with side effects where its value is not used.
    task automatic fetch(output logic [63:0] word);
        word = program_words[pc];
        pc++;
    endtask

    task automatic fetch_image(output logic [RING_BITS-1:0] image);
        logic [63:0] word;
        for (int i = 0; i < 7; i++) begin
            fetch(word);
            image[64 * i +: 64] = word;
        end
    endtask

    task automatic op_powerup(input int low_ns);
        logic unused;
        realtime edge_time;
        while ($realtime < real'(low_ns))
            #10.0;
        @(posedge rclk);
        #(RING_DRIVE_NS);
        ring_rst_n = 1'b1;
        for (int i = 0; i < 4; i++)
            ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        #1.7;
        // The dividers' power-on state decides how many fmt_clk edges came
        // before the first rst_n, so the count restarts here as after op_reset.
        flush_beats();
        rst_n = 1'b1;
        release_time = $realtime;
        lines_since_release = 0;
        ring_image = reset_image;
        ring_expect = reset_image;
        ring_known = '1;
        monitors_on = 1;
    endtask

    // A reset that core_sync_rst_n sees ends the spill port's line on the
    // first clk_d2 edge after it falls, so four clk_core cycles after rst_n
    // falls the spill outputs are zero, and they stay zero until the release.
    localparam int SPILL_CUT_CYCLES = 4;
    realtime reset_fall = -1.0e9;

    function automatic realtime spill_cut_ns();
        return real'(SPILL_CUT_CYCLES) * period_ns + 1.0;
    endfunction

    task automatic check_spill_cut();
        if (monitors_on && (spill_valid !== 1'b0 || spill_data !== 16'd0))
            fail($sformatf("spill port still sends %0d clk_core cycles into rst_n (spill_valid %b, spill_data %04h)",
                           SPILL_CUT_CYCLES, spill_valid, spill_data));
    endtask

    always @(spill_valid or spill_data) begin
        #0.001;
        if (monitors_on && !rst_n && $realtime - reset_fall > spill_cut_ns() &&
            (spill_valid !== 1'b0 || spill_data !== 16'd0))
            fail("spill outputs change to non-zero during rst_n");
    end

    task automatic op_reset(input logic [23:0] flags, input int low_ns);
        logic [63:0] param;
        fetch(param);
        if (flags[0]) begin
            realtime start = $realtime;
            while (window_beats < param[31:0] && $realtime - start < 100000.0)
                @(posedge clk_core);
            if (window_beats < param[31:0])
                fail($sformatf("only %0d spill beats before the planned reset", window_beats));
            @(negedge spill_clk);
            #(real'(param[63:32]) / 1000.0);
            $display("rst_n asserted %0.3f ns after a clk_d2 rise, after %0d spill beats",
                     real'(param[63:32]) / 1000.0, window_beats);
        end else if (flags[1]) begin
            @(posedge fmt_clk_w);
            #(real'(param[63:32]) / 1000.0);
        end
        rst_n = 1'b0;
        reset_fall = $realtime;
        flush_beats();
        if (real'(low_ns) > spill_cut_ns()) begin
            #(spill_cut_ns());
            check_spill_cut();
            #(real'(low_ns) - spill_cut_ns());
        end else begin
            #(real'(low_ns));
        end
        check_clocks_stopped(real'(low_ns));
        rst_n = 1'b1;
        release_time = $realtime;
        lines_since_release = 0;
    endtask

    // A long rst_n stops the dividers low within a few clk_d4 periods, so the
    // forwarded clocks rest with fmt_clk low and spill_clk high.
    localparam int STOP_CYCLES = 16;

    task automatic check_clocks_stopped(input realtime low_ns);
        realtime quiet_from;
        if (low_ns < real'(STOP_CYCLES + 4) * period_ns)
            return;
        quiet_from = $realtime - low_ns + real'(STOP_CYCLES) * period_ns;
        if (fmt_w_change > quiet_from || fmt_e_change > quiet_from || spill_clk_change > quiet_from)
            fail($sformatf("forwarded clocks still toggle %0d clk_core cycles into rst_n", STOP_CYCLES));
        if (fmt_clk_w !== 1'b0 || fmt_clk_e !== 1'b0 || spill_clk !== 1'b1)
            fail("forwarded clocks do not rest with fmt_clk low and spill_clk high during rst_n");
    endtask

    task automatic op_ring_reset(input int cycles);
        logic unused;
        realtime edge_time;
        @(posedge rclk);
        #(RING_DRIVE_NS);
        ring_rst_n = 1'b0;
        for (int i = 0; i < cycles; i++)
            ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        ring_rst_n = 1'b1;
        ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        ring_image = reset_image;
        ring_expect = reset_image;
        ring_known = '1;
    endtask

    task automatic op_ring(input logic [23:0] flags, input int bits);
        logic [RING_BITS-1:0] image;
        bit has_image;
        has_image = flags[1];
        if (has_image)
            fetch_image(image);
        else
            image = without_drain(ring_image);
        if (bits == 0)
            bits = RING_BITS;
        if (flags[3]) begin
            int tries = 0;
            do begin
                wait_spill_idle(2000.0);
                ring_capture();
                ring_shift(image, bits);
                tries++;
            end while (!all_processed() && tries < 12);
            if (!all_processed())
                fail("records still unprocessed after every wait");
        end else if (flags[0]) begin
            ring_capture();
            ring_shift(image, bits);
        end else if (!flags[4]) begin
            ring_shift(image, bits);
        end
        if (!flags[4])
            ring_image = image;
        if (flags[2])
            ring_update(flags[5]);
    endtask

    task automatic check_range(input string what, input logic [63:0] seen, input logic [63:0] range);
        if (seen < {32'd0, range[31:0]} || seen > {32'd0, range[63:32]})
            fail($sformatf("%s is %0d, expected %0d to %0d", what, seen, range[31:0], range[63:32]));
    endtask

    task automatic op_check_ring();
        logic [63:0] words [9];
        logic [103:0] s;
        logic [31:0] top;
        for (int c = 0; c < 4; c++) begin
            string name;
            name = $sformatf("u_chan%0d", c);
            for (int i = 0; i < 9; i++)
                fetch(words[i]);
            s = segment(c);
            check_range({name, " accepted"}, 64'(s[35:20]), words[0]);
            check_range({name, " dropped"}, 64'(s[47:36]), words[1]);
            check_range({name, " refused"}, 64'(s[55:48]), words[2]);
            check_range({name, " frame_errors"}, 64'(s[61:56]), words[3]);
            check_range({name, " drain_done"}, 64'(s[62]), words[4]);
            check_range({name, " clear_done"}, 64'(s[63]), words[5]);
            check_range({name, " processed"}, 64'(s[103:88]), words[6]);
            if (words[7][63:32] == 1 && 16'(s[35:20] + s[47:36]) != words[7][15:0])
                fail($sformatf("%s accepted %0d plus dropped %0d, expected %0d records",
                               name, s[35:20], s[47:36], words[7][15:0]));
            if (words[7][63:32] == 2 && 16'(s[35:20] + s[55:48]) != words[7][15:0])
                fail($sformatf("%s accepted %0d plus refused %0d, expected %0d records",
                               name, s[35:20], s[55:48], words[7][15:0]));
            if (words[8][0] && s[103:88] != s[35:20])
                fail($sformatf("%s processed %0d, accepted %0d", name, s[103:88], s[35:20]));
            if (words[8][1] && 32'(s[87:64]) < 2 * 32'(s[103:88]))
                fail($sformatf("%s busy_cycles %0d below two per processed record (%0d)",
                               name, s[87:64], s[103:88]));
        end
        top = ring_now[TOP_BASE +: 32];
        $display("ring at %0.1f ns: accepted %0d %0d %0d %0d, dropped %0d %0d %0d %0d, refused %0d %0d %0d %0d, spill_lines %0d, pool_in_use %0d",
                 capture_time, ring_now[208 + 20 +: 16], ring_now[312 + 20 +: 16], ring_now[104 + 20 +: 16],
                 ring_now[20 +: 16], ring_now[208 + 36 +: 12], ring_now[312 + 36 +: 12],
                 ring_now[104 + 36 +: 12], ring_now[36 +: 12], ring_now[208 + 48 +: 8],
                 ring_now[312 + 48 +: 8], ring_now[104 + 48 +: 8], ring_now[48 +: 8], top[15:0], top[26:16]);
        for (int i = 0; i < 4; i++)
            fetch(words[i]);
        if (words[0][63])
            check_range("spill_lines", 64'(top[15:0]), {32'(16'(lines_since_release)), 32'(16'(lines_since_release))});
        else
            check_range("spill_lines", 64'(top[15:0]), words[0]);
        check_range("pool_in_use", 64'(top[26:16]), words[1]);
        check_range("fifo_full_seen", 64'(top[27]), words[2]);
        check_range("pool_empty_seen", 64'(top[28]), words[3]);
        if (32'(top[31:29]) != metal_rev)
            fail($sformatf("metal_rev (top segment bits 31:29) reads %0d, expected %0d",
                           top[31:29], metal_rev));
    endtask

    int order_last [4];
    int order_before [4];
    int order_epoch [4];

    task automatic order_reset();
        for (int c = 0; c < 4; c++) begin
            order_last[c] = -1;
            order_before[c] = -1;
            order_epoch[c] = -1;
        end
    endtask

    // Buckets are drained in increasing order, two at a time, so the lines
    // of two neighbouring buckets may interleave: a bucket line may leave
    // after the bucket line of the next bucket, but never after those of
    // two later buckets. Pool lines may trail.
    task automatic order_check(input line_t line, input int bucket, input bit head);
        int c;
        c = line.word[63:62];
        if (line.word[61:60] != 2'd2 || bucket < 0 || !head)
            return;
        if (order_epoch[c] != line.epoch) begin
            order_epoch[c] = line.epoch;
            order_last[c] = -1;
            order_before[c] = -1;
        end
        if (bucket < order_before[c])
            fail($sformatf("drain of channel %0d went back past buckets %0d and %0d to %0d: %s",
                           c, order_before[c], order_last[c], bucket, line_text(line.word)));
        if (bucket > order_last[c]) begin
            order_before[c] = order_last[c];
            order_last[c] = bucket;
        end else if (bucket > order_before[c]) begin
            order_before[c] = bucket;
        end
    endtask

    task automatic op_check_exact(input logic [23:0] flags, input int n);
        int need [logic [63:0]];
        int optional [logic [63:0]];
        int bucket_of [logic [63:0]];
        bit head_of [logic [63:0]];
        logic [63:0] by_channel [4][$];
        int position [4] = '{0, 0, 0, 0};
        int missing = 0;
        logic [3:0] reasons;
        reasons = flags[7:4];
        for (int i = 0; i < n; i++) begin
            logic [63:0] word;
            logic [63:0] tag;
            fetch(word);
            fetch(tag);
            if (tag[31] || flags[0])
                optional[word] = optional.exists(word) ? optional[word] + 1 : 1;
            else
                need[word] = need.exists(word) ? need[word] + 1 : 1;
            bucket_of[word] = (bucket_of.exists(word) && bucket_of[word] != int'(tag[8:0])) ? -1
                              : int'(tag[8:0]);
            head_of[word] = tag[30];
            by_channel[word[63:62]].push_back(word);
        end
        order_reset();
        foreach (window[i]) begin
            logic [63:0] word;
            int c;
            word = window[i].word;
            c = word[63:62];
            if (!reasons[word[61:60]])
                continue;
            if (need.exists(word) && need[word] > 0)
                need[word]--;
            else if (optional.exists(word) && optional[word] > 0)
                optional[word]--;
            else
                fail($sformatf("unexpected spill line: %s", line_text(word)));
            if (flags[1]) begin
                if (position[c] >= by_channel[c].size() || by_channel[c][position[c]] != word)
                    fail($sformatf("spill line out of channel order: %s", line_text(word)));
                position[c]++;
            end
            order_check(window[i], bucket_of.exists(word) ? bucket_of[word] : -1,
                        head_of.exists(word) && head_of[word]);
        end
        foreach (need[word])
            if (need[word] > 0) begin
                missing++;
                if (missing <= 8)
                    fail($sformatf("missing spill line: %s", line_text(word)));
            end
        if (missing > 8)
            fail($sformatf("%0d spill lines missing in all", missing));
    endtask

    typedef struct {
        logic [15:0] mask;
        int          count;
        bit          optional;
        bit          head;
        int          bucket;
        int          min_epoch;
        int          min_count;
        logic [15:0] min_mask;
    } expect_t;

    task automatic op_check_agg(input logic [23:0] flags, input int n);
        expect_t expected [logic [25:0]];
        logic [15:0] seen_mask [logic [25:0]];
        int seen_count [logic [25:0]];
        logic [15:0] floor_mask [logic [25:0]];
        int floor_count [logic [25:0]];
        int missing = 0;
        for (int i = 0; i < n; i++) begin
            logic [63:0] key_word;
            logic [63:0] totals;
            logic [63:0] floor_word;
            expect_t entry;
            fetch(key_word);
            fetch(totals);
            fetch(floor_word);
            entry.mask = totals[15:0];
            entry.count = int'(totals[63:32]);
            entry.optional = key_word[61];
            entry.head = key_word[59];
            entry.bucket = key_word[60] ? -1 : int'(key_word[56:48]);
            entry.min_epoch = int'(floor_word[63:56]);
            entry.min_count = int'(floor_word[47:32]);
            entry.min_mask = floor_word[15:0];
            expected[{key_word[63:62], key_word[39:16]}] = entry;
        end
        order_reset();
        foreach (window[i]) begin
            logic [63:0] word;
            logic [25:0] key;
            word = window[i].word;
            key = {word[63:62], word[39:16]};
            if (!flags[word[61:60]])
                fail($sformatf("spill reason not expected here: %s", line_text(word)));
            if (!expected.exists(key)) begin
                fail($sformatf("spill line of an address never sent: %s", line_text(word)));
                continue;
            end
            seen_mask[key] = (seen_mask.exists(key) ? seen_mask[key] : 16'd0) | word[15:0];
            seen_count[key] = (seen_count.exists(key) ? seen_count[key] : 0) + int'(word[47:40]);
            if (word[61:60] == 2'd2 && window[i].epoch == expected[key].min_epoch) begin
                floor_mask[key] = (floor_mask.exists(key) ? floor_mask[key] : 16'd0) | word[15:0];
                floor_count[key] = (floor_count.exists(key) ? floor_count[key] : 0) + int'(word[47:40]);
            end
            order_check(window[i], expected[key].bucket, expected[key].head
                        && (expected[key].min_epoch == 0 || expected[key].min_epoch == window[i].epoch));
        end
        foreach (expected[key]) begin
            if (!seen_count.exists(key)) begin
                if (!expected[key].optional) begin
                    missing++;
                    if (missing <= 8)
                        fail($sformatf("no line of chan %0d row %04h col %03h (mask %04h count %0d)",
                                       key[25:24], key[23:10], key[9:0], expected[key].mask,
                                       expected[key].count));
                end
                continue;
            end
            if (seen_mask[key] != expected[key].mask || seen_count[key] != expected[key].count)
                fail($sformatf("chan %0d row %04h col %03h: lines give mask %04h count %0d, expected %04h %0d",
                               key[25:24], key[23:10], key[9:0], seen_mask[key], seen_count[key],
                               expected[key].mask, expected[key].count));
            if (expected[key].min_epoch != 0) begin
                int got_count = floor_count.exists(key) ? floor_count[key] : 0;
                logic [15:0] got_mask = floor_mask.exists(key) ? floor_mask[key] : 16'd0;
                if (got_count < expected[key].min_count || (got_mask & expected[key].min_mask) != expected[key].min_mask)
                    fail($sformatf("chan %0d row %04h col %03h: drain %0d spilled mask %04h count %0d, stored before it %04h %0d",
                                   key[25:24], key[23:10], key[9:0], expected[key].min_epoch,
                                   got_mask, got_count, expected[key].min_mask, expected[key].min_count));
            end
        end
        if (missing > 8)
            fail($sformatf("%0d addresses without a line in all", missing));
    endtask

    task automatic op_check_sum();
        for (int c = 0; c < 4; c++) begin
            logic [63:0] offset;
            logic [15:0] total;
            logic [103:0] s;
            fetch(offset);
            s = segment(c);
            total = 0;
            foreach (window[i])
                if (window[i].word[63:62] == 2'(c))
                    total += 16'(window[i].word[47:40]);
            if (total != s[35:20] - offset[15:0])
                fail($sformatf("u_chan%0d: spilled counts add up to %0d, accepted %0d less %0d earlier",
                               c, total, s[35:20], offset[15:0]));
        end
    endtask

    task automatic note_drain_done(input int c, input bit first, input bit first_zero);
        logic [103:0] s;
        s = segment(c);
        if (first && first_zero && s[62])
            fail($sformatf("u_chan%0d drain_done still set after the drain command", c));
        if (s[62] && drain_done_seen[c] < 0.0) begin
            drain_done_seen[c] = capture_time;
            foreach (window[i])
                if (window[i].word[63:62] == 2'(c))
                    check_drain_line(window[i], capture_time);
        end
    endtask

    task automatic op_drain_poll(input logic [23:0] flags, input int polls);
        logic unused;
        realtime edge_time;
        bit first = 1;
        bit done;
        int tries = 0;
        for (int i = 0; i < 4; i++)
            ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
        if (flags[5]) begin
            // u_chan3 leaves the ring first: its drain_done is bit 62
            do begin
                ring_capture();
                ring_shift(without_drain(ring_image), 63);
                note_drain_done(3, first, flags[4]);
                first = 0;
                tries++;
            end while (!ring_now[62] && tries < polls);
        end
        do begin
            ring_read();
            done = 1;
            for (int c = 0; c < 4; c++)
                if (flags[c]) begin
                    logic [103:0] s;
                    s = segment(c);
                    note_drain_done(c, first, flags[4]);
                    if (!s[62])
                        done = 0;
                end
            first = 0;
            tries++;
        end while (!done && tries < polls);
        if (!done)
            fail("drain_done not set after every poll");
    endtask

    task automatic op_figure();
        real worst = 0.0;
        for (int c = 0; c < 4; c++) begin
            real busy;
            real processed;
            logic [103:0] s;
            s = segment(c);
            busy = real'(s[87:64]);
            processed = real'(s[103:88]);
            $display("u_chan%0d busy_cycles %0d processed %0d", c, s[87:64], s[103:88]);
            if (processed > 0.0 && busy / processed > worst)
                worst = busy / processed;
            if (processed == 0.0)
                fail($sformatf("u_chan%0d processed no record", c));
        end
        $display("FIGURE cycles_per_record %0.2f", worst);
    endtask

    task automatic op_boundary(input logic [31:0] edges);
        int refuse_max;
        int accept_min;
        int last_refused = -1;
        int first_accepted = 1 << 30;
        refuse_max = int'(edges[31:16]);
        accept_min = int'(edges[15:0]);
        for (int c = 0; c < 4; c++) begin
            int refused;
            logic [103:0] s;
            s = segment(c);
            refused = int'(s[55:48]);
            if (refused > done_edge[c].size()) begin
                fail($sformatf("u_chan%0d refused %0d of %0d records", c, refused, done_edge[c].size()));
                continue;
            end
            foreach (done_edge[c][i]) begin
                if (i < refused) begin
                    if (done_edge[c][i] > last_refused)
                        last_refused = done_edge[c][i];
                    if (done_edge[c][i] >= accept_min)
                        fail($sformatf("u_chan%0d refused a record completed on fmt_clk edge %0d after reset",
                                       c, done_edge[c][i]));
                end else begin
                    if (done_edge[c][i] < first_accepted)
                        first_accepted = done_edge[c][i];
                    if (done_edge[c][i] <= refuse_max)
                        fail($sformatf("u_chan%0d accepted a record completed on fmt_clk edge %0d, during the clear",
                                       c, done_edge[c][i]));
                end
            end
        end
        if (last_refused >= first_accepted)
            fail($sformatf("records refused up to fmt_clk edge %0d but accepted from edge %0d",
                           last_refused, first_accepted));
        $display("bucket clear: last refused record on fmt_clk edge %0d, first accepted on edge %0d",
                 last_refused, first_accepted);
    endtask

    task automatic op_capture_stress(input int captures, input int trigger);
        logic [15:0] last_accepted [4] = '{0, 0, 0, 0};
        logic [15:0] last_processed [4] = '{0, 0, 0, 0};
        logic [23:0] last_busy [4] = '{0, 0, 0, 0};
        realtime start = $realtime;
        while (done_time[3].size() < trigger && $realtime - start < 200000.0)
            @(posedge clk_core);
        if (done_time[3].size() < trigger)
            fail("channel 3 never reached the record count of the first capture");
        for (int i = 0; i < captures; i++) begin
            bit full;
            full = (i == captures - 1);
            ring_capture();
            ring_shift(without_drain(ring_image), full ? RING_BITS : SEGMENT_BITS);
            for (int c = 0; c < 4; c++) begin
                logic [103:0] s;
                int low;
                int high;
                if (!full && c != 3)
                    continue;
                s = segment(c);
                low = completed_by(c, capture_time - 100.0);
                high = completed_by(c, capture_time + 60.0);
                if (i == 0 && c == 3)
                    $display("capture at %0.1f ns: u_chan3 accepted %0d, records completed %0d to %0d",
                             capture_time, s[35:20], low, high);
                if (int'(s[35:20]) < low || int'(s[35:20]) > high)
                    fail($sformatf("capture %0d: u_chan%0d accepted %0d, records completed around it %0d to %0d",
                                   i, c, s[35:20], low, high));
                if (s[103:88] > s[35:20] || s[35:20] - s[103:88] > 16'd56)
                    fail($sformatf("capture %0d: u_chan%0d processed %0d against accepted %0d",
                                   i, c, s[103:88], s[35:20]));
                if (s[47:36] != 0 || s[55:48] != 0 || s[61:56] != 0 || !s[63] || s[62])
                    fail($sformatf("capture %0d: u_chan%0d dropped %0d refused %0d frame_errors %0d drain_done %0b clear_done %0b",
                                   i, c, s[47:36], s[55:48], s[61:56], s[62], s[63]));
                if (s[35:20] < last_accepted[c] || s[103:88] < last_processed[c] || s[87:64] < last_busy[c])
                    fail($sformatf("capture %0d: u_chan%0d counters went back", i, c));
                if (32'(s[87:64]) < 2 * 32'(s[103:88]))
                    fail($sformatf("capture %0d: u_chan%0d busy_cycles %0d below two per processed record (%0d)",
                                   i, c, s[87:64], s[103:88]));
                last_accepted[c] = s[35:20];
                last_processed[c] = s[103:88];
                last_busy[c] = s[87:64];
            end
        end
    endtask

    // Service of a stream: busy_cycles over processed between two captures,
    // each taken when the trigger channel has completed a given record.
    logic [23:0] service_busy [4];
    logic [15:0] service_processed [4];
    bit service_marked [4] = '{0, 0, 0, 0};

    task automatic wait_records(input int c, input int count);
        realtime start = $realtime;
        while (done_time[c].size() < count && $realtime - start < TRIGGER_TIMEOUT_NS)
            @(posedge clk_core);
        if (done_time[c].size() < count)
            fail($sformatf("channel %0d completed %0d records, not %0d", c, done_time[c].size(), count));
    endtask

    task automatic op_service(input logic [23:0] a, input logic [31:0] b);
        int bits = 0;
        real bound;
        bound = real'(b[31:16]) / 100.0;
        for (int c = 0; c < 4; c++)
            if (a[c] || a[4 + c])
                bits = segment_base(c) + SEGMENT_BITS > bits ? segment_base(c) + SEGMENT_BITS : bits;
        wait_records(int'(a[9:8]), int'(b[15:0]));
        ring_capture();
        ring_shift(without_drain(ring_image), bits);
        for (int c = 0; c < 4; c++) begin
            logic [103:0] s;
            s = segment(c);
            if (a[4 + c]) begin
                logic [23:0] busy;
                logic [15:0] processed;
                busy = s[87:64] - service_busy[c];
                processed = s[103:88] - service_processed[c];
                if (!service_marked[c]) begin
                    fail($sformatf("u_chan%0d: service checked without a start", c));
                end else if (processed == 0) begin
                    fail($sformatf("u_chan%0d processed no record up to record %0d of channel %0d",
                                   c, b[15:0], a[9:8]));
                end else begin
                    $display("service of u_chan%0d up to record %0d of channel %0d: %0d records, %0.2f cycles per record, at most %0.2f",
                             c, b[15:0], a[9:8], processed, real'(busy) / real'(processed), bound);
                    if (real'(busy) / real'(processed) > bound)
                        fail($sformatf("u_chan%0d took %0.2f cycles per record over %0d records, more than %0.2f",
                                       c, real'(busy) / real'(processed), processed, bound));
                end
            end
            if (a[c] || a[4 + c]) begin
                service_busy[c] = s[87:64];
                service_processed[c] = s[103:88];
                service_marked[c] = 1;
            end
        end
    endtask

    // Samples of the accepted counter while a queue overflows. Each capture
    // falls between two records, so the bench knows which records it counts;
    // after the drain, the lines show which of them were stored.
    typedef struct {
        int          c;
        int          records;
        logic [15:0] accepted;
    } sample_t;

    sample_t samples[$];

    task automatic op_sample(input logic [23:0] a, input logic [31:0] b);
        logic [63:0] param;
        logic unused;
        realtime edge_time;
        int c;
        int first;
        int last;
        int seen;
        int taken = 0;
        realtime start = $realtime;
        c = int'(a[1:0]);
        first = int'(b[15:0]);
        fetch(param);
        last = int'(param[15:0]);
        wait_records(c, first - 1);
        seen = done_time[c].size();
        while (seen < last && $realtime - start < TRIGGER_TIMEOUT_NS) begin
            realtime done;
            realtime target;
            logic [103:0] s;
            @(posedge clk_core);
            if (done_time[c].size() == seen)
                continue;
            seen = done_time[c].size();
            // even and odd records by turns, so a pattern of period two cannot hide
            if (seen < first || seen % 2 != taken % 2)
                continue;
            done = done_time[c][seen - 1];
            target = rclk_rise + RCLK_PERIOD_NS * $ceil((done + SAMPLE_EARLIEST_NS - rclk_rise) / RCLK_PERIOD_NS);
            if (target > done + SAMPLE_LATEST_NS)
                continue;
            ring_step(1'b1, 1'b1, 1'b0, unused, edge_time);
            ring_step(1'b0, 1'b0, 1'b0, unused, capture_time);
            for (int i = 0; i < 5; i++)
                ring_step(1'b0, 1'b0, 1'b0, unused, edge_time);
            ring_known &= config_mask;
            if (capture_time < target - 1.0 || capture_time > target + 1.0)
                fail($sformatf("sample capture at %0.1f ns, planned for %0.1f ns", capture_time, target));
            ring_shift(without_drain(ring_image), segment_base(c) + 36);
            s = segment(c);
            samples.push_back('{c, seen, s[35:20]});
            taken++;
            seen = done_time[c].size();
        end
        if (taken < int'(param[31:16]))
            fail($sformatf("only %0d samples of channel %0d between records %0d and %0d", taken, c, first, last));
    endtask

    task automatic op_check_samples(input logic [23:0] a);
        logic [63:0] param;
        bit stored_key [logic [23:0]];
        int c;
        int first;
        int checked = 0;
        int mismatched = 0;
        c = int'(a[1:0]);
        fetch(param);
        first = int'(param[15:0]);
        foreach (window[i])
            if (window[i].word[63:62] == 2'(c))
                stored_key[window[i].word[39:16]] = 1;
        foreach (samples[j]) begin
            int stored = 0;
            logic [15:0] accepted;
            if (samples[j].c != c)
                continue;
            for (int i = first; i < samples[j].records; i++)
                if (stored_key.exists(done_value[c][i][39:16]))
                    stored++;
            accepted = param[31:16] + 16'(stored);
            checked++;
            if (samples[j].accepted != accepted) begin
                mismatched++;
                fail($sformatf("u_chan%0d counted %0d accepted after its first %0d records, but %0d of records %0d to %0d have lines, which makes %0d",
                               c, samples[j].accepted, samples[j].records, stored, first + 1,
                               samples[j].records, accepted));
            end
        end
        $display("u_chan%0d: %0d samples of the accepted counter against the stored records, %0d differ",
                 c, checked, mismatched);
        samples.delete();
    endtask

    initial begin
        string path;
        logic [63:0] word;
        logic [7:0] code;
        logic [23:0] a;
        logic [31:0] b;
        bit running;
        bit trace;

        running = 1;
        trace = $test$plusargs("trace");
        #0.1;
        path = $sformatf("tests/cases/%s.hex", test_name);
        $readmemh(path, program_words);
        if (program_words[0][63:56] != OP_POWERUP) begin
            fail($sformatf("no program in %s", path));
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
        $display("test %s: program %s", test_name, path);

        while (running) begin
            fetch(word);
            code = word[63:56];
            a = word[55:32];
            b = word[31:0];
            if (trace)
                $display("%0.1f ns: operation %02h %06h %08h at word %0d", $realtime, code, a, b, pc - 1);
            case (code)
                OP_END:
                    running = 0;
                OP_POWERUP:
                    op_powerup(int'(b));
                OP_WAIT:
                    #(real'(b));
                OP_BEATS: begin
                    for (int i = 0; i < int'(b); i++) begin
                        logic [63:0] beat;
                        fetch(beat);
                        west_queue.push_back(beat);
                        east_queue.push_back(beat);
                    end
                    if (!a[0])
                        while (!beats_drained())
                            @(posedge clk_core);
                end
                OP_BEATS_WAIT:
                    while (!beats_drained())
                        @(posedge clk_core);
                OP_RESET:
                    op_reset(a, int'(b));
                OP_RING_RESET:
                    op_ring_reset(int'(a));
                OP_RING:
                    op_ring(a, int'(b));
                OP_CHECK_RING:
                    op_check_ring();
                OP_MARK: begin
                    window.delete();
                    window_beats = 0;
                end
                OP_CHECK_EXACT:
                    op_check_exact(a, int'(b));
                OP_CHECK_AGG:
                    op_check_agg(a, int'(b));
                OP_DRAIN_POLL:
                    op_drain_poll(a, int'(b));
                OP_FIGURE:
                    op_figure();
                OP_CHECK_SUM:
                    op_check_sum();
                OP_WAIT_SPILL_IDLE:
                    wait_spill_idle(real'(b));
                OP_BOUNDARY:
                    op_boundary(b);
                OP_CAPTURE_STRESS:
                    op_capture_stress(int'(a), int'(b));
                OP_SERVICE:
                    op_service(a, b);
                OP_SAMPLE:
                    op_sample(a, b);
                OP_CHECK_SAMPLES:
                    op_check_samples(a);
                default: begin
                    fail($sformatf("unknown program operation %02h at word %0d", code, pc - 1));
                    running = 0;
                end
            endcase
        end

        #100.0;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
