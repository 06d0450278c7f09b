// Reset synchronizers, one per domain, held inactive in test_mode, and the
// spill outputs' asynchronous clear
module rst_gen (
    input  logic clk_core,
    input  logic clk_d2,
    input  logic clk_d4,
    input  logic rclk,
    input  logic rst_n_in,
    input  logic ring_rst_n_in,
    input  logic test_mode,
    output logic core_rst_n,
    output logic core_sync_rst_n,
    output logic d2_rst_n,
    output logic d4_rst_n,
    output logic ring_rst_n_rclk,
    output logic ring_core_rst_n,
    output logic spill_clear_n
);

    logic core_reset_sync;
    logic core_level_sync;
    logic d2_reset_sync;
    logic d4_reset_sync;
    logic ring_rclk_sync;
    logic ring_core_sync;
    logic [11:0] clear_age;
    logic        spill_clear_q;

    // rst_n, asynchronous assert
    sync_reset u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_n_in),
        .rst_sync_n(core_reset_sync)
    );

    sync_reset u_d2_reset (
        .clk       (clk_d2),
        .rst_n     (rst_n_in),
        .rst_sync_n(d2_reset_sync)
    );

    sync_reset u_d4_reset (
        .clk       (clk_d4),
        .rst_n     (rst_n_in),
        .rst_sync_n(d4_reset_sync)
    );

    // rst_n, both edges synchronized
    sync_bit u_core_sync (
        .clk(clk_core),
        .d  (rst_n_in),
        .q  (core_level_sync)
    );

    // ring_rst_n, both edges synchronized
    sync_bit u_ring_rclk_sync (
        .clk(rclk),
        .d  (ring_rst_n_in),
        .q  (ring_rclk_sync)
    );

    sync_bit u_ring_core_sync (
        .clk(clk_core),
        .d  (ring_rst_n_in),
        .q  (ring_core_sync)
    );

    // Test mode override after the synchronizers
    assign core_rst_n      = core_reset_sync | test_mode;
    assign core_sync_rst_n = core_level_sync | test_mode;
    assign d2_rst_n        = d2_reset_sync | test_mode;
    assign d4_rst_n        = d4_reset_sync | test_mode;
    assign ring_rst_n_rclk = ring_rclk_sync | test_mode;
    assign ring_core_rst_n = ring_core_sync | test_mode;

    // Spill output clear
    // After power-up the dividers may stop before clk_d2 has risen, so the
    // spill outputs would never see their synchronous reset. Twelve cycles
    // into the reset as core_sync_rst_n counts it, when the clock
    // generator's dividers have stopped for at least four cycles even if its
    // own synchronizer saw rst_n fall a cycle later, this register clears
    // them asynchronously. It releases on the edge after core_sync_rst_n
    // rises, and test_mode holds it inactive for scan. Its release is timed
    // against clk_d2 as recovery and removal, like any clk_core to clk_d2
    // path.
    always_ff @(posedge clk_core) begin
        if (core_sync_rst_n) begin
            clear_age <= '0;
        end else begin
            clear_age <= {clear_age[10:0], 1'b1};
        end
    end

    always_ff @(posedge clk_core) begin
        spill_clear_q <= ~(clear_age[11] & ~core_sync_rst_n);
    end

    assign spill_clear_n = spill_clear_q | test_mode;

endmodule
