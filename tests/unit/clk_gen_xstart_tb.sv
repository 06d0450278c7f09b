// Four-state check of the clock generator: from unknown divider registers,
// a held reset must leave clk_d2 and clk_d4 known and low
`timescale 1ns / 1ps
module clk_gen_xstart_tb;

    logic clk_core_in = 1'b0;
    logic core_sync_rst_n = 1'b0;
    logic spill_clear_n;
    logic clk_core_out;
    logic clk_d2_out;
    logic clk_d4_out;
    logic rclk_out;
    int   errors = 0;

    clk_gen dut (
        .clk_core_in    (clk_core_in),
        .rclk_in        (1'b0),
        .test_mode      (1'b0),
        .core_sync_rst_n(core_sync_rst_n),
        .spill_clear_n  (spill_clear_n),
        .clk_core_out   (clk_core_out),
        .clk_d2_out     (clk_d2_out),
        .clk_d4_out     (clk_d4_out),
        .rclk_out       (rclk_out)
    );

    always #3.57 clk_core_in = ~clk_core_in;

    initial begin
        repeat (12) @(posedge clk_core_in);
        #1.0;
        if (clk_d2_out !== 1'b0 || clk_d4_out !== 1'b0) begin
            $display("ERROR: after the held reset clk_d2 = %b, clk_d4 = %b", clk_d2_out, clk_d4_out);
            errors = errors + 1;
        end
        core_sync_rst_n = 1'b1;
        repeat (8) begin
            @(posedge clk_core_in);
            #1.0;
            if (clk_d2_out === 1'bx || clk_d4_out === 1'bx) begin
                $display("ERROR: unknown divided clock after release");
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
