// Top segment of the register ring: a 32-bit shift register on rclk that
// carries the top's status and nothing else. A capture flips a request
// toggle, clk_core freezes the status in a snapshot and returns the request
// level as its acknowledge, and the segment loads the snapshot once the
// synchronized acknowledge matches its request. Bits 31:29 carry the metal
// revision from tie cells.
module ring_head #(
    parameter logic [2:0] METAL_REV = 3'd0
) (
    input  logic        rclk,
    input  logic        ring_rst_n,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        ring_core_rst_n,
    input  logic        scan_en,
    input  logic        ring_en,
    input  logic        ring_upd,
    input  logic        ring_in,
    output logic        ring_out,
    input  logic [15:0] spill_lines,
    input  logic [10:0] pool_in_use,
    input  logic        fifo_full_seen,
    input  logic        pool_empty
);

    logic [31:0] shift;
    logic        shift_cmd;
    logic        capture_cmd;
    logic        snapshot_load;
    logic        capture_toggle;
    logic        capture_pending;
    logic        ack_synced;

    logic        capture_synced;
    logic        capture_history;
    logic        capture_take;
    logic        ack;
    logic        pool_empty_seen;
    logic [28:0] status;
    logic        snapshot_clk;
    logic [28:0] snapshot;
    logic [2:0]  metal_rev;

    // Ring commands
    assign shift_cmd   = ring_en & ~ring_upd;
    assign capture_cmd = ring_en & ring_upd;

    // Shift register
    // As in the partitions, the snapshot waits while the ring shifts.
    assign snapshot_load = capture_pending & (ack_synced == capture_toggle) & ~shift_cmd;

    always_ff @(posedge rclk) begin
        if (!ring_rst_n) begin
            shift <= '0;
        end else if (shift_cmd) begin
            shift <= {ring_in, shift[31:1]};
        end else if (snapshot_load) begin
            shift <= {metal_rev, snapshot};
        end
    end

    assign ring_out = shift[0];

    // Metal revision
    for (genvar i = 0; i < 3; i++) begin : g_metal_rev
        metal_rev #(
            .VALUE(METAL_REV[i])
        ) u_bit (
            .value(metal_rev[i])
        );
    end

    // Capture request
    always_ff @(posedge rclk) begin
        if (!ring_rst_n) begin
            capture_toggle <= 1'b0;
        end else if (capture_cmd) begin
            capture_toggle <= ~capture_toggle;
        end
    end

    always_ff @(posedge rclk) begin
        if (!ring_rst_n) begin
            capture_pending <= 1'b0;
        end else if (capture_cmd) begin
            capture_pending <= 1'b1;
        end else if (snapshot_load) begin
            capture_pending <= 1'b0;
        end
    end

    sync_bit u_ack_sync (
        .clk(rclk),
        .d  (ack),
        .q  (ack_synced)
    );

    // Capture crossing
    // The history follows the synchronized toggle during the ring reset, so
    // the toggle's clear fires no snapshot. Only the ring reset clears the
    // acknowledge.
    sync_bit u_capture_sync (
        .clk(clk_core),
        .d  (capture_toggle),
        .q  (capture_synced)
    );

    always_ff @(posedge clk_core) begin
        capture_history <= capture_synced;
    end

    assign capture_take = ring_core_rst_n & (capture_synced != capture_history);

    always_ff @(posedge clk_core) begin
        if (!ring_core_rst_n) begin
            ack <= 1'b0;
        end else if (capture_take) begin
            ack <= capture_synced;
        end
    end

    // Status
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pool_empty_seen <= 1'b0;
        end else if (pool_empty) begin
            pool_empty_seen <= 1'b1;
        end
    end

    assign status = {pool_empty_seen, fifo_full_seen, pool_in_use, spill_lines};

    clk_gate u_snapshot_gate (
        .clk        (clk_core),
        .enable     (capture_take),
        .test_enable(scan_en),
        .gclk       (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot <= status;
    end

endmodule
