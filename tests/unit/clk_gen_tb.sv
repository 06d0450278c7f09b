// Unit testbench of the clock generator with the reset generator: divider
// sequence, run-down and stop after a reset at every phase, the spill output
// clear against the dividers, edge alignment and the test_mode bypass.
// +skew=1 gives the generator's rst_n a clk_core cycle after the reset
// generator's, +skew=-1 a cycle before, as their two leaves may see it;
// +fall_skew and +rise_skew set each edge of rst_n apart.
`timescale 1ns / 1ps
module clk_gen_tb;

    localparam realtime PERIOD = 7.14;
    localparam realtime RING_PERIOD = 50.0;
    localparam realtime TOLERANCE = 0.002;

    logic clk_core_in = 1'b0;
    logic rclk_in = 1'b0;
    logic test_mode = 1'b0;
    logic reset_level = 1'b0;
    logic reset_stage = 1'b0;
    logic reset_later = 1'b0;
    logic island_rst_n;
    logic top_rst_n;
    logic clk_core_out;
    logic clk_d2_out;
    logic clk_d4_out;
    logic rclk_out;
    logic core_rst_n;
    logic core_sync_rst_n;
    logic d2_rst_n;
    logic d4_rst_n;
    logic ring_rst_n_rclk;
    logic ring_core_rst_n;
    logic spill_clear_n;
    logic reference_core;
    logic reference_d2;
    logic reference_d4;
    logic reference_rclk;

    int      errors = 0;
    int      episodes = 0;
    bit      checking = 1'b0;
    realtime first_core_rise = -1.0;
    int      skew = 0;
    int      fall_skew;
    int      rise_skew;
    int      pulse_cycles = 0;

    initial begin
        void'($value$plusargs("skew=%d", skew));
        fall_skew = skew;
        rise_skew = skew;
        void'($value$plusargs("fall_skew=%d", fall_skew));
        void'($value$plusargs("rise_skew=%d", rise_skew));
    end

    clk_gen dut (
        .clk_core_in (clk_core_in),
        .rclk_in     (rclk_in),
        .test_mode   (test_mode),
        .rst_n_in    (island_rst_n),
        .clk_core_out(clk_core_out),
        .clk_d2_out  (clk_d2_out),
        .clk_d4_out  (clk_d4_out),
        .rclk_out    (rclk_out)
    );

    rst_gen u_rstgen (
        .clk_core       (clk_core_out),
        .clk_d2         (clk_d2_out),
        .clk_d4         (clk_d4_out),
        .rclk           (rclk_out),
        .rst_n_in       (top_rst_n),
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

    // Reference generator whose synchronizer agrees with the reset generator's
    clk_gen u_reference (
        .clk_core_in (clk_core_in),
        .rclk_in     (rclk_in),
        .test_mode   (test_mode),
        .rst_n_in    (top_rst_n),
        .clk_core_out(reference_core),
        .clk_d2_out  (reference_d2),
        .clk_d4_out  (reference_d4),
        .rclk_out    (reference_rclk)
    );

    always #(PERIOD / 2) clk_core_in = ~clk_core_in;
    always #(RING_PERIOD / 2) rclk_in = ~rclk_in;

    // rst_n a whole clk_core cycle later, changed in mid-cycle like the
    // stimulus itself
    always @(posedge clk_core_in) begin
        reset_stage <= reset_level;
    end

    always @(negedge clk_core_in) begin
        reset_later <= reset_stage;
    end

    // The later of the two takes the delayed copy for that edge
    function automatic logic skewed(input logic now, input logic later, input bit fall_late,
                                    input bit rise_late);
        if (fall_late && rise_late) begin
            return later;
        end else if (fall_late) begin
            return now | later;
        end else if (rise_late) begin
            return now & later;
        end
        return now;
    endfunction

    assign island_rst_n = skewed(reset_level, reset_later, fall_skew > 0, rise_skew > 0);
    assign top_rst_n    = skewed(reset_level, reset_later, fall_skew < 0, rise_skew < 0);

    // The generator's own synchronized reset: its rst_n through two flops on
    // its clock, held inactive in test_mode
    logic island_stage = 1'b0;
    logic island_level = 1'b0;
    logic reset_at_edge = 1'b0;

    always @(posedge clk_core_in) begin
        island_stage <= island_rst_n;
        island_level <= island_stage;
    end

    // The level as this edge samples it, before the edge's own updates
    always @(posedge clk_core_in) begin
        reset_at_edge = island_level | test_mode;
    end

    always @(posedge clk_core_out) begin
        if (first_core_rise < 0.0) begin
            first_core_rise = $realtime;
        end
    end

    // Divided clock edges fall on clk_core edges
    always @(clk_d2_out or clk_d4_out) begin
        realtime offset;
        if (checking && !test_mode && first_core_rise >= 0.0) begin
            offset = $realtime - first_core_rise;
            offset = offset - PERIOD * $floor(offset / PERIOD + 0.5);
            if (offset > TOLERANCE || offset < -TOLERANCE) begin
                $display("ERROR %0t: divided clock edge %0.3f ns off a clk_core edge", $realtime, offset);
                errors++;
            end
        end
    end

    // The spill output clear falls only with clk_d2 held low, and clk_d2
    // never rises while it is low
    realtime last_d2_rise = -1.0e9;

    // With the generator's synchronizer a cycle ahead, the clear releases on
    // the edge of clk_d2's first rise, which the edge checks below allow.
    always @(posedge clk_d2_out) begin
        last_d2_rise = $realtime;
        if (checking && !test_mode && rise_skew >= 0 && spill_clear_n !== 1'b1) begin
            $display("ERROR %0t: clk_d2 rises while the spill output clear is asserted", $realtime);
            errors++;
        end
    end

    // Leaving test_mode in a long reset releases the clear's test override
    // as the bypass hands clk_d2 back to the stopped divider, which is no
    // clk_d2 edge.
    realtime last_mode_change = -1.0e9;

    always @(posedge test_mode or negedge test_mode)
        last_mode_change = $realtime;

    always @(negedge spill_clear_n) begin
        #0.001;
        if (checking && $realtime - last_mode_change > 4.0 * PERIOD &&
            ($realtime - last_d2_rise < 4.0 * PERIOD || clk_d2_out !== 1'b0)) begin
            $display("ERROR %0t: spill output clear asserted with clk_d2 not held low", $realtime);
            errors++;
        end
    end

    // Sequence check in the middle of each clk_core cycle
    // The state is {clk_d4, clk_d2}. A running divider goes 00, 11, 10, 01.
    // With the reset seen low on five or more edges in a row it holds at 00.
    logic [1:0] state_previous;
    logic       reset_seen;
    int         low_edges = 0;
    int         last_low = 0;
    bit         d2_rise_in_reset = 1'b1;
    bit         have_previous = 1'b0;

    function automatic logic [1:0] advance(input logic [1:0] state);
        case (state)
            2'b00:   return 2'b11;
            2'b11:   return 2'b10;
            2'b10:   return 2'b01;
            default: return 2'b00;
        endcase
    endfunction

    always @(negedge clk_core_in) begin
        logic [1:0] state;
        logic [1:0] expected;
        state = {clk_d4_out, clk_d2_out};
        reset_seen = reset_at_edge;
        last_low = low_edges;
        if (reset_seen) begin
            low_edges = 0;
        end else begin
            low_edges++;
        end
        if (have_previous) begin
            // Held at 00 from the fifth low edge, and for one edge more after a
            // release, until the reset count clears.
            if (!reset_seen && low_edges >= 5 && state_previous == 2'b00) begin
                expected = 2'b00;
            end else if (reset_seen && last_low >= 4 && state_previous == 2'b00) begin
                expected = 2'b00;
            end else begin
                expected = advance(state_previous);
            end
            if (checking && !test_mode) begin
                if (state != expected) begin
                    $display("ERROR %0t: divider state %b after %b, expected %b (reset low on %0d edges)",
                             $realtime, state, state_previous, expected, low_edges);
                    errors++;
                end
                if (!reset_seen && !state_previous[0] && state[0]) begin
                    d2_rise_in_reset = 1'b1;
                end
                if (!reset_seen && low_edges >= 5 && state == 2'b00 && !d2_rise_in_reset) begin
                    $display("ERROR %0t: dividers stopped before clk_d2 rose in reset", $realtime);
                    errors++;
                    d2_rise_in_reset = 1'b1;
                end
                if (reset_seen) begin
                    d2_rise_in_reset = 1'b0;
                end
            end
        end
        state_previous = state;
        have_previous  = !test_mode;
    end

    // Edge checks of the generator against the reset generator
    // Every signal is read in mid-cycle, so a change seen there took place
    // on the clk_core edge just passed, numbered by core_edges. Index 0 is
    // the generator under test, 1 the reference whose synchronizer agrees
    // with the reset generator's.
    int         core_edges = 0;
    logic [1:0] pair_previous [2];
    bit         pair_ready = 1'b0;
    bit         episode_open = 1'b0;
    bit         released = 1'b0;
    bit         held [2];
    bit         restarted [2];
    int         restart_edge [2];
    int         release_edge = 0;
    int         reset_fall_edge = 0;
    logic       sync_previous = 1'b1;
    logic       clear_previous = 1'b1;
    int         quiet_samples = 0;
    bit         d2_rise_sync_low = 1'b0;
    int         restart_checks = 0;
    int         pair_compares = 0;
    int         clear_assertions = 0;
    int         same_edge_releases = 0;
    int         one_held = 0;

    always @(posedge clk_core_in) begin
        core_edges++;
    end

    always @(negedge clk_core_in) begin
        logic [1:0] state [2];
        bit         rose [2];
        int         want [2];
        state[0] = {clk_d4_out, clk_d2_out};
        state[1] = {reference_d4, reference_d2};
        quiet_samples = state[0] == 2'b00 ? quiet_samples + 1 : 0;
        if (checking && !test_mode && pair_ready) begin
            for (int g = 0; g < 2; g++) begin
                rose[g] = !pair_previous[g][0] && state[g][0];
            end

            // Episode start
            if (sync_previous && !core_sync_rst_n) begin
                episode_open = 1'b1;
                released = 1'b0;
                reset_fall_edge = core_edges;
                d2_rise_sync_low = 1'b0;
                for (int g = 0; g < 2; g++) begin
                    held[g] = 1'b0;
                    restarted[g] = 1'b0;
                end
            end

            // clk_d2 rises with core_sync_rst_n low before the dividers hold,
            // so the spill outputs take their synchronous reset
            if (rose[0] && !sync_previous) begin
                d2_rise_sync_low = 1'b1;
            end
            if (episode_open && !held[0] && pair_previous[0] == 2'b00 && state[0] == 2'b00 &&
                !d2_rise_sync_low) begin
                $display("ERROR %0t: dividers held %0d edges after core_sync_rst_n fell, before clk_d2 rose with it low",
                         $realtime, core_edges - reset_fall_edge);
                errors++;
                d2_rise_sync_low = 1'b1;
            end
            for (int g = 0; g < 2; g++) begin
                if (pair_previous[g] == 2'b00 && state[g] == 2'b00) begin
                    held[g] = 1'b1;
                end
                if (held[g] && !restarted[g] && rose[g]) begin
                    restarted[g] = 1'b1;
                    restart_edge[g] = core_edges;
                end
            end

            // Spill output clear asserted only after the dividers have stopped
            // for four cycles
            if (clear_previous && !spill_clear_n) begin
                clear_assertions++;
                if (quiet_samples < 5) begin
                    $display("ERROR %0t: spill_clear_n asserted with the dividers stopped for %0d cycles",
                             $realtime, quiet_samples - 1);
                    errors++;
                end
            end

            // clk_d2 rises only with the clear released, at the latest on the
            // same edge
            if (rose[0] && !clear_previous) begin
                if (spill_clear_n) begin
                    same_edge_releases++;
                end else begin
                    $display("ERROR %0t: clk_d2 rises with the spill output clear still asserted", $realtime);
                    errors++;
                end
            end

            // Restart after the release
            // A generator that held restarts on the second edge after its
            // synchronizer released, a cycle off the reset generator's with
            // skew. A short reset may leave it running through; it may then
            // still hold after core_sync_rst_n has risen, so the episode is
            // judged six edges after the release.
            if (episode_open && !sync_previous && core_sync_rst_n) begin
                released = 1'b1;
                release_edge = core_edges;
            end
            if (episode_open && released && core_edges == release_edge + 6) begin
                episode_open = 1'b0;
                want[0] = release_edge + 2 + rise_skew;
                want[1] = release_edge + 2;
                for (int g = 0; g < 2; g++) begin
                    if (held[g]) begin
                        restart_checks++;
                        if (!restarted[g] || restart_edge[g] != want[g]) begin
                            $display("ERROR %0t: %s restarts %0d edges after core_sync_rst_n rose, expected %0d",
                                     $realtime, g == 0 ? "generator" : "reference generator",
                                     restarted[g] ? restart_edge[g] - release_edge : -1, want[g] - release_edge);
                            errors++;
                        end
                    end
                end
                if (pulse_cycles >= 8 && !held[0]) begin
                    $display("ERROR %0t: dividers not stopped by %0d cycles of rst_n", $realtime, pulse_cycles);
                    errors++;
                end
                if (held[0] && held[1]) begin
                    pair_compares++;
                    if (restart_edge[0] - restart_edge[1] > 1 || restart_edge[1] - restart_edge[0] > 1) begin
                        $display("ERROR %0t: generator restarts %0d edges from the agreeing reference",
                                 $realtime, restart_edge[0] - restart_edge[1]);
                        errors++;
                    end
                end else if (held[0] != held[1]) begin
                    one_held++;
                    if (one_held <= 4) begin
                        $display("note %0t: after %0d cycles of reset only the %s held",
                                 $realtime, release_edge - reset_fall_edge, held[0] ? "generator" : "reference");
                    end
                end
            end
        end
        if (test_mode) begin
            episode_open = 1'b0;
        end
        pair_previous[0] = state[0];
        pair_previous[1] = state[1];
        pair_ready       = !test_mode;
        sync_previous    = core_sync_rst_n;
        clear_previous   = spill_clear_n;
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core_in);
    endtask

    // Reset episodes at every phase of clk_d4 and for several lengths
    task automatic reset_sweep();
        int lengths [12] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 24, 40};
        for (int phase = 0; phase < 8; phase++) begin
            foreach (lengths[i]) begin
                wait_cycles(9 + phase);
                @(negedge clk_core_in);
                reset_level = 1'b0;
                wait_cycles(lengths[i]);
                @(negedge clk_core_in);
                reset_level = 1'b1;
                pulse_cycles = lengths[i];
                episodes++;
            end
        end
        wait_cycles(12);
        pulse_cycles = 0;
    endtask

    // Bypass: every divided and ring clock follows clk_core
    task automatic bypass_check();
        int mismatches = 0;
        reset_level = 1'b0;
        wait_cycles(12);
        @(negedge clk_core_in);
        #1.0;
        test_mode = 1'b1;
        reset_level = 1'b1;
        repeat (40) begin
            #(PERIOD / 4);
            if (clk_d2_out !== clk_core_out || clk_d4_out !== clk_core_out || rclk_out !== clk_core_out) begin
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            $display("ERROR: %0d bypass samples differ from clk_core", mismatches);
            errors++;
        end
        @(negedge clk_core_in);
        reset_level = 1'b0;
        wait_cycles(12);
        @(negedge clk_core_in);
        #1.0;
        test_mode = 1'b0;
        mismatches = 0;
        repeat (40) begin
            #(RING_PERIOD / 7);
            if (rclk_out !== rclk_in) begin
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            $display("ERROR: %0d samples of rclk_out differ from rclk_in", mismatches);
            errors++;
        end
        @(negedge clk_core_in);
        reset_level = 1'b1;
        wait_cycles(12);
    endtask

    // Branch delay: clk_d2 and clk_d4 rise exactly with clk_core
    task automatic alignment_check();
        realtime core_time;
        realtime d2_time;
        realtime d4_time;
        @(posedge clk_d4_out);
        d4_time = $realtime;
        if (!clk_d2_out) begin
            @(posedge clk_d2_out);
        end
        d2_time = $realtime;
        core_time = $realtime;
        if (!clk_core_out) begin
            @(posedge clk_core_out);
            core_time = $realtime;
        end
        if (d2_time != d4_time || core_time != d4_time) begin
            $display("ERROR: rises at %0t (clk_d4), %0t (clk_d2), %0t (clk_core)", d4_time, d2_time, core_time);
            errors++;
        end
    endtask

    initial begin
        // Power-up from any divider state, reset held
        wait_cycles(12);
        if (clk_d2_out !== 1'b0 || clk_d4_out !== 1'b0) begin
            $display("ERROR: dividers not stopped low after the power-up reset");
            errors++;
        end
        @(negedge clk_core_in);
        reset_level = 1'b1;
        checking = 1'b1;
        wait_cycles(8);
        alignment_check();

        reset_sweep();
        bypass_check();
        alignment_check();

        if (restart_checks == 0 || pair_compares == 0 || clear_assertions == 0) begin
            $display("ERROR: %0d restarts, %0d pair comparisons, %0d spill clear assertions checked",
                     restart_checks, pair_compares, clear_assertions);
            errors++;
        end

        $display("clk_rst_pair: skew %0d on the fall, %0d on the rise, %0d restarts checked, %0d against the reference, %0d spill clear assertions, %0d releases on clk_d2's first rise, %0d resets held by one generator only",
                 fall_skew, rise_skew, restart_checks, pair_compares, clear_assertions, same_edge_releases, one_held);
        $display("clk_gen: %0d reset episodes, %0d errors", episodes, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200us;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
