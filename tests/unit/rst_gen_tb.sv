// Unit testbench of the reset generator: assertion and release of every
// output in edges of its own clock, at several phases, the spill output
// clear against core_sync_rst_n, and the test_mode override
`timescale 1ns / 1ps
module rst_gen_tb;

    localparam realtime PERIOD = 7.14;
    localparam realtime RING_PERIOD = 50.0;

    localparam int CORE = 0;
    localparam int CORE_SYNC = 1;
    localparam int D2 = 2;
    localparam int D4 = 3;
    localparam int RING_RCLK = 4;
    localparam int RING_CORE = 5;
    localparam int SPILL_CLEAR = 6;

    logic clk_core = 1'b0;
    logic clk_d2 = 1'b0;
    logic clk_d4 = 1'b0;
    logic rclk = 1'b0;
    logic rst_n_in = 1'b0;
    logic ring_rst_n_in = 1'b0;
    logic test_mode = 1'b0;
    logic core_rst_n;
    logic core_sync_rst_n;
    logic d2_rst_n;
    logic d4_rst_n;
    logic ring_rst_n_rclk;
    logic ring_core_rst_n;
    logic spill_clear_n;

    int errors = 0;
    int checks = 0;

    rst_gen dut (
        .clk_core       (clk_core),
        .clk_d2         (clk_d2),
        .clk_d4         (clk_d4),
        .rclk           (rclk),
        .rst_n_in       (rst_n_in),
        .ring_rst_n_in  (ring_rst_n_in),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_sync_rst_n(core_sync_rst_n),
        .d2_rst_n       (d2_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n_rclk(ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .spill_clear_n  (spill_clear_n)
    );

    // Clocks; rclk is unrelated to clk_core
    always #(PERIOD / 2) clk_core = ~clk_core;

    always @(posedge clk_core) begin
        clk_d2 <= ~clk_d2;
        if (!clk_d2) begin
            clk_d4 <= ~clk_d4;
        end
    end

    initial begin
        #1.3;
        forever #(RING_PERIOD / 2) rclk = ~rclk;
    end

    function automatic logic output_of(input int which);
        case (which)
            CORE:      return core_rst_n;
            CORE_SYNC: return core_sync_rst_n;
            D2:        return d2_rst_n;
            D4:        return d4_rst_n;
            RING_RCLK: return ring_rst_n_rclk;
            RING_CORE: return ring_core_rst_n;
            default:   return spill_clear_n;
        endcase
    endfunction

    function automatic string name_of(input int which);
        case (which)
            CORE:      return "core_rst_n";
            CORE_SYNC: return "core_sync_rst_n";
            D2:        return "d2_rst_n";
            D4:        return "d4_rst_n";
            RING_RCLK: return "ring_rst_n_rclk";
            RING_CORE: return "ring_core_rst_n";
            default:   return "spill_clear_n";
        endcase
    endfunction

    task automatic wait_edge(input int which);
        case (which)
            CORE, CORE_SYNC, RING_CORE, SPILL_CLEAR: @(posedge clk_core);
            D2:                                      @(posedge clk_d2);
            D4:                                      @(posedge clk_d4);
            default:                                 @(posedge rclk);
        endcase
    endtask

    // The output takes the new level on the second edge of its clock
    task automatic check_two_edges(input int which, input logic level);
        wait_edge(which);
        #0.1;
        checks++;
        if (output_of(which) === level) begin
            $display("ERROR %0t: %s reached %b on the first edge", $realtime, name_of(which), level);
            errors++;
        end
        wait_edge(which);
        #0.1;
        checks++;
        if (output_of(which) !== level) begin
            $display("ERROR %0t: %s not %b after the second edge", $realtime, name_of(which), level);
            errors++;
        end
    endtask

    // The output takes the new level on the given edge of its clock
    task automatic check_on_edge(input int which, input logic level, input int count);
        for (int i = 1; i <= count; i++) begin
            wait_edge(which);
            #0.1;
            checks++;
            if (i < count && output_of(which) === level) begin
                $display("ERROR %0t: %s reached %b on edge %0d, expected on edge %0d",
                         $realtime, name_of(which), level, i, count);
                errors++;
            end
            if (i == count && output_of(which) !== level) begin
                $display("ERROR %0t: %s not %b after edge %0d", $realtime, name_of(which), level, count);
                errors++;
            end
        end
    endtask

    // The output follows at once
    task automatic check_at_once(input int which, input logic level);
        #0.01;
        checks++;
        if (output_of(which) !== level) begin
            $display("ERROR %0t: %s not asserted at once", $realtime, name_of(which));
            errors++;
        end
    endtask

    task automatic rst_n_release();
        rst_n_in = 1'b1;
        fork
            check_two_edges(CORE, 1'b1);
            check_two_edges(CORE_SYNC, 1'b1);
            check_two_edges(D2, 1'b1);
            check_two_edges(D4, 1'b1);
            check_on_edge(SPILL_CLEAR, 1'b1, 3);
        join
    endtask

    task automatic rst_n_assert();
        rst_n_in = 1'b0;
        fork
            check_at_once(CORE, 1'b0);
            check_two_edges(CORE_SYNC, 1'b0);
            check_at_once(D2, 1'b0);
            check_at_once(D4, 1'b0);
        join
    endtask

    task automatic ring_release();
        ring_rst_n_in = 1'b1;
        fork
            check_two_edges(RING_RCLK, 1'b1);
            check_two_edges(RING_CORE, 1'b1);
        join
    endtask

    task automatic ring_assert();
        ring_rst_n_in = 1'b0;
        fork
            check_two_edges(RING_RCLK, 1'b0);
            check_two_edges(RING_CORE, 1'b0);
        join
    endtask

    // Spill output clear against core_sync_rst_n
    // It falls on the thirteenth clk_core edge in a row at which
    // core_sync_rst_n is sampled low and rises on the first at which it is
    // high. The edge's own register updates come after this read.
    int sync_low_edges = 0;
    bit clear_known = 1'b0;
    int clear_assertions = 0;
    int clear_checks = 0;
    bit clear_previous = 1'b1;

    always @(posedge clk_core) begin
        logic expected;
        if (core_sync_rst_n) begin
            sync_low_edges = 0;
            clear_known = 1'b1;
        end else begin
            if (sync_low_edges >= 12) begin
                clear_known = 1'b1;
            end
            sync_low_edges++;
        end
        expected = (sync_low_edges < 13) | test_mode;
        #0.1;
        if (clear_known) begin
            clear_checks++;
            if (spill_clear_n !== expected) begin
                $display("ERROR %0t: spill_clear_n is %b, expected %b after %0d edges with core_sync_rst_n low",
                         $realtime, spill_clear_n, expected, sync_low_edges);
                errors++;
            end
        end
        if (clear_previous && !spill_clear_n) begin
            clear_assertions++;
        end
        clear_previous = spill_clear_n;
    end

    // rst_n pulses around the spill output clear's threshold
    task automatic clear_threshold();
        for (int length = 10; length <= 15; length++) begin
            @(negedge clk_core);
            rst_n_in = 1'b0;
            repeat (length) @(posedge clk_core);
            @(negedge clk_core);
            rst_n_in = 1'b1;
            repeat (6) @(posedge clk_core);
        end
        @(negedge clk_core);
        rst_n_in = 1'b0;
        repeat (20) @(posedge clk_core);
    endtask

    // Other outputs must hold while one reset input moves
    task automatic check_level(input int which, input logic level);
        checks++;
        if (output_of(which) !== level) begin
            $display("ERROR %0t: %s is %b, expected %b", $realtime, name_of(which), output_of(which), level);
            errors++;
        end
    endtask

    initial begin
        realtime offsets [5] = '{0.4, 1.9, 3.6, 5.2, 6.9};

        repeat (8) @(posedge clk_d4);
        for (int which = CORE; which <= SPILL_CLEAR; which++) begin
            check_level(which, 1'b0);
        end

        // rst_n and ring_rst_n at several phases of clk_core and clk_d4
        for (int phase = 0; phase < 4; phase++) begin
            foreach (offsets[i]) begin
                repeat (phase + 1) @(posedge clk_core);
                #(offsets[i]);
                rst_n_release();
                repeat (3) @(posedge clk_d4);
                check_level(RING_RCLK, 1'b0);
                check_level(RING_CORE, 1'b0);
                ring_release();
                repeat (phase + 2) @(posedge clk_core);
                #(offsets[i]);
                rst_n_assert();
                check_level(RING_RCLK, 1'b1);
                check_level(RING_CORE, 1'b1);
                repeat (3) @(posedge clk_d4);
                #(offsets[i]);
                ring_assert();
            end
        end

        clear_threshold();

        // test_mode holds every output inactive
        @(posedge clk_core);
        #1.0;
        test_mode = 1'b1;
        #0.01;
        for (int which = CORE; which <= SPILL_CLEAR; which++) begin
            check_level(which, 1'b1);
        end
        repeat (4) @(posedge rclk);
        for (int which = CORE; which <= SPILL_CLEAR; which++) begin
            check_level(which, 1'b1);
        end
        test_mode = 1'b0;
        #0.01;
        for (int which = CORE; which <= RING_CORE; which++) begin
            check_level(which, 1'b0);
        end

        // test_mode held core_sync_rst_n high, so the spill output clear
        // counts its twelve cycles again
        check_level(SPILL_CLEAR, 1'b1);
        repeat (12) @(posedge clk_core);
        #0.1;
        check_level(SPILL_CLEAR, 1'b1);
        @(posedge clk_core);
        #0.1;
        check_level(SPILL_CLEAR, 1'b0);

        if (clear_assertions < 20) begin
            $display("ERROR: spill_clear_n asserted %0d times, expected 20 or more", clear_assertions);
            errors++;
        end

        $display("rst_gen: %0d checks, %0d spill clear checks, %0d spill clear assertions, %0d errors",
                 checks, clear_checks, clear_assertions, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #100us;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
