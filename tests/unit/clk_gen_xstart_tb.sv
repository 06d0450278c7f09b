// Four-state check of the clock generator and the reset generator: from
// unknown registers, a held reset must leave clk_d2 and clk_d4 known and low,
// and the spill output clear known and asserted
`timescale 1ns / 1ps
module clk_gen_xstart_tb;

    logic clk_core_in = 1'b0;
    logic rst_n = 1'b0;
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
    int   errors = 0;

    clk_gen dut (
        .clk_core_in (clk_core_in),
        .rclk_in     (1'b0),
        .test_mode   (1'b0),
        .rst_n_in    (rst_n),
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
        .rst_n_in       (rst_n),
        .ring_rst_n_in  (1'b1),
        .test_mode      (1'b0),
        .core_rst_n     (core_rst_n),
        .core_sync_rst_n(core_sync_rst_n),
        .d2_rst_n       (d2_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n_rclk(ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .spill_clear_n  (spill_clear_n)
    );

    always #3.57 clk_core_in = ~clk_core_in;

    initial begin
        repeat (12) @(posedge clk_core_in);
        #1.0;
        if (clk_d2_out !== 1'b0 || clk_d4_out !== 1'b0) begin
            $display("ERROR: after the held reset clk_d2 = %b, clk_d4 = %b", clk_d2_out, clk_d4_out);
            errors = errors + 1;
        end

        // The clear counts twelve cycles of core_sync_rst_n, which lags the
        // pin by two
        repeat (4) @(posedge clk_core_in);
        #1.0;
        if (spill_clear_n !== 1'b0) begin
            $display("ERROR: after the held reset spill_clear_n = %b", spill_clear_n);
            errors = errors + 1;
        end

        rst_n = 1'b1;
        repeat (8) begin
            @(posedge clk_core_in);
            #1.0;
            if (clk_d2_out === 1'bx || clk_d4_out === 1'bx) begin
                $display("ERROR: unknown divided clock after release");
                errors = errors + 1;
            end
            if (spill_clear_n === 1'bx) begin
                $display("ERROR: unknown spill output clear after release");
                errors = errors + 1;
            end
        end
        if (spill_clear_n !== 1'b1) begin
            $display("ERROR: spill output clear not released, %b", spill_clear_n);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
