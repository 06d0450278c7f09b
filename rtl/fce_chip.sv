// Dezful-FCE top: four channel partitions around the overflow pool, the
// spill unit, the clock generator, the reset synchronizers, the ring head
// and the pad ring. Every pin passes a pad wrapper named after it, and every
// clock in the core comes from the clock generator.
module fce_chip #(
    parameter logic [2:0] METAL_REV = 3'd0
) (
    input  logic        clk_core,
    input  logic [9:0]  fail0_data,
    input  logic        fail0_frame,
    input  logic [9:0]  fail1_data,
    input  logic        fail1_frame,
    output logic        fmt_clk_w,
    input  logic [9:0]  fail2_data,
    input  logic        fail2_frame,
    input  logic [9:0]  fail3_data,
    input  logic        fail3_frame,
    output logic        fmt_clk_e,
    output logic [15:0] spill_data,
    output logic        spill_valid,
    output logic        spill_clk,
    input  logic        rclk,
    input  logic        ring_rst_n,
    input  logic        ring_en,
    input  logic        ring_upd,
    input  logic        ring_in,
    output logic        ring_out,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out
);

    // Core side of the pads
    logic         clk_core_in;
    logic [39:0]  fail_data_in;
    logic [3:0]   fail_frame_in;
    logic [15:0]  spill_data_out;
    logic         spill_valid_out;
    logic         spill_clk_out;
    logic         rclk_in;
    logic         ring_rst_n_in;
    logic         ring_en_in;
    logic         ring_upd_in;
    logic         ring_in_in;
    logic         ring_out_out;
    logic         rst_n_in;
    logic         test_mode_in;
    logic         scan_en_in;
    logic [5:0]   scan_in_in;
    logic [5:0]   scan_out_out;
    logic [3:0]   chan_scan_out;

    // Clocks and resets
    logic         clk_core_tree;
    logic         clk_d2_tree;
    logic         clk_d4_tree;
    logic         rclk_tree;
    logic         core_rst_n;
    logic         core_sync_rst_n;
    logic         spill_clear_n;
    logic         d2_rst_n;
    logic         d4_rst_n;
    logic         ring_rst_n_rclk;
    logic         ring_core_rst_n;

    // Pool ports
    logic [3:0]   req_valid;
    logic [11:0]  req_op;
    logic [39:0]  req_addr;
    logic [255:0] req_data;
    logic [3:0]   req_credit;
    logic [3:0]   rsp_valid;
    logic [255:0] rsp_data;
    logic         pool_empty;
    logic [10:0]  pool_in_use;

    // Spill
    logic         evict_valid;
    logic [63:0]  evict_word;
    logic         evict_ready;
    logic [3:0]   spill_busy;
    logic [15:0]  spill_lines;
    logic         fifo_full_seen;

    // Ring from the head through u_chan1, u_chan0, u_chan2 and u_chan3
    logic         ring_head_out;
    logic [3:0]   ring_chan_out;

    // West pads
    pad_in u_pad_clk_core (
        .pad(clk_core),
        .p2c(clk_core_in)
    );

    for (genvar i = 0; i < 10; i++) begin : g_fail0_data
        pad_in u_pad_fail0_data (
            .pad(fail0_data[i]),
            .p2c(fail_data_in[i])
        );
    end

    pad_in u_pad_fail0_frame (
        .pad(fail0_frame),
        .p2c(fail_frame_in[0])
    );

    for (genvar i = 0; i < 10; i++) begin : g_fail1_data
        pad_in u_pad_fail1_data (
            .pad(fail1_data[i]),
            .p2c(fail_data_in[10+i])
        );
    end

    pad_in u_pad_fail1_frame (
        .pad(fail1_frame),
        .p2c(fail_frame_in[1])
    );

    pad_out16 u_pad_fmt_clk_w (
        .c2p(clk_d4_tree),
        .pad(fmt_clk_w)
    );

    // East pads
    for (genvar i = 0; i < 10; i++) begin : g_fail2_data
        pad_in u_pad_fail2_data (
            .pad(fail2_data[i]),
            .p2c(fail_data_in[20+i])
        );
    end

    pad_in u_pad_fail2_frame (
        .pad(fail2_frame),
        .p2c(fail_frame_in[2])
    );

    for (genvar i = 0; i < 10; i++) begin : g_fail3_data
        pad_in u_pad_fail3_data (
            .pad(fail3_data[i]),
            .p2c(fail_data_in[30+i])
        );
    end

    pad_in u_pad_fail3_frame (
        .pad(fail3_frame),
        .p2c(fail_frame_in[3])
    );

    pad_out16 u_pad_fmt_clk_e (
        .c2p(clk_d4_tree),
        .pad(fmt_clk_e)
    );

    // North pads
    for (genvar i = 0; i < 16; i++) begin : g_spill_data
        pad_out16 u_pad_spill_data (
            .c2p(spill_data_out[i]),
            .pad(spill_data[i])
        );
    end

    pad_out16 u_pad_spill_valid (
        .c2p(spill_valid_out),
        .pad(spill_valid)
    );

    pad_out16 u_pad_spill_clk (
        .c2p(spill_clk_out),
        .pad(spill_clk)
    );

    // South pads
    pad_in u_pad_rclk (
        .pad(rclk),
        .p2c(rclk_in)
    );

    pad_in u_pad_ring_rst_n (
        .pad(ring_rst_n),
        .p2c(ring_rst_n_in)
    );

    pad_in u_pad_ring_en (
        .pad(ring_en),
        .p2c(ring_en_in)
    );

    pad_in u_pad_ring_upd (
        .pad(ring_upd),
        .p2c(ring_upd_in)
    );

    pad_in u_pad_ring_in (
        .pad(ring_in),
        .p2c(ring_in_in)
    );

    pad_out4 u_pad_ring_out (
        .c2p(ring_out_out),
        .pad(ring_out)
    );

    pad_in u_pad_rst_n (
        .pad(rst_n),
        .p2c(rst_n_in)
    );

    pad_in u_pad_test_mode (
        .pad(test_mode),
        .p2c(test_mode_in)
    );

    pad_in u_pad_scan_en (
        .pad(scan_en),
        .p2c(scan_en_in)
    );

    for (genvar i = 0; i < 6; i++) begin : g_scan_in
        pad_in u_pad_scan_in (
            .pad(scan_in[i]),
            .p2c(scan_in_in[i])
        );
    end

    for (genvar i = 0; i < 6; i++) begin : g_scan_out
        pad_out4 u_pad_scan_out (
            .c2p(scan_out_out[i]),
            .pad(scan_out[i])
        );
    end

    // Supply pads, two core and two I/O pairs on each side but the south,
    // whose 21 signal pads leave room for one pair of each
    for (genvar i = 0; i < 2; i++) begin : g_supply_north
        (* keep *) pad_vdd   u_pad_vdd ();
        (* keep *) pad_vss   u_pad_vss ();
        (* keep *) pad_iovdd u_pad_iovdd ();
        (* keep *) pad_iovss u_pad_iovss ();
    end

    for (genvar i = 0; i < 2; i++) begin : g_supply_east
        (* keep *) pad_vdd   u_pad_vdd ();
        (* keep *) pad_vss   u_pad_vss ();
        (* keep *) pad_iovdd u_pad_iovdd ();
        (* keep *) pad_iovss u_pad_iovss ();
    end

    for (genvar i = 0; i < 1; i++) begin : g_supply_south
        (* keep *) pad_vdd   u_pad_vdd ();
        (* keep *) pad_vss   u_pad_vss ();
        (* keep *) pad_iovdd u_pad_iovdd ();
        (* keep *) pad_iovss u_pad_iovss ();
    end

    for (genvar i = 0; i < 2; i++) begin : g_supply_west
        (* keep *) pad_vdd   u_pad_vdd ();
        (* keep *) pad_vss   u_pad_vss ();
        (* keep *) pad_iovdd u_pad_iovdd ();
        (* keep *) pad_iovss u_pad_iovss ();
    end

    // Clock generator
    clk_gen u_clkgen (
        .clk_core_in    (clk_core_in),
        .rclk_in        (rclk_in),
        .test_mode      (test_mode_in),
        .rst_n_in       (rst_n_in),
        .clk_core_out   (clk_core_tree),
        .clk_d2_out     (clk_d2_tree),
        .clk_d4_out     (clk_d4_tree),
        .rclk_out       (rclk_tree)
    );

    // Reset synchronizers
    rst_gen u_rstgen (
        .clk_core       (clk_core_tree),
        .clk_d2         (clk_d2_tree),
        .clk_d4         (clk_d4_tree),
        .rclk           (rclk_tree),
        .rst_n_in       (rst_n_in),
        .ring_rst_n_in  (ring_rst_n_in),
        .test_mode      (test_mode_in),
        .core_rst_n     (core_rst_n),
        .core_sync_rst_n(core_sync_rst_n),
        .d2_rst_n       (d2_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n_rclk(ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .spill_clear_n  (spill_clear_n)
    );

    // Overflow pool
    pool u_pool (
        .clk_core   (clk_core_tree),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en_in),
        .req_valid  (req_valid),
        .req_op     (req_op),
        .req_addr   (req_addr),
        .req_data   (req_data),
        .req_credit (req_credit),
        .rsp_valid  (rsp_valid),
        .rsp_data   (rsp_data),
        .pool_empty (pool_empty),
        .evict_valid(evict_valid),
        .evict_word (evict_word),
        .evict_ready(evict_ready),
        .pool_in_use(pool_in_use)
    );

    // Spill unit
    spill u_spill (
        .clk_core       (clk_core_tree),
        .clk_d2         (clk_d2_tree),
        .core_rst_n     (core_rst_n),
        .d2_rst_n       (d2_rst_n),
        .core_sync_rst_n(core_sync_rst_n),
        .spill_clear_n  (spill_clear_n),
        .scan_en        (scan_en_in),
        .evict_valid    (evict_valid),
        .evict_word     (evict_word),
        .evict_ready    (evict_ready),
        .spill_busy     (spill_busy),
        .spill_lines    (spill_lines),
        .fifo_full_seen (fifo_full_seen),
        .spill_data     (spill_data_out),
        .spill_valid    (spill_valid_out),
        .spill_clk      (spill_clk_out)
    );

    // Ring head
    ring_head #(
        .METAL_REV(METAL_REV)
    ) u_ring_head (
        .rclk           (rclk_tree),
        .ring_rst_n     (ring_rst_n_rclk),
        .clk_core       (clk_core_tree),
        .core_rst_n     (core_rst_n),
        .ring_core_rst_n(ring_core_rst_n),
        .scan_en        (scan_en_in),
        .ring_en        (ring_en_in),
        .ring_upd       (ring_upd_in),
        .ring_in        (ring_in_in),
        .ring_out       (ring_head_out),
        .spill_lines    (spill_lines),
        .pool_in_use    (pool_in_use),
        .fifo_full_seen (fifo_full_seen),
        .pool_empty     (pool_empty)
    );

    assign ring_out_out = ring_chan_out[3];

    // Top scan chains are stitched by the flow
    assign scan_out_out[5:4] = 2'b00;

    // The chain outputs are held low in func, so the partitions' chains
    // leave no clk_core path to a pin that is only timed in shift.
    assign scan_out_out[3:0] = chan_scan_out & {4{test_mode_in}};

    // Channel 0, west
    fce_chan u_chan0 (
        .clk_core       (clk_core_tree),
        .clk_d4         (clk_d4_tree),
        .rclk           (rclk_tree),
        .core_rst_n     (core_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n     (ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .fail_data      (fail_data_in[9:0]),
        .fail_frame     (fail_frame_in[0]),
        .req_valid      (req_valid[0]),
        .req_op         (req_op[2:0]),
        .req_addr       (req_addr[9:0]),
        .req_data       (req_data[63:0]),
        .req_credit     (req_credit[0]),
        .rsp_valid      (rsp_valid[0]),
        .rsp_data       (rsp_data[63:0]),
        .pool_empty     (pool_empty),
        .spill_busy     (spill_busy[0]),
        .ring_en        (ring_en_in),
        .ring_upd       (ring_upd_in),
        .ring_in        (ring_chan_out[1]),
        .ring_out       (ring_chan_out[0]),
        .test_mode      (test_mode_in),
        .scan_en        (scan_en_in),
        .scan_in        (scan_in_in[0]),
        .scan_out       (chan_scan_out[0])
    );

    // Channel 1, west
    fce_chan u_chan1 (
        .clk_core       (clk_core_tree),
        .clk_d4         (clk_d4_tree),
        .rclk           (rclk_tree),
        .core_rst_n     (core_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n     (ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .fail_data      (fail_data_in[19:10]),
        .fail_frame     (fail_frame_in[1]),
        .req_valid      (req_valid[1]),
        .req_op         (req_op[5:3]),
        .req_addr       (req_addr[19:10]),
        .req_data       (req_data[127:64]),
        .req_credit     (req_credit[1]),
        .rsp_valid      (rsp_valid[1]),
        .rsp_data       (rsp_data[127:64]),
        .pool_empty     (pool_empty),
        .spill_busy     (spill_busy[1]),
        .ring_en        (ring_en_in),
        .ring_upd       (ring_upd_in),
        .ring_in        (ring_head_out),
        .ring_out       (ring_chan_out[1]),
        .test_mode      (test_mode_in),
        .scan_en        (scan_en_in),
        .scan_in        (scan_in_in[1]),
        .scan_out       (chan_scan_out[1])
    );

    // Channel 2, east
    fce_chan u_chan2 (
        .clk_core       (clk_core_tree),
        .clk_d4         (clk_d4_tree),
        .rclk           (rclk_tree),
        .core_rst_n     (core_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n     (ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .fail_data      (fail_data_in[29:20]),
        .fail_frame     (fail_frame_in[2]),
        .req_valid      (req_valid[2]),
        .req_op         (req_op[8:6]),
        .req_addr       (req_addr[29:20]),
        .req_data       (req_data[191:128]),
        .req_credit     (req_credit[2]),
        .rsp_valid      (rsp_valid[2]),
        .rsp_data       (rsp_data[191:128]),
        .pool_empty     (pool_empty),
        .spill_busy     (spill_busy[2]),
        .ring_en        (ring_en_in),
        .ring_upd       (ring_upd_in),
        .ring_in        (ring_chan_out[0]),
        .ring_out       (ring_chan_out[2]),
        .test_mode      (test_mode_in),
        .scan_en        (scan_en_in),
        .scan_in        (scan_in_in[2]),
        .scan_out       (chan_scan_out[2])
    );

    // Channel 3, east
    fce_chan u_chan3 (
        .clk_core       (clk_core_tree),
        .clk_d4         (clk_d4_tree),
        .rclk           (rclk_tree),
        .core_rst_n     (core_rst_n),
        .d4_rst_n       (d4_rst_n),
        .ring_rst_n     (ring_rst_n_rclk),
        .ring_core_rst_n(ring_core_rst_n),
        .fail_data      (fail_data_in[39:30]),
        .fail_frame     (fail_frame_in[3]),
        .req_valid      (req_valid[3]),
        .req_op         (req_op[11:9]),
        .req_addr       (req_addr[39:30]),
        .req_data       (req_data[255:192]),
        .req_credit     (req_credit[3]),
        .rsp_valid      (rsp_valid[3]),
        .rsp_data       (rsp_data[255:192]),
        .pool_empty     (pool_empty),
        .spill_busy     (spill_busy[3]),
        .ring_en        (ring_en_in),
        .ring_upd       (ring_upd_in),
        .ring_in        (ring_chan_out[2]),
        .ring_out       (ring_chan_out[3]),
        .test_mode      (test_mode_in),
        .scan_en        (scan_en_in),
        .scan_in        (scan_in_in[3]),
        .scan_out       (chan_scan_out[3])
    );

endmodule
