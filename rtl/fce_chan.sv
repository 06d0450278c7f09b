// Channel partition: receive, queue, lookup with its two bucket banks, pool
// port and ring segment. The bucket banks sit at this level so that the
// floorplan places them directly. test_mode is not used inside the
// partition, and scan_out is tied low until scan insertion builds the chain.
module fce_chan #(
    parameter int PEND_DEPTH = 40
) (
    input  logic        clk_core,
    input  logic        clk_d4,
    input  logic        rclk,
    input  logic        core_rst_n,
    input  logic        d4_rst_n,
    input  logic        ring_rst_n,
    input  logic        ring_core_rst_n,
    input  logic [9:0]  fail_data,
    input  logic        fail_frame,
    output logic        req_valid,
    output logic [2:0]  req_op,
    output logic [9:0]  req_addr,
    output logic [63:0] req_data,
    input  logic        req_credit,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_data,
    input  logic        pool_empty,
    input  logic        spill_busy,
    input  logic        ring_en,
    input  logic        ring_upd,
    input  logic        ring_in,
    output logic        ring_out,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        scan_in,
    output logic        scan_out
);

    // Receive
    logic [39:0] rx_record;
    logic        rx_toggle;
    logic [5:0]  frame_errors;

    chan_rx u_rx (
        .clk_d4      (clk_d4),
        .d4_rst_n    (d4_rst_n),
        .fail_data   (fail_data),
        .fail_frame  (fail_frame),
        .rx_record   (rx_record),
        .rx_toggle   (rx_toggle),
        .frame_errors(frame_errors)
    );

    // Queue
    logic        accept;
    logic        queue_valid;
    logic [39:0] queue_record;
    logic        queue_pop;
    logic [5:0]  queue_count;
    logic        ev_accepted;
    logic        ev_dropped;
    logic        ev_refused;
    logic        cfg_enable;
    logic        clear_done;

    assign accept = cfg_enable & clear_done;

    chan_queue #(
        .PEND_DEPTH(PEND_DEPTH)
    ) u_queue (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .scan_en     (scan_en),
        .rx_record   (rx_record),
        .rx_toggle   (rx_toggle),
        .accept      (accept),
        .queue_valid (queue_valid),
        .queue_record(queue_record),
        .queue_pop   (queue_pop),
        .queue_count (queue_count),
        .ev_accepted (ev_accepted),
        .ev_dropped  (ev_dropped),
        .ev_refused  (ev_refused)
    );

    // Lookup and bucket banks
    logic [15:0] cfg_seed;
    logic [1:0]  cfg_chain_limit;
    logic        drain_start;
    logic        busy;
    logic        ev_processed;
    logic        drain_done;
    logic        bank0_enable;
    logic        bank0_write;
    logic [7:0]  bank0_addr;
    logic [63:0] bank0_wdata;
    logic [63:0] bank0_rdata;
    logic        bank1_enable;
    logic        bank1_write;
    logic [7:0]  bank1_addr;
    logic [63:0] bank1_wdata;
    logic [63:0] bank1_rdata;
    logic        port_req_valid;
    logic [2:0]  port_req_op;
    logic [9:0]  port_req_addr;
    logic [63:0] port_req_data;
    logic        port_req_ready;
    logic        port_rsp_valid;
    logic [63:0] port_rsp_data;
    logic        port_credits_full;

    chan_lookup u_lookup (
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .queue_valid      (queue_valid),
        .queue_record     (queue_record),
        .queue_pop        (queue_pop),
        .queue_count      (queue_count),
        .cfg_seed         (cfg_seed),
        .cfg_chain_limit  (cfg_chain_limit),
        .drain_start      (drain_start),
        .busy             (busy),
        .ev_processed     (ev_processed),
        .drain_done       (drain_done),
        .clear_done       (clear_done),
        .bank0_enable     (bank0_enable),
        .bank0_write      (bank0_write),
        .bank0_addr       (bank0_addr),
        .bank0_wdata      (bank0_wdata),
        .bank0_rdata      (bank0_rdata),
        .bank1_enable     (bank1_enable),
        .bank1_write      (bank1_write),
        .bank1_addr       (bank1_addr),
        .bank1_wdata      (bank1_wdata),
        .bank1_rdata      (bank1_rdata),
        .port_req_valid   (port_req_valid),
        .port_req_op      (port_req_op),
        .port_req_addr    (port_req_addr),
        .port_req_data    (port_req_data),
        .port_req_ready   (port_req_ready),
        .port_rsp_valid   (port_rsp_valid),
        .port_rsp_data    (port_rsp_data),
        .port_credits_full(port_credits_full),
        .pool_empty       (pool_empty),
        .spill_busy       (spill_busy)
    );

    // Whole lines are written, so the bit mask is all ones
    sram_1p_256x64 u_bank0 (
        .clk   (clk_core),
        .enable(bank0_enable),
        .write (bank0_write),
        .addr  (bank0_addr),
        .wdata (bank0_wdata),
        .wmask ({64{1'b1}}),
        .rdata (bank0_rdata)
    );

    sram_1p_256x64 u_bank1 (
        .clk   (clk_core),
        .enable(bank1_enable),
        .write (bank1_write),
        .addr  (bank1_addr),
        .wdata (bank1_wdata),
        .wmask ({64{1'b1}}),
        .rdata (bank1_rdata)
    );

    // Pool port
    chan_port u_port (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .lookup_req_valid(port_req_valid),
        .lookup_req_op   (port_req_op),
        .lookup_req_addr (port_req_addr),
        .lookup_req_data (port_req_data),
        .lookup_req_ready(port_req_ready),
        .lookup_rsp_valid(port_rsp_valid),
        .lookup_rsp_data (port_rsp_data),
        .credits_full    (port_credits_full),
        .req_valid       (req_valid),
        .req_op          (req_op),
        .req_addr        (req_addr),
        .req_data        (req_data),
        .req_credit      (req_credit),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data)
    );

    // Ring segment
    chan_ring u_ring (
        .rclk           (rclk),
        .ring_rst_n     (ring_rst_n),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .ring_core_rst_n(ring_core_rst_n),
        .scan_en        (scan_en),
        .ring_en        (ring_en),
        .ring_upd       (ring_upd),
        .ring_in        (ring_in),
        .ring_out       (ring_out),
        .cfg_seed       (cfg_seed),
        .cfg_enable     (cfg_enable),
        .cfg_chain_limit(cfg_chain_limit),
        .drain_start    (drain_start),
        .ev_accepted    (ev_accepted),
        .ev_dropped     (ev_dropped),
        .ev_refused     (ev_refused),
        .ev_processed   (ev_processed),
        .busy           (busy),
        .drain_done     (drain_done),
        .clear_done     (clear_done),
        .frame_errors   (frame_errors)
    );

    assign scan_out = 1'b0;

endmodule
