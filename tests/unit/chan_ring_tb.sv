// Unit testbench of chan_ring
`timescale 1ns / 1ps

module chan_ring_tb;

    localparam real CORE_PERIOD = 7.14;
    localparam real RING_PERIOD = 50.0;

    logic        rclk = 1'b0;
    logic        clk_core = 1'b0;
    logic        rst_pin_n = 1'b1;
    logic        ring_rst_pin_n = 1'b1;
    logic        ring_rst_n;
    logic        core_rst_n;
    logic        ring_core_rst_n;
    logic        scan_en = 1'b0;
    logic        ring_en = 1'b0;
    logic        ring_upd = 1'b0;
    logic        ring_in = 1'b0;
    logic        ring_out;
    logic [15:0] cfg_seed;
    logic        cfg_enable;
    logic [1:0]  cfg_chain_limit;
    logic        drain_start;
    logic        ev_accepted = 1'b0;
    logic        ev_dropped = 1'b0;
    logic        ev_refused = 1'b0;
    logic        ev_processed = 1'b0;
    logic        busy = 1'b0;
    logic        drain_done = 1'b0;
    logic        clear_done = 1'b0;
    logic [5:0]  frame_errors = '0;

    chan_ring dut (
        .rclk           (rclk),
        .ring_rst_n     (ring_rst_n),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .ring_core_rst_n(ring_core_rst_n),
        .scan_en        (scan_en),
        .ring_en        (ring_en),
        .ring_upd       (ring_upd),
        .ring_in        (ring_in),
        .ring_out       (ring_out),
        .cfg_seed       (cfg_seed),
        .cfg_enable     (cfg_enable),
        .cfg_chain_limit(cfg_chain_limit),
        .drain_start    (drain_start),
        .ev_accepted    (ev_accepted),
        .ev_dropped     (ev_dropped),
        .ev_refused     (ev_refused),
        .ev_processed   (ev_processed),
        .busy           (busy),
        .drain_done     (drain_done),
        .clear_done     (clear_done),
        .frame_errors   (frame_errors)
    );

    // Random numbers
    logic [31:0] rng_state = 32'h7F4A_7C15;

    function automatic logic [31:0] random32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic real random_ns(input real limit);
        return limit * real'(random32() % 10000) / 10000.0;
    endfunction

    // Clocks
    // Both start at a random phase. rclk can be held low for a random time
    // between tests to move its phase against clk_core.
    real core_offset;
    real ring_offset;
    real ring_gap = 0.0;
    bit  clocks_ready = 1'b0;

    initial begin
        wait (clocks_ready);
        #(core_offset);
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        wait (clocks_ready);
        #(ring_offset);
        forever begin
            #(RING_PERIOD / 2.0);
            rclk = 1'b1;
            #(RING_PERIOD / 2.0);
            rclk = 1'b0;
            if (ring_gap > 0.0) begin
                #(ring_gap);
                ring_gap = 0.0;
            end
        end
    end

    // Reset synchronizers as the top builds them
    logic [1:0] core_stages = 2'b11;
    logic [1:0] ring_core_stages = 2'b11;
    logic [1:0] ring_stages = 2'b11;

    always_ff @(posedge clk_core or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
            core_stages <= 2'b00;
        end else begin
            core_stages <= {core_stages[0], 1'b1};
        end
    end

    always_ff @(posedge clk_core) begin
        ring_core_stages <= {ring_core_stages[0], ring_rst_pin_n};
    end

    always_ff @(posedge rclk) begin
        ring_stages <= {ring_stages[0], ring_rst_pin_n};
    end

    assign core_rst_n      = core_stages[1];
    assign ring_core_rst_n = ring_core_stages[1];
    assign ring_rst_n      = ring_stages[1];

    // Status inputs
    // activity 0 is idle, 1 random and 2 every event in every cycle
    int         activity = 1;
    int         d4_phase = 0;

    always @(negedge clk_core) begin
        logic [31:0] bits;
        bits = random32();
        if (activity == 2) begin
            bits = '1;
        end else if (activity == 0) begin
            bits = '0;
        end
        ev_accepted  = bits[0];
        ev_dropped   = bits[1];
        ev_refused   = bits[2];
        ev_processed = bits[3];
        busy         = bits[4];
        if (activity != 0 && bits[9:6] == 4'd0) begin
            drain_done = ~drain_done;
        end
        if (activity != 0 && bits[13:10] == 4'd0) begin
            clear_done = ~clear_done;
        end
        d4_phase = (d4_phase + 1) % 4;
        if (d4_phase == 0 && activity != 0 && bits[14]) begin
            frame_errors = frame_errors + 6'd1;
        end
    end

    // Counter model and the status word of every clk_core cycle
    localparam int HISTORY = 4096;

    logic [15:0]  model_accepted;
    logic [11:0]  model_dropped;
    logic [7:0]   model_refused;
    logic [23:0]  model_busy;
    logic [15:0]  model_processed;
    logic [103:0] history_word [HISTORY];
    real          history_time [HISTORY];
    int           history_next = 0;

    function automatic logic [103:0] status_word();
        logic [103:0] word;
        word          = '0;
        word[35:20]   = model_accepted;
        word[47:36]   = model_dropped;
        word[55:48]   = model_refused;
        word[61:56]   = frame_errors;
        word[62]      = drain_done;
        word[63]      = clear_done;
        word[87:64]   = model_busy;
        word[103:88]  = model_processed;
        return word;
    endfunction

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            model_accepted  = '0;
            model_dropped   = '0;
            model_refused   = '0;
            model_busy      = '0;
            model_processed = '0;
        end
        history_word[history_next] = status_word();
        history_time[history_next] = $realtime;
        history_next = (history_next + 1) % HISTORY;
        if (core_rst_n) begin
            model_accepted  = model_accepted + 16'(ev_accepted);
            model_dropped   = model_dropped + 12'(ev_dropped);
            model_refused   = model_refused + 8'(ev_refused);
            model_busy      = model_busy + 24'(busy);
            model_processed = model_processed + 16'(ev_processed);
        end
    end

    // Configuration monitor
    logic [19:0] last_config;
    int          config_changes = 0;
    real         last_config_time = 0.0;
    int          drain_pulses = 0;
    real         last_drain_time = 0.0;
    logic        drain_previous = 1'b0;
    int          section_errors = 0;
    int          failed_sections = 0;

    task automatic mismatch(input string what);
        $display("  %0t: %s", $time, what);
        section_errors++;
    endtask

    function automatic logic [19:0] working_config();
        return {cfg_chain_limit, 1'b0, cfg_enable, cfg_seed};
    endfunction

    always @(negedge clk_core) begin
        if (working_config() !== last_config) begin
            config_changes++;
            last_config_time = $realtime - CORE_PERIOD / 2.0;
            last_config = working_config();
        end
        if (drain_start === 1'b1) begin
            drain_pulses++;
            last_drain_time = $realtime - CORE_PERIOD / 2.0;
            if (drain_previous) begin
                mismatch("drain_start longer than one cycle");
            end
        end
        drain_previous = drain_start;
    end

    // Ring operations, driven at the falling rclk edge
    localparam logic [19:0] CONFIG_RESET = {2'd3, 1'b0, 1'b1, 16'hFFFF};

    logic [103:0] ring_model;
    bit           status_known = 1'b1;
    logic [19:0]  expected_config = CONFIG_RESET;
    int           updates = 0;
    int           captures = 0;
    int           checked_captures = 0;
    real          capture_time;

    // Shifts 104 bits in, bit 0 first, and returns the bits shifted out
    task automatic shift_segment(input logic [103:0] in_bits, output logic [103:0] out_bits);
        for (int i = 0; i < 104; i++) begin
            @(negedge rclk);
            out_bits[i] = ring_out;
            ring_in     = in_bits[i];
            ring_en     = 1'b1;
            ring_upd    = 1'b0;
        end
        @(negedge rclk);
        ring_en = 1'b0;
        ring_in = 1'b0;
    endtask

    task automatic idle_ring(input int cycles);
        repeat (cycles) begin
            @(negedge rclk);
        end
    endtask

    task automatic ring_command(input logic enable, input logic update);
        @(negedge rclk);
        ring_en  = enable;
        ring_upd = update;
        @(posedge rclk);
        if (enable && update) begin
            capture_time = $realtime;
        end
        @(negedge rclk);
        ring_en  = 1'b0;
        ring_upd = 1'b0;
    endtask

    // Finds the status word in the clk_core cycle that took the snapshot.
    // With two synchronizer stages that edge lies 2 to 3 clk_core periods
    // after the capture edge.
    task automatic check_snapshot(input logic [103:0] word, input real request_time);
        bit found;
        found = 1'b0;
        for (int i = 0; i < HISTORY; i++) begin
            if (history_time[i] > request_time + 2.0 * CORE_PERIOD - 0.01 &&
                history_time[i] <= request_time + 3.0 * CORE_PERIOD + 0.01 &&
                history_word[i][103:20] === word[103:20]) begin
                found = 1'b1;
            end
        end
        if (!found) begin
            mismatch($sformatf("status %h is not the counters of one cycle after the capture", word[103:20]));
        end
        checked_captures++;
    endtask

    task automatic shift_and_check(input logic [103:0] in_bits);
        logic [103:0] out_bits;
        shift_segment(in_bits, out_bits);
        if (out_bits[19:0] !== ring_model[19:0]) begin
            mismatch($sformatf("configuration bits %h, expected %h", out_bits[19:0], ring_model[19:0]));
        end
        if (status_known && out_bits[103:20] !== ring_model[103:20]) begin
            mismatch($sformatf("status bits %h, expected %h", out_bits[103:20], ring_model[103:20]));
        end
        if (!status_known) begin
            check_snapshot(out_bits, capture_time);
        end
        ring_model   = in_bits;
        status_known = 1'b1;
    endtask

    function automatic logic [103:0] random_word(input logic [19:0] config_bits);
        return {random32(), random32(), 20'(random32()), config_bits};
    endfunction

    function automatic logic [19:0] random_config(input logic drain);
        logic [31:0] bits;
        bits = random32();
        return {bits[19:18], drain, bits[16:0]};
    endfunction

    // Update of the configuration bits now in the ring. A visible change
    // must land 2 to 3 clk_core periods after the update edge.
    task automatic update(input bit expect_load);
        int          changes_before;
        int          pulses_before;
        real         update_time;
        logic [19:0] new_config;
        bit          expect_change;
        new_config     = {ring_model[19:18], 1'b0, ring_model[16:0]};
        expect_change  = expect_load && (new_config !== expected_config);
        changes_before = config_changes;
        pulses_before  = drain_pulses;
        @(negedge rclk);
        ring_upd = 1'b1;
        @(posedge rclk);
        update_time = $realtime;
        @(negedge rclk);
        ring_upd = 1'b0;
        updates++;
        idle_ring(4);
        if (expect_load) begin
            expected_config = new_config;
        end
        if (working_config() !== expected_config) begin
            mismatch($sformatf("working configuration %h, expected %h", working_config(), expected_config));
        end
        if (config_changes != changes_before + int'(expect_change)) begin
            mismatch($sformatf("%0d configuration changes", config_changes - changes_before));
        end
        if (expect_change && (last_config_time <= update_time + 2.0 * CORE_PERIOD - 0.01 ||
                            last_config_time > update_time + 3.0 * CORE_PERIOD + 0.01)) begin
            mismatch($sformatf("configuration loaded %0.2f ns after the update", last_config_time - update_time));
        end
        if (drain_pulses != pulses_before + int'(ring_model[17])) begin
            mismatch($sformatf("%0d drain_start pulses", drain_pulses - pulses_before));
        end
        if (ring_model[17] && (last_drain_time <= update_time + 2.0 * CORE_PERIOD - 0.01 ||
                               last_drain_time > update_time + 3.0 * CORE_PERIOD + 0.01)) begin
            mismatch($sformatf("drain_start %0.2f ns after the update", last_drain_time - update_time));
        end
    endtask

    task automatic load_config(input logic [19:0] config_bits);
        shift_and_check(random_word(config_bits));
        update(1'b1);
    endtask

    task automatic capture_and_read();
        ring_command(1'b1, 1'b1);
        captures++;
        status_known = 1'b0;
        idle_ring(5);
        shift_and_check(random_word(ring_model[19:0]));
    endtask

    task automatic move_ring_phase();
        idle_ring(1);
        ring_gap = random_ns(RING_PERIOD);
        idle_ring(2);
    endtask

    // Ring reset pin as the tester drives it, held low 4 to 7 rclk cycles
    task automatic pulse_ring_reset();
        real offset;
        offset = random_ns(RING_PERIOD / 2.0);
        @(negedge rclk);
        #(offset);
        ring_rst_pin_n = 1'b0;
        idle_ring(4 + int'(random32() % 4));
        #(offset);
        ring_rst_pin_n = 1'b1;
        idle_ring(4);
        ring_model      = {84'd0, CONFIG_RESET};
        status_known    = 1'b1;
    endtask

    task automatic pulse_core_reset();
        #(random_ns(CORE_PERIOD));
        rst_pin_n = 1'b0;
        #(10.0 * CORE_PERIOD + random_ns(CORE_PERIOD));
        rst_pin_n = 1'b1;
        expected_config = CONFIG_RESET;
    endtask

    task automatic section_end(input string name);
        if (section_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s: %0d mismatches", name, section_errors);
            failed_sections++;
        end
        section_errors = 0;
    endtask

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $fatal(1, "chan_ring_tb timed out");
    end

    initial begin
        int seed;
        int changes_before;
        int pulses_before;
        logic [103:0] word;
        logic [103:0] out_bits;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            rng_state = 32'(seed) ^ 32'h9E37_79B9;
        end
        core_offset  = random_ns(CORE_PERIOD);
        ring_offset  = random_ns(RING_PERIOD);
        last_config  = CONFIG_RESET;
        ring_model   = {84'd0, CONFIG_RESET};
        clocks_ready = 1'b1;
        #1.0;
        rst_pin_n      = 1'b0;
        ring_rst_pin_n = 1'b0;
        $display("INFO seed %0d, clk_core offset %0.3f ns, rclk offset %0.3f ns", seed, core_offset, ring_offset);

        // Power-up with both reset pins low
        idle_ring(6);
        rst_pin_n = 1'b1;
        idle_ring(2);
        ring_rst_pin_n = 1'b1;
        idle_ring(4);
        if (working_config() !== CONFIG_RESET || drain_pulses != 0) begin
            mismatch("working configuration not at its reset values");
        end
        shift_and_check(random_word(random_config(1'b0)));
        section_end("reset values");

        // Shift
        for (int i = 0; i < 4; i++) begin
            shift_and_check(random_word(random_config(1'b0)));
        end
        ring_command(1'b0, 1'b0);
        shift_and_check(random_word(random_config(1'b0)));
        section_end("shift through the segment");

        // Update
        for (int i = 0; i < 8; i++) begin
            load_config(random_config(1'b0));
            move_ring_phase();
        end
        shift_and_check(random_word({ring_model[19:18], 1'b1, ring_model[16:0]}));
        update(1'b1);
        update(1'b1);
        shift_and_check(random_word(random_config(1'b1)));
        update(1'b1);
        shift_and_check(random_word(ring_model[19:0]));
        section_end("update loads the working configuration");

        // Capture with random traffic
        for (int i = 0; i < 12; i++) begin
            capture_and_read();
            move_ring_phase();
        end
        section_end("capture with random traffic");

        // Capture while every counter changes in every cycle
        activity = 2;
        for (int i = 0; i < 12; i++) begin
            capture_and_read();
            move_ring_phase();
        end
        activity = 1;
        section_end("capture while counters change");

        // Counters wrap
        activity = 2;
        #(66000.0 * CORE_PERIOD);
        capture_and_read();
        activity = 1;
        capture_and_read();
        section_end("counters wrap");

        // A shift that starts too soon after a capture keeps the
        // configuration bits in step, and the snapshot is loaded after it
        ring_command(1'b1, 1'b1);
        captures++;
        word = random_word(random_config(1'b0));
        shift_segment(word, out_bits);
        if (out_bits !== ring_model) begin
            mismatch("snapshot loaded during an early shift");
        end
        ring_model   = word;
        status_known = 1'b0;
        idle_ring(5);
        shift_and_check(random_word(ring_model[19:0]));
        section_end("shift during a pending capture");

        // rst_n alone in mid-traffic, with an odd and an even number of
        // earlier updates. The held drain bit is set, so a load would also
        // pulse drain_start.
        for (int parity = 0; parity < 2; parity++) begin
            shift_and_check(random_word(random_config(1'b1)));
            update(1'b1);
            if ((updates % 2) != (parity == 0 ? 1 : 0)) begin
                update(1'b1);
            end
            shift_and_check(random_word(ring_model[19:0]));
            changes_before = config_changes;
            pulses_before  = drain_pulses;
            pulse_core_reset();
            idle_ring(8);
            if (working_config() !== CONFIG_RESET) begin
                mismatch($sformatf("working configuration %h after rst_n", working_config()));
            end
            if (config_changes != changes_before + 1 || drain_pulses != pulses_before) begin
                mismatch("update fired after rst_n");
            end
            shift_and_check(random_word(ring_model[19:0]));
            capture_and_read();
            load_config(random_config(1'b0));
            section_end(parity == 0 ? "rst_n alone after an odd number of updates" : "rst_n alone after an even number of updates");
            move_ring_phase();
        end

        // ring_rst_n alone in mid-traffic with the update toggle at 1 and at 0
        for (int parity = 0; parity < 2; parity++) begin
            shift_and_check(random_word(random_config(1'b1)));
            update(1'b1);
            if ((updates % 2) != (parity == 0 ? 1 : 0)) begin
                update(1'b1);
            end
            changes_before = config_changes;
            pulses_before  = drain_pulses;
            pulse_ring_reset();
            idle_ring(8);
            if (working_config() !== expected_config) begin
                mismatch($sformatf("working configuration %h after ring_rst_n", working_config()));
            end
            if (config_changes != changes_before || drain_pulses != pulses_before) begin
                mismatch("update fired after ring_rst_n");
            end
            updates = 0;
            shift_and_check(random_word(random_config(1'b0)));
            capture_and_read();
            load_config(random_config(1'b0));
            section_end($sformatf("ring_rst_n alone with the update toggle at %0d", parity == 0 ? 1 : 0));
            move_ring_phase();
        end

        // ring_rst_n alone with the acknowledge at 1: no old snapshot is
        // loaded, neither at the release nor by the next capture
        if ((captures % 2) == 0) begin
            capture_and_read();
        end
        pulse_ring_reset();
        idle_ring(8);
        shift_and_check(random_word(random_config(1'b0)));
        captures = 0;
        capture_and_read();
        section_end("ring_rst_n alone with the acknowledge at 1");

        // ring_rst_n alone while a capture is pending
        ring_command(1'b1, 1'b1);
        pulse_ring_reset();
        idle_ring(10);
        shift_and_check(random_word(random_config(1'b0)));
        captures = 0;
        capture_and_read();
        section_end("ring_rst_n alone with a capture pending");

        $display("INFO captures checked %0d, configuration changes %0d, drain pulses %0d",
                 checked_captures, config_changes, drain_pulses);
        if (failed_sections == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "chan_ring_tb failed");
        end
    end

endmodule
