// Bucket lookup of one channel. Records issue into a five-stage pipeline
// over two single-port bucket banks that alternate read and write cycles,
// and a bucket hit or a new bucket line is finished in L3 and written in L4.
// A record that needs the pool moves into one of two walk slots, which mark
// their buckets busy, and the record behind it is squashed and issued again.
// The same slots run the drain one bucket at a time, and after reset the
// bucket clear writes both banks before any record is accepted.
module chan_lookup (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // queue
    input  logic        queue_valid,
    input  logic [39:0] queue_record,
    output logic        queue_pop,
    input  logic [5:0]  queue_count,

    // configuration and status
    input  logic [15:0] cfg_seed,
    input  logic [1:0]  cfg_chain_limit,
    input  logic        drain_start,
    output logic        busy,
    output logic        ev_processed,
    output logic        drain_done,
    output logic        clear_done,

    // bucket banks
    output logic        bank0_enable,
    output logic        bank0_write,
    output logic [7:0]  bank0_addr,
    output logic [63:0] bank0_wdata,
    input  logic [63:0] bank0_rdata,
    output logic        bank1_enable,
    output logic        bank1_write,
    output logic [7:0]  bank1_addr,
    output logic [63:0] bank1_wdata,
    input  logic [63:0] bank1_rdata,

    // pool port
    output logic        port_req_valid,
    output logic [2:0]  port_req_op,
    output logic [9:0]  port_req_addr,
    output logic [63:0] port_req_data,
    input  logic        port_req_ready,
    input  logic        port_rsp_valid,
    input  logic [63:0] port_rsp_data,
    input  logic        port_credits_full,
    input  logic        pool_empty,
    input  logic        spill_busy
);

    localparam logic [2:0] OP_READ   = 3'd0;
    localparam logic [2:0] OP_APPEND = 3'd4;

    typedef enum logic [1:0] {
        DRAIN_IDLE,
        DRAIN_OLD,
        DRAIN_WALK,
        DRAIN_SETTLE
    } drain_state_t;

    // Cycle phase and bucket clear
    logic       read_phase;
    logic       clearing;
    logic [7:0] clear_addr;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_phase <= 1'b0;
            clearing   <= 1'b1;
            clear_addr <= 8'd0;
            clear_done <= 1'b0;
        end else begin
            read_phase <= ~read_phase;
            if (clearing) begin
                clear_addr <= clear_addr + 8'd1;
                if (clear_addr == 8'hff) begin
                    clearing   <= 1'b0;
                    clear_done <= 1'b1;
                end
            end
        end
    end

    // Inputs from the top
    logic pool_empty_seen;
    logic spill_busy_seen;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pool_empty_seen <= 1'b0;
            spill_busy_seen <= 1'b0;
        end else begin
            pool_empty_seen <= pool_empty;
            spill_busy_seen <= spill_busy;
        end
    end

    // Slot interface
    logic        slot_capture    [2];
    logic        slot_take       [2];
    logic        slot_keep       [2];
    logic        slot_req_pending[2];
    logic        slot_req_valid  [2];
    logic [2:0]  slot_req_op     [2];
    logic [9:0]  slot_req_addr   [2];
    logic [63:0] slot_req_data   [2];
    logic        slot_req_ready  [2];
    logic        slot_rsp_valid  [2];
    logic        slot_bw_valid   [2];
    logic [63:0] slot_bw_data    [2];
    logic        slot_bw_grant   [2];
    logic        slot_active     [2];
    logic [8:0]  slot_bucket     [2];
    logic        slot_cache      [2];
    logic        slot_record     [2];
    logic        slot_tag        [2];
    logic        slot_draining   [2];
    logic        slot_finish     [2];

    // Drain control signals used by issue
    drain_state_t drain_state;
    logic         drain_accept;
    logic         drain_walking;
    logic         drain_inflight;
    logic [9:0]   drain_pointer;
    logic [5:0]   old_in_queue;
    logic         cache_drop;

    // Head and replay registers
    // The head register takes the queue head whenever it is empty, and the
    // bucket is hashed on the way in with the working seed of that cycle.
    // The pop therefore never waits for the issue decision, and the issue
    // decision never waits for the CRC. A squashed record waits in the
    // replay register with its bucket and goes first.
    logic        head_valid;
    logic        head_tag;
    logic [39:0] head_record;
    logic [8:0]  head_bucket;
    logic        head_clk;
    logic        replay_valid;
    logic        replay_tag;
    logic [39:0] replay_record;
    logic [8:0]  replay_bucket;

    logic [8:0]  hash_bucket;

    assign queue_pop = ~head_valid & queue_valid;

    chan_hash u_hash (
        .seed  (cfg_seed),
        .row   (queue_record[39:26]),
        .column(queue_record[25:16]),
        .bucket(hash_bucket)
    );

    // L0: candidate and busy check
    logic        cand_record_valid;
    logic [39:0] cand_record;
    logic        cand_tag;
    logic        cand_drain;
    logic        cand_valid;
    logic [8:0]  cand_bucket;
    logic        cand_busy;
    logic        slot_free;
    logic        bucket_write_wait;
    logic        issue;

    assign cand_record_valid = replay_valid | head_valid;
    assign cand_record       = replay_valid ? replay_record : head_record;
    assign cand_tag          = replay_valid ? replay_tag : head_tag;
    assign cand_drain        = ~cand_record_valid & drain_walking & ~drain_inflight & ~drain_pointer[9];
    assign cand_valid        = cand_record_valid | cand_drain;
    assign cand_bucket       = replay_valid ? replay_bucket : (head_valid ? head_bucket : drain_pointer[8:0]);
    assign cand_busy         = (slot_active[0] & (slot_bucket[0] == cand_bucket)) | (slot_active[1] & (slot_bucket[1] == cand_bucket));
    assign slot_free         = ~slot_active[0] | ~slot_active[1];
    assign bucket_write_wait = slot_bw_valid[0] | slot_bw_valid[1];

    // A record issues only when its L1 falls in a read cycle, only while a
    // walk slot is idle, and not while a slot waits for a bucket write
    // cycle. Because the record that takes a slot squashes the one behind
    // it, every record that reaches L3 finds an idle slot.
    assign issue = ~read_phase & clear_done & cand_valid & ~cand_busy & slot_free & ~bucket_write_wait;

    // Pipeline registers
    logic        l1_valid;
    logic        l1_drain;
    logic        l1_tag;
    logic [39:0] l1_record;
    logic [8:0]  l1_bucket;
    logic        l1_clk;
    logic        l2_valid;
    logic        l2_drain;
    logic        l2_tag;
    logic [39:0] l2_record;
    logic [8:0]  l2_bucket;
    logic        l2_clk;
    logic        l3_valid;
    logic        l3_drain;
    logic        l3_tag;
    logic        l3_forward;
    logic [1:0]  l3_keep;
    logic [39:0] l3_record;
    logic [8:0]  l3_bucket;
    logic        l3_clk;
    logic [63:0] read_line0;
    logic [63:0] read_line1;
    logic        read0_clk;
    logic        read1_clk;
    logic        l4_valid;
    logic [8:0]  l4_bucket;
    logic [63:0] write_line;
    logic        write_clk;

    // L3 results
    logic [63:0] l3_line;
    logic        l3_tag_match;
    logic        l3_need_slot;
    logic        l3_writes;
    logic [7:0]  l3_count;
    logic [63:0] l3_merge_line;
    logic [63:0] l3_new_line;
    logic        take_slot1;
    logic        squash;
    logic        slot_lru;

    // Head register
    clk_gate u_head_gate (
        .clk        (clk_core),
        .enable     (queue_pop),
        .test_enable(scan_en),
        .gclk       (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_record <= queue_record;
        head_bucket <= hash_bucket;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            head_valid <= 1'b0;
            head_tag   <= 1'b0;
        end else if (queue_pop) begin
            head_valid <= 1'b1;
            head_tag   <= drain_accept | (old_in_queue != 6'd0);
        end else begin
            head_valid <= head_valid & ~(issue & ~replay_valid);
            head_tag   <= head_tag | drain_accept;
        end
    end

    // Replay register, loaded with L2 from the L1 record
    always_ff @(posedge l2_clk) begin
        replay_record <= l1_record;
        replay_bucket <= l1_bucket;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            replay_valid <= 1'b0;
            replay_tag   <= 1'b0;
        end else if (squash & ~l1_drain) begin
            replay_valid <= 1'b1;
            replay_tag   <= l1_tag | drain_accept;
        end else begin
            replay_valid <= replay_valid & ~issue;
            replay_tag   <= replay_tag | drain_accept;
        end
    end

    // L1: bucket address at the bank pins
    clk_gate u_l1_gate (
        .clk        (clk_core),
        .enable     (~read_phase & cand_valid),
        .test_enable(scan_en),
        .gclk       (l1_clk)
    );

    always_ff @(posedge l1_clk) begin
        l1_record <= cand_record;
        l1_bucket <= cand_bucket;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l1_valid <= 1'b0;
            l1_drain <= 1'b0;
            l1_tag   <= 1'b0;
        end else begin
            l1_valid <= issue;
            l1_drain <= ~cand_record_valid;
            l1_tag   <= cand_tag | drain_accept;
        end
    end

    // L2: bank output into the read register of its bank
    clk_gate u_l2_gate (
        .clk        (clk_core),
        .enable     (read_phase & l1_valid),
        .test_enable(scan_en),
        .gclk       (l2_clk)
    );

    always_ff @(posedge l2_clk) begin
        l2_record <= l1_record;
        l2_bucket <= l1_bucket;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l2_valid <= 1'b0;
            l2_drain <= 1'b0;
            l2_tag   <= 1'b0;
        end else begin
            l2_valid <= l1_valid & ~squash;
            l2_drain <= l1_drain;
            l2_tag   <= l1_tag | drain_accept;
        end
    end

    clk_gate u_read0_gate (
        .clk        (clk_core),
        .enable     (l2_valid & ~l2_bucket[8]),
        .test_enable(scan_en),
        .gclk       (read0_clk)
    );

    always_ff @(posedge read0_clk) begin
        read_line0 <= bank0_rdata;
    end

    clk_gate u_read1_gate (
        .clk        (clk_core),
        .enable     (l2_valid & l2_bucket[8]),
        .test_enable(scan_en),
        .gclk       (read1_clk)
    );

    always_ff @(posedge read1_clk) begin
        read_line1 <= bank1_rdata;
    end

    // L3 registers, with the forwarding and kept-chain matches found in L2
    clk_gate u_l3_gate (
        .clk        (clk_core),
        .enable     (l2_valid),
        .test_enable(scan_en),
        .gclk       (l3_clk)
    );

    always_ff @(posedge l3_clk) begin
        l3_record <= l2_record;
        l3_bucket <= l2_bucket;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l3_valid   <= 1'b0;
            l3_drain   <= 1'b0;
            l3_tag     <= 1'b0;
            l3_forward <= 1'b0;
            l3_keep    <= 2'b00;
        end else begin
            l3_valid   <= l2_valid;
            l3_drain   <= l2_drain;
            l3_tag     <= l2_tag | drain_accept;
            l3_forward <= l4_valid & (l4_bucket == l2_bucket);
            l3_keep[0] <= slot_cache[0] & (slot_bucket[0] == l2_bucket);
            l3_keep[1] <= slot_cache[1] & (slot_bucket[1] == l2_bucket);
        end
    end

    // L3: compare, forwarding select and merge into the write register
    assign l3_line       = l3_forward ? write_line : (l3_bucket[8] ? read_line1 : read_line0);
    assign l3_tag_match  = (l3_line[62:39] == l3_record[39:16]);
    assign l3_need_slot  = l3_valid & l3_line[63] & (l3_drain | ~l3_tag_match);
    assign l3_writes     = l3_valid & ~l3_drain & (~l3_line[63] | l3_tag_match);
    assign l3_count      = (l3_line[22:15] == 8'hff) ? 8'hff : (l3_line[22:15] + 8'd1);
    assign l3_merge_line = {l3_line[63:39], l3_line[38:23] | l3_record[15:0], l3_count, l3_line[14:0]};
    assign l3_new_line   = {1'b1, l3_record, 8'd1, 15'd0};
    assign squash        = l3_need_slot & l1_valid;

    // Slot choice: the slot that keeps this bucket's chain, else an idle
    // slot without a kept chain, else the idle slot taken less recently
    assign slot_keep[0] = l3_keep[0] & slot_cache[0] & ~slot_active[0];
    assign slot_keep[1] = l3_keep[1] & slot_cache[1] & ~slot_active[1];

    always_comb begin
        if (slot_keep[0]) begin
            take_slot1 = 1'b0;
        end else if (slot_keep[1]) begin
            take_slot1 = 1'b1;
        end else if (slot_active[0]) begin
            take_slot1 = 1'b1;
        end else if (slot_active[1]) begin
            take_slot1 = 1'b0;
        end else if (slot_cache[0] != slot_cache[1]) begin
            take_slot1 = slot_cache[0];
        end else begin
            take_slot1 = slot_lru;
        end
    end

    assign slot_take[0]    = l3_need_slot & ~take_slot1;
    assign slot_take[1]    = l3_need_slot & take_slot1;
    assign slot_capture[0] = l3_valid & ~slot_active[0];
    assign slot_capture[1] = l3_valid & ~slot_active[1];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_lru <= 1'b0;
        end else if (l3_need_slot) begin
            slot_lru <= ~take_slot1;
        end
    end

    // L4: write register
    clk_gate u_write_gate (
        .clk        (clk_core),
        .enable     (l3_valid),
        .test_enable(scan_en),
        .gclk       (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_line <= l3_line[63] ? l3_merge_line : l3_new_line;
        l4_bucket  <= l3_bucket;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l4_valid <= 1'b0;
        end else begin
            l4_valid <= l3_writes;
        end
    end

    // Walk slots
    for (genvar i = 0; i < 2; i++) begin : g_slot
        chan_slot u_slot (
            .clk_core          (clk_core),
            .core_rst_n        (core_rst_n),
            .scan_en           (scan_en),
            .capture           (slot_capture[i]),
            .take              (slot_take[i]),
            .take_keep         (slot_keep[i]),
            .take_drain        (l3_drain),
            .take_tag          (l3_tag | drain_accept),
            .take_record       (l3_record),
            .take_bucket       (l3_bucket),
            .take_line         (l3_line),
            .tag_set           (drain_accept),
            .cache_drop        (cache_drop),
            .chain_limit       (cfg_chain_limit),
            .pool_empty        (pool_empty_seen),
            .req_pending       (slot_req_pending[i]),
            .req_valid         (slot_req_valid[i]),
            .req_op            (slot_req_op[i]),
            .req_addr          (slot_req_addr[i]),
            .req_data          (slot_req_data[i]),
            .req_ready         (slot_req_ready[i]),
            .rsp_valid         (slot_rsp_valid[i]),
            .rsp_data          (port_rsp_data),
            .bucket_write_valid(slot_bw_valid[i]),
            .bucket_write_data (slot_bw_data[i]),
            .bucket_write_grant(slot_bw_grant[i]),
            .active            (slot_active[i]),
            .bucket            (slot_bucket[i]),
            .cache_valid       (slot_cache[i]),
            .holds_record      (slot_record[i]),
            .tag               (slot_tag[i]),
            .draining          (slot_draining[i]),
            .finish_record     (slot_finish[i])
        );
    end

    // Pool request arbitration, round robin between the slots
    // The choice is made on the slots' pending requests, which come from
    // registers, so a slot sees whether its request leaves without waiting
    // for the other slot's compare. A slot that was chosen but finds no READ
    // to send after its compare leaves the cycle unused.
    logic       port_priority;
    logic       port_pick1;
    logic       port_send;
    logic [3:0] owner;
    logic [1:0] owner_write;
    logic [1:0] owner_read;
    logic       owner_push;
    logic       owner_head;

    assign port_pick1        = slot_req_pending[1] & (~slot_req_pending[0] | port_priority);
    assign port_req_valid    = port_pick1 ? slot_req_valid[1] : slot_req_valid[0];
    assign port_req_op       = port_pick1 ? slot_req_op[1] : slot_req_op[0];
    assign port_req_addr     = port_pick1 ? slot_req_addr[1] : slot_req_addr[0];
    assign port_req_data     = port_pick1 ? slot_req_data[1] : slot_req_data[0];
    assign port_send         = port_req_valid & port_req_ready;
    assign slot_req_ready[0] = port_req_ready & ~port_pick1;
    assign slot_req_ready[1] = port_req_ready & port_pick1;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_priority <= 1'b0;
        end else if (port_send) begin
            port_priority <= ~port_pick1;
        end
    end

    // Owners of the outstanding READ and APPEND responses, in request order
    assign owner_push        = port_send & ((port_req_op == OP_READ) | (port_req_op == OP_APPEND));
    assign owner_head        = owner[owner_read];
    assign slot_rsp_valid[0] = port_rsp_valid & ~owner_head;
    assign slot_rsp_valid[1] = port_rsp_valid & owner_head;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            owner       <= 4'd0;
            owner_write <= 2'd0;
            owner_read  <= 2'd0;
        end else begin
            if (owner_push) begin
                owner[owner_write] <= port_pick1;
                owner_write        <= owner_write + 2'd1;
            end
            if (port_rsp_valid) begin
                owner_read <= owner_read + 2'd1;
            end
        end
    end

    // Bank access
    // Read cycles carry the L1 read. In write cycles the L4 write goes
    // first, and a slot's bucket write takes the cycle if its bank is free.
    logic l4_bank0;
    logic l4_bank1;
    logic slot0_bank0;
    logic slot0_bank1;
    logic slot1_bank0;
    logic slot1_bank1;

    assign l4_bank0    = l4_valid & ~l4_bucket[8];
    assign l4_bank1    = l4_valid & l4_bucket[8];
    assign slot0_bank0 = ~read_phase & slot_bw_valid[0] & ~slot_bucket[0][8] & ~l4_bank0;
    assign slot0_bank1 = ~read_phase & slot_bw_valid[0] & slot_bucket[0][8] & ~l4_bank1;
    assign slot1_bank0 = ~read_phase & slot_bw_valid[1] & ~slot_bucket[1][8] & ~l4_bank0 & ~slot0_bank0;
    assign slot1_bank1 = ~read_phase & slot_bw_valid[1] & slot_bucket[1][8] & ~l4_bank1 & ~slot0_bank1;

    assign slot_bw_grant[0] = slot0_bank0 | slot0_bank1;
    assign slot_bw_grant[1] = slot1_bank0 | slot1_bank1;

    always_comb begin
        bank0_enable = clearing | (read_phase & l1_valid & ~l1_bucket[8]) | l4_bank0 | slot0_bank0 | slot1_bank0;
        bank0_write  = clearing | ~read_phase;
        bank1_enable = clearing | (read_phase & l1_valid & l1_bucket[8]) | l4_bank1 | slot0_bank1 | slot1_bank1;
        bank1_write  = clearing | ~read_phase;

        if (clearing) begin
            bank0_addr  = clear_addr;
            bank0_wdata = 64'd0;
        end else if (read_phase) begin
            bank0_addr  = l1_bucket[7:0];
            bank0_wdata = write_line;
        end else if (l4_bank0) begin
            bank0_addr  = l4_bucket[7:0];
            bank0_wdata = write_line;
        end else if (slot0_bank0) begin
            bank0_addr  = slot_bucket[0][7:0];
            bank0_wdata = slot_bw_data[0];
        end else begin
            bank0_addr  = slot_bucket[1][7:0];
            bank0_wdata = slot_bw_data[1];
        end

        if (clearing) begin
            bank1_addr  = clear_addr;
            bank1_wdata = 64'd0;
        end else if (read_phase) begin
            bank1_addr  = l1_bucket[7:0];
            bank1_wdata = write_line;
        end else if (l4_bank1) begin
            bank1_addr  = l4_bucket[7:0];
            bank1_wdata = write_line;
        end else if (slot0_bank1) begin
            bank1_addr  = slot_bucket[0][7:0];
            bank1_wdata = slot_bw_data[0];
        end else begin
            bank1_addr  = slot_bucket[1][7:0];
            bank1_wdata = slot_bw_data[1];
        end
    end

    // Drain
    // Records received before the command are tagged: those held in the
    // lookup at once, and the next queue_count records popped. The bucket
    // walk starts when no tagged record is left.
    logic any_tag;
    logic walk_finished;
    logic settle_seen;

    assign drain_accept  = drain_start & (drain_state == DRAIN_IDLE);
    assign drain_walking = (drain_state == DRAIN_WALK);
    assign any_tag       = (head_valid & head_tag) | (replay_valid & replay_tag) | (l1_valid & ~l1_drain & l1_tag) | (l2_valid & ~l2_drain & l2_tag) | (l3_valid & ~l3_drain & l3_tag) | (slot_record[0] & slot_tag[0]) | (slot_record[1] & slot_tag[1]);
    assign walk_finished = drain_pointer[9] & ~drain_inflight & ~slot_draining[0] & ~slot_draining[1];
    assign cache_drop    = (drain_state == DRAIN_OLD) & (old_in_queue == 6'd0) & ~any_tag & clear_done;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drain_state    <= DRAIN_IDLE;
            drain_done     <= 1'b0;
            old_in_queue   <= 6'd0;
            drain_pointer  <= 10'd0;
            drain_inflight <= 1'b0;
            settle_seen    <= 1'b0;
        end else begin
            if (drain_accept) begin
                old_in_queue <= queue_count - 6'(queue_pop);
            end else if (queue_pop & (old_in_queue != 6'd0)) begin
                old_in_queue <= old_in_queue - 6'd1;
            end

            if (issue & ~cand_record_valid) begin
                drain_inflight <= 1'b1;
            end else if ((l3_valid & l3_drain) | (squash & l1_drain)) begin
                drain_inflight <= 1'b0;
            end

            if (cache_drop) begin
                drain_pointer <= 10'd0;
            end else if (l3_valid & l3_drain) begin
                drain_pointer <= drain_pointer + 10'd1;
            end

            // The last credit and spill_busy come back through different
            // registers in the top, so both must hold for two cycles.
            settle_seen <= (drain_state == DRAIN_SETTLE) & port_credits_full & ~spill_busy_seen;

            case (drain_state)
                DRAIN_IDLE: begin
                    if (drain_accept) begin
                        drain_state <= DRAIN_OLD;
                        drain_done  <= 1'b0;
                    end
                end
                DRAIN_OLD: begin
                    if (cache_drop) begin
                        drain_state <= DRAIN_WALK;
                    end
                end
                DRAIN_WALK: begin
                    if (walk_finished) begin
                        drain_state <= DRAIN_SETTLE;
                    end
                end
                default: begin
                    if (settle_seen & port_credits_full & ~spill_busy_seen) begin
                        drain_state <= DRAIN_IDLE;
                        drain_done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Status
    logic [2:0] processed_pending;
    logic [2:0] processed_total;

    assign processed_total = processed_pending + 3'(l3_writes) + 3'(slot_finish[0]) + 3'(slot_finish[1]);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            processed_pending <= 3'd0;
            ev_processed      <= 1'b0;
            busy              <= 1'b0;
        end else begin
            processed_pending <= processed_total - 3'(processed_total != 3'd0);
            ev_processed      <= (processed_total != 3'd0);
            busy              <= head_valid | replay_valid | (l1_valid & ~l1_drain) | (l2_valid & ~l2_drain) | (l3_valid & ~l3_drain) | slot_record[0] | slot_record[1];
        end
    end

endmodule
