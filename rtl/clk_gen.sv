// Clock generator: the clk_core branch, the divide-by-2 and divide-by-4
// registers and the test_mode bypass muxes. The dividers run on the pad
// clock, and clk_core's own branch passes a delay cell that stands for their
// clock-to-output, so every branch leaves with the same delay.
//
// The generator's registers form an island at the root of the clk_core
// tree: the dividers, the reset age and the synchronizer of rst_n that
// stops and restarts them. No functional path joins them to a register on
// another tree; their only inputs are the rst_n and test_mode pins. When
// the island's rst_n falls the dividers run on for at least four cycles, so
// that clk_d2 clocks the spill outputs to zero, and then stop low at the
// end of a whole clk_d4 period. The spill outputs' asynchronous clear is
// formed in the reset generator, on the top's clk_core tree.
module clk_gen (
    input  logic clk_core_in,
    input  logic rclk_in,
    input  logic test_mode,
    input  logic rst_n_in,
    output logic clk_core_out,
    output logic clk_d2_out,
    output logic clk_d4_out,
    output logic rclk_out
);

    logic       core_delayed;
    logic       core_buffered;
    logic       d2_buffered;
    logic       d4_buffered;
    logic       island_sync;
    logic       island_rst_n;
    logic [6:0] reset_age;
    logic       stopping;
    logic       stopped;
    logic       div2_q;
    logic       div4_q;

    // clk_core branch
    clk_delay u_core_delay (
        .clk_in (clk_core_in),
        .clk_out(core_delayed)
    );

    clk_buf u_core_buf (
        .clk_in (core_delayed),
        .clk_out(core_buffered)
    );

    clk_mux u_core_mux (
        .clk0   (core_buffered),
        .clk1   (core_buffered),
        .select (test_mode),
        .clk_out(clk_core_out)
    );

    // rst_n, both edges through two flops on the island's clock. The reset
    // generator's core_sync_rst_n samples the same pin on the top's tree, so
    // the two may see an edge of rst_n one cycle apart.
    sync_bit u_island_sync (
        .clk(clk_core_in),
        .d  (rst_n_in),
        .q  (island_sync)
    );

    assign island_rst_n = island_sync | test_mode;

    // Cycles with the reset low, as a thermometer code
    always_ff @(posedge clk_core_in) begin
        if (island_rst_n) begin
            reset_age <= '0;
        end else begin
            reset_age <= {reset_age[5:0], 1'b1};
        end
    end

    // After four cycles with the reset low the dividers stop as soon as both
    // registers are low. Three cycles later they have certainly stopped, and
    // the outright clear then changes nothing in silicon but gives a
    // four-state simulation a known divider state after power-up.
    // reset_age clears one cycle after island_rst_n rises, so the dividers
    // restart a cycle after the release.
    assign stopping = reset_age[3];
    assign stopped  = reset_age[6];

    // Dividers
    always_ff @(posedge clk_core_in) begin
        if (stopped) begin
            div2_q <= 1'b0;
            div4_q <= 1'b0;
        end else if (!(stopping & ~div2_q & ~div4_q)) begin
            div2_q <= ~div2_q;
            div4_q <= div4_q ^ ~div2_q;
        end
    end

    // Divided branches
    clk_buf u_d2_buf (
        .clk_in (div2_q),
        .clk_out(d2_buffered)
    );

    clk_mux u_d2_mux (
        .clk0   (d2_buffered),
        .clk1   (core_buffered),
        .select (test_mode),
        .clk_out(clk_d2_out)
    );

    clk_buf u_d4_buf (
        .clk_in (div4_q),
        .clk_out(d4_buffered)
    );

    clk_mux u_d4_mux (
        .clk0   (d4_buffered),
        .clk1   (core_buffered),
        .select (test_mode),
        .clk_out(clk_d4_out)
    );

    // Ring clock, clk_core in test_mode
    clk_mux u_ring_mux (
        .clk0   (rclk_in),
        .clk1   (core_buffered),
        .select (test_mode),
        .clk_out(rclk_out)
    );

endmodule
