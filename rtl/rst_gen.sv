// Reset synchronizers, one per domain, held inactive in test_mode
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
    output logic ring_core_rst_n
);

    logic core_reset_sync;
    logic core_level_sync;
    logic d2_reset_sync;
    logic d4_reset_sync;
    logic ring_rclk_sync;
    logic ring_core_sync;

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

endmodule
