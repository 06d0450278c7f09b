// Unit testbench of the clock generator: divider sequence, run-down and stop
// after a reset at every phase, edge alignment and the test_mode bypass
`timescale 1ns / 1ps
module clk_gen_tb;

    localparam realtime PERIOD = 7.14;
    localparam realtime RING_PERIOD = 50.0;
    localparam realtime TOLERANCE = 0.002;

    logic clk_core_in = 1'b0;
    logic rclk_in = 1'b0;
    logic test_mode = 1'b0;
    logic core_sync_rst_n = 1'b0;
    logic spill_clear_n;
    logic reset_level = 1'b0;
    logic clk_core_out;
    logic clk_d2_out;
    logic clk_d4_out;
    logic rclk_out;

    int      errors = 0;
    int      episodes = 0;
    bit      checking = 1'b0;
    realtime first_core_rise = -1.0;

    clk_gen dut (
        .clk_core_in    (clk_core_in),
        .rclk_in        (rclk_in),
        .test_mode      (test_mode),
        .core_sync_rst_n(core_sync_rst_n),
        .spill_clear_n  (spill_clear_n),
        .clk_core_out   (clk_core_out),
        .clk_d2_out     (clk_d2_out),
        .clk_d4_out     (clk_d4_out),
        .rclk_out       (rclk_out)
    );

    always #(PERIOD / 2) clk_core_in = ~clk_core_in;
    always #(RING_PERIOD / 2) rclk_in = ~rclk_in;

    // Synchronized reset, launched by clk_core like rst_gen's register
    always @(posedge clk_core_out) begin
        core_sync_rst_n <= reset_level;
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

    always @(posedge clk_d2_out) begin
        last_d2_rise = $realtime;
        if (checking && !test_mode && spill_clear_n !== 1'b1) begin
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
        if (have_previous) begin
            last_low = low_edges;
            if (reset_seen) begin
                low_edges = 0;
            end else begin
                low_edges++;
            end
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
        reset_seen     = core_sync_rst_n;
        have_previous  = !test_mode;
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core_in);
    endtask

    // Reset episodes at every phase of clk_d4 and for several lengths
    task automatic reset_sweep();
        int lengths [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 16};
        for (int phase = 0; phase < 8; phase++) begin
            foreach (lengths[i]) begin
                wait_cycles(9 + phase);
                @(negedge clk_core_in);
                reset_level = 1'b0;
                wait_cycles(lengths[i]);
                @(negedge clk_core_in);
                reset_level = 1'b1;
                episodes++;
            end
        end
        wait_cycles(12);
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
