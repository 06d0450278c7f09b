// The ring segment is a 104-bit shift register on rclk with a held
// configuration, plus the channel's status counters on clk_core. An update
// flips a toggle, and clk_core loads the held bits into the working
// configuration when the synchronized toggle changes. A capture flips a
// request toggle, clk_core freezes the counters in a snapshot and returns the
// request level as its acknowledge, and the ring loads the snapshot once the
// synchronized acknowledge matches its request.
module chan_ring (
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
    output logic [15:0] cfg_seed,
    output logic        cfg_enable,
    output logic [1:0]  cfg_chain_limit,
    output logic        drain_start,
    input  logic        ev_accepted,
    input  logic        ev_dropped,
    input  logic        ev_refused,
    input  logic        ev_processed,
    input  logic        busy,
    input  logic        drain_done,
    input  logic        clear_done,
    input  logic [5:0]  frame_errors
);

    // Configuration fields and reset values
    localparam logic [15:0] SEED_RESET        = 16'hFFFF;
    localparam logic        ENABLE_RESET      = 1'b1;
    localparam logic        DRAIN_RESET       = 1'b0;
    localparam logic [1:0]  CHAIN_LIMIT_RESET = 2'd3;
    localparam logic [19:0] HELD_RESET        = {CHAIN_LIMIT_RESET, DRAIN_RESET, ENABLE_RESET, SEED_RESET};

    logic [103:0] shift;
    logic         shift_cmd;
    logic         update_cmd;
    logic         capture_cmd;
    logic         snapshot_load;
    logic [19:0]  held;
    logic         held_load;
    logic         held_clk;
    logic         update_toggle;
    logic         capture_toggle;
    logic         capture_pending;
    logic         ack_synced;

    logic         update_synced;
    logic         update_history;
    logic         config_load;
    logic         config_clk;
    logic         config_loaded;
    logic         cfg_drain;
    logic         capture_synced;
    logic         capture_history;
    logic         capture_take;
    logic         ack;
    logic         snapshot_clk;
    logic [83:0]  status;
    logic [83:0]  snapshot;

    logic [15:0]  accepted_count;
    logic [11:0]  dropped_count;
    logic [7:0]   refused_count;
    logic [23:0]  busy_count;
    logic [15:0]  processed_count;

    // Ring commands
    assign shift_cmd   = ring_en & ~ring_upd;
    assign update_cmd  = ~ring_en & ring_upd;
    assign capture_cmd = ring_en & ring_upd;

    // Shift register
    // The snapshot waits while the ring shifts. A shift that starts too soon
    // after a capture then still moves the configuration bits in step with
    // the other segments.
    assign snapshot_load = capture_pending & (ack_synced == capture_toggle) & ~shift_cmd;

    always_ff @(posedge rclk) begin
        if (!ring_rst_n) begin
            shift <= {84'd0, HELD_RESET};
        end else if (shift_cmd) begin
            shift <= {ring_in, shift[103:1]};
        end else if (snapshot_load) begin
            shift[103:20] <= snapshot;
        end
    end

    assign ring_out = shift[0];

    // Held configuration
    assign held_load = update_cmd | ~ring_rst_n;

    clk_gate u_held_gate (
        .clk        (rclk),
        .enable     (held_load),
        .test_enable(scan_en),
        .gclk       (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (!ring_rst_n) begin
            held <= HELD_RESET;
        end else begin
            held <= shift[19:0];
        end
    end

    // Update and capture toggles
    always_ff @(posedge rclk) begin
        if (!ring_rst_n) begin
            update_toggle <= 1'b0;
        end else if (update_cmd) begin
            update_toggle <= ~update_toggle;
        end
    end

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

    // Update crossing
    // The history follows the synchronized toggle in and out of ring reset,
    // and only the load is blocked during the reset. The toggle's clear by
    // the ring reset is absorbed this way and fires no update at the
    // release. Neither register sees core_rst_n, so an odd number of earlier
    // updates does not look like a new one after rst_n.
    sync_bit u_update_sync (
        .clk(clk_core),
        .d  (update_toggle),
        .q  (update_synced)
    );

    always_ff @(posedge clk_core) begin
        update_history <= update_synced;
    end

    assign config_load = ring_core_rst_n & (update_synced != update_history);

    // Working configuration
    // The drain bit crosses through the same clock gate as the other fields,
    // and drain_start is formed one cycle later on the clk_core side.
    clk_gate u_config_gate (
        .clk        (clk_core),
        .enable     (config_load),
        .test_enable(scan_en),
        .gclk       (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_seed        <= SEED_RESET;
            cfg_enable      <= ENABLE_RESET;
            cfg_drain       <= DRAIN_RESET;
            cfg_chain_limit <= CHAIN_LIMIT_RESET;
        end else begin
            cfg_seed        <= held[15:0];
            cfg_enable      <= held[16];
            cfg_drain       <= held[17];
            cfg_chain_limit <= held[19:18];
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_loaded <= 1'b0;
        end else begin
            config_loaded <= config_load;
        end
    end

    assign drain_start = config_loaded & cfg_drain;

    // Status counters
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            accepted_count <= '0;
        end else if (ev_accepted) begin
            accepted_count <= accepted_count + 16'd1;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dropped_count <= '0;
        end else if (ev_dropped) begin
            dropped_count <= dropped_count + 12'd1;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            refused_count <= '0;
        end else if (ev_refused) begin
            refused_count <= refused_count + 8'd1;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy_count <= '0;
        end else if (busy) begin
            busy_count <= busy_count + 24'd1;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            processed_count <= '0;
        end else if (ev_processed) begin
            processed_count <= processed_count + 16'd1;
        end
    end

    // Capture crossing
    // The history follows the synchronized request as in the update
    // crossing. The acknowledge is cleared by the ring reset alone, so that
    // a capture after that reset waits for a fresh snapshot. A snapshot
    // taken while the ring is in reset is harmless and is not blocked.
    sync_bit u_capture_sync (
        .clk(clk_core),
        .d  (capture_toggle),
        .q  (capture_synced)
    );

    always_ff @(posedge clk_core) begin
        capture_history <= capture_synced;
    end

    assign capture_take = (capture_synced != capture_history);

    always_ff @(posedge clk_core) begin
        if (!ring_core_rst_n) begin
            ack <= 1'b0;
        end else if (capture_take) begin
            ack <= capture_synced;
        end
    end

    // Status snapshot
    assign status = {
        processed_count,
        busy_count,
        clear_done,
        drain_done,
        frame_errors,
        refused_count,
        dropped_count,
        accepted_count
    };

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
