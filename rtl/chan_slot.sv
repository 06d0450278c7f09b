// Walk slot of the lookup. It takes a record (or one bucket of a drain) from
// L3 together with the bucket line, walks the chain's pool lines over the
// pool port, and finishes with a merge, an append or an eviction, plus a
// bucket line write in a free write cycle. The slot keeps the chain's pool
// lines and addresses afterwards, so a later record for the same bucket
// compares against them at once instead of reading the pool again.
module chan_slot (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // entry from L3
    input  logic        capture,
    input  logic        take,
    input  logic        take_keep,
    input  logic        take_drain,
    input  logic        take_tag,
    input  logic [39:0] take_record,
    input  logic [8:0]  take_bucket,
    input  logic [63:0] take_line,

    // control
    input  logic        tag_set,
    input  logic        cache_drop,
    input  logic [1:0]  chain_limit,
    input  logic        pool_empty,

    // pool requests
    output logic        req_pending,
    output logic        req_valid,
    output logic [2:0]  req_op,
    output logic [9:0]  req_addr,
    output logic [63:0] req_data,
    input  logic        req_ready,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_data,

    // bucket line write
    output logic        bucket_write_valid,
    output logic [63:0] bucket_write_data,
    input  logic        bucket_write_grant,

    // status
    output logic        active,
    output logic [8:0]  bucket,
    output logic        cache_valid,
    output logic        holds_record,
    output logic        tag,
    output logic        draining,
    output logic        finish_record
);

    localparam logic [2:0] OP_READ        = 3'd0;
    localparam logic [2:0] OP_WRITE_LINK  = 3'd1;
    localparam logic [2:0] OP_WRITE_MERGE = 3'd2;
    localparam logic [2:0] OP_WRITE_LINE  = 3'd3;
    localparam logic [2:0] OP_APPEND      = 3'd4;
    localparam logic [2:0] OP_EVICT       = 3'd5;
    localparam logic [2:0] OP_FREE        = 3'd6;

    typedef enum logic [3:0] {
        IDLE,
        CHECK,
        READ,
        WAIT,
        MERGE,
        APPEND,
        APPEND_WAIT,
        EVICT,
        LINE,
        LINK,
        DRAIN_EVICT,
        DRAIN_FREE,
        DRAIN_NEXT,
        FINISH
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        drain;
    logic [39:0] record;
    logic [63:0] head;
    logic [63:0] head_next;
    logic        head_load;
    logic [63:0] line      [3];
    logic [9:0]  addr      [3];
    logic [63:0] line_next [3];
    logic [9:0]  addr_next [3];
    logic [2:0]  line_load;
    logic [1:0]  known;
    logic [1:0]  known_next;
    logic [1:0]  hit_index;
    logic [1:0]  hit_index_next;
    logic [1:0]  reason;
    logic [1:0]  reason_next;
    logic [1:0]  cursor;
    logic [1:0]  cursor_next;
    logic [9:0]  read_addr;
    logic [9:0]  read_addr_next;
    logic        bucket_pending;
    logic        bucket_set;
    logic        done;

    logic [63:0] record_line;
    logic [2:0]  cache_hit;
    logic        any_cache_hit;
    logic [1:0]  cache_hit_index;
    logic [63:0] last_line;
    logic [63:0] cursor_line;
    logic        rsp_hit;
    logic [1:0]  known_plus;
    logic [63:0] merge_line;
    logic [7:0]  merge_count;

    logic        record_clk;
    logic        head_clk;
    logic [2:0]  line_clk;

    // Record as a new line
    assign record_line = {1'b1, record, 8'd1, 15'd0};

    // Compares
    for (genvar i = 0; i < 3; i++) begin : g_cache_hit
        assign cache_hit[i] = (2'(i) < known) & (line[i][62:39] == record[39:16]);
    end

    assign any_cache_hit   = |cache_hit;
    assign cache_hit_index = cache_hit[0] ? 2'd0 : (cache_hit[1] ? 2'd1 : 2'd2);
    assign last_line       = (known == 2'd0) ? head : line[known - 2'd1];
    assign cursor_line     = (cursor == 2'd0) ? head : line[cursor - 2'd1];
    assign rsp_hit         = rsp_data[63] & (rsp_data[62:39] == record[39:16]);
    assign known_plus      = known + 2'd1;

    // Merge of the hit line
    assign merge_count = (line[hit_index][22:15] == 8'hff) ? 8'hff : (line[hit_index][22:15] + 8'd1);
    assign merge_line  = {line[hit_index][63:39], line[hit_index][38:23] | record[15:0], merge_count, line[hit_index][14:0]};

    // Walk state machine
    always_comb begin
        state_next     = state;
        done           = 1'b0;
        req_valid      = 1'b0;
        req_op         = OP_READ;
        req_addr       = read_addr;
        req_data       = record_line;
        head_next      = head;
        head_load      = 1'b0;
        known_next     = known;
        hit_index_next = hit_index;
        reason_next    = reason;
        cursor_next    = cursor;
        read_addr_next = read_addr;
        bucket_set     = 1'b0;
        line_load      = 3'b000;
        for (int i = 0; i < 3; i++) begin
            line_next[i] = line[i];
            addr_next[i] = addr[i];
        end

        case (state)
            IDLE: begin
                if (take) begin
                    known_next  = take_keep ? known : 2'd0;
                    cursor_next = 2'd0;
                    if (take_drain) begin
                        state_next = DRAIN_EVICT;
                    end else begin
                        state_next = CHECK;
                    end
                end
            end

            // Kept lines are compared at once, then the walk reads on
            CHECK: begin
                if (any_cache_hit) begin
                    hit_index_next = cache_hit_index;
                    state_next     = MERGE;
                end else if (last_line[14] & (known != 2'd3)) begin
                    req_valid      = 1'b1;
                    req_op         = OP_READ;
                    req_addr       = last_line[13:4];
                    read_addr_next = last_line[13:4];
                    if (req_ready) begin
                        state_next = WAIT;
                    end else begin
                        state_next = READ;
                    end
                end else if ((known < chain_limit) & ~pool_empty) begin
                    state_next = APPEND;
                end else begin
                    reason_next = (known < chain_limit) ? 2'd1 : 2'd0;
                    state_next  = EVICT;
                end
            end

            READ: begin
                req_valid = 1'b1;
                req_op    = OP_READ;
                req_addr  = read_addr;
                if (req_ready) begin
                    state_next = WAIT;
                end
            end

            // The response is compared in its own cycle, and on a miss
            // with a link the next READ leaves in the same cycle.
            WAIT: begin
                if (rsp_valid) begin
                    line_next[known] = rsp_data;
                    addr_next[known] = read_addr;
                    line_load[known] = 1'b1;
                    known_next       = known_plus;
                    if (drain) begin
                        cursor_next = cursor + 2'd1;
                        state_next  = DRAIN_EVICT;
                    end else if (rsp_hit) begin
                        hit_index_next = known;
                        state_next     = MERGE;
                    end else if (rsp_data[14] & (known_plus != 2'd3)) begin
                        req_valid      = 1'b1;
                        req_op         = OP_READ;
                        req_addr       = rsp_data[13:4];
                        read_addr_next = rsp_data[13:4];
                        if (req_ready) begin
                            state_next = WAIT;
                        end else begin
                            state_next = READ;
                        end
                    end else if ((known_plus < chain_limit) & ~pool_empty) begin
                        state_next = APPEND;
                    end else begin
                        reason_next = (known_plus < chain_limit) ? 2'd1 : 2'd0;
                        state_next  = EVICT;
                    end
                end
            end

            MERGE: begin
                req_valid = 1'b1;
                req_op    = OP_WRITE_MERGE;
                req_addr  = addr[hit_index];
                req_data  = merge_line;
                if (req_ready) begin
                    line_next[hit_index] = merge_line;
                    line_load[hit_index] = 1'b1;
                    done                 = 1'b1;
                end
            end

            APPEND: begin
                req_valid = 1'b1;
                req_op    = OP_APPEND;
                req_data  = record_line;
                if (req_ready) begin
                    state_next = APPEND_WAIT;
                end
            end

            // The new line is the tail; link the old tail to it
            APPEND_WAIT: begin
                if (rsp_valid) begin
                    if (rsp_data[10]) begin
                        reason_next = 2'd1;
                        state_next  = EVICT;
                    end else begin
                        line_next[known] = record_line;
                        addr_next[known] = rsp_data[9:0];
                        line_load[known] = 1'b1;
                        known_next       = known_plus;
                        if (known == 2'd0) begin
                            head_next  = {head[63:15], 1'b1, rsp_data[9:0], 4'd0};
                            head_load  = 1'b1;
                            bucket_set = 1'b1;
                            done       = 1'b1;
                        end else begin
                            line_next[known - 2'd1] = {line[known - 2'd1][63:15], 1'b1, rsp_data[9:0], 4'd0};
                            line_load[known - 2'd1] = 1'b1;
                            state_next              = LINK;
                        end
                    end
                end
            end

            // Head to the spill unit. The second line moves into the bucket
            // line and its pool line takes the record as the new tail.
            EVICT: begin
                req_valid = 1'b1;
                req_op    = OP_EVICT;
                req_data  = {head[63:4], 2'b00, reason};
                if (req_ready) begin
                    head_load  = 1'b1;
                    bucket_set = 1'b1;
                    if (known == 2'd0) begin
                        head_next = record_line;
                        done      = 1'b1;
                    end else if (known == 2'd1) begin
                        head_next    = {line[0][63:15], 1'b1, addr[0], 4'd0};
                        line_next[0] = record_line;
                        line_load[0] = 1'b1;
                        state_next   = LINE;
                    end else begin
                        head_next = line[0];
                        for (int i = 0; i < 2; i++) begin
                            if (2'(i) < known - 2'd1) begin
                                line_next[i] = line[i+1];
                                addr_next[i] = addr[i+1];
                                line_load[i] = 1'b1;
                            end
                        end
                        line_next[known - 2'd2] = {line[known - 2'd1][63:15], 1'b1, addr[0], 4'd0};
                        line_next[known - 2'd1] = record_line;
                        addr_next[known - 2'd1] = addr[0];
                        line_load[known - 2'd1] = 1'b1;
                        state_next              = LINE;
                    end
                end
            end

            LINE: begin
                req_valid = 1'b1;
                req_op    = OP_WRITE_LINE;
                req_addr  = addr[known - 2'd1];
                req_data  = line[known - 2'd1];
                if (req_ready) begin
                    if (known == 2'd1) begin
                        done = 1'b1;
                    end else begin
                        state_next = LINK;
                    end
                end
            end

            LINK: begin
                req_valid = 1'b1;
                req_op    = OP_WRITE_LINK;
                req_addr  = addr[known - 2'd2];
                req_data  = line[known - 2'd2];
                if (req_ready) begin
                    done = 1'b1;
                end
            end

            // Drain: spill the line at the cursor, free it if it is a pool line
            DRAIN_EVICT: begin
                req_valid = 1'b1;
                req_op    = OP_EVICT;
                req_data  = {cursor_line[63:4], 2'b00, 2'd2};
                if (req_ready & (cursor == 2'd0)) begin
                    state_next = DRAIN_NEXT;
                end else if (req_ready) begin
                    state_next = DRAIN_FREE;
                end
            end

            DRAIN_FREE: begin
                req_valid = 1'b1;
                req_op    = OP_FREE;
                req_addr  = addr[cursor - 2'd1];
                if (req_ready) begin
                    state_next = DRAIN_NEXT;
                end
            end

            DRAIN_NEXT: begin
                if (cursor_line[14] & (cursor != 2'd3)) begin
                    if (cursor < known) begin
                        cursor_next = cursor + 2'd1;
                        state_next  = DRAIN_EVICT;
                    end else begin
                        read_addr_next = cursor_line[13:4];
                        state_next     = READ;
                    end
                end else begin
                    head_next  = 64'd0;
                    head_load  = 1'b1;
                    bucket_set = 1'b1;
                    done       = 1'b1;
                end
            end

            FINISH: begin
                if (~bucket_pending | bucket_write_grant) begin
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        if (done & (bucket_set | (bucket_pending & ~bucket_write_grant))) begin
            state_next = FINISH;
        end else if (done) begin
            state_next = IDLE;
        end
    end

    // State
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state          <= IDLE;
            drain          <= 1'b0;
            tag            <= 1'b0;
            known          <= 2'd0;
            hit_index      <= 2'd0;
            reason         <= 2'd0;
            cursor         <= 2'd0;
            read_addr      <= 10'd0;
            bucket_pending <= 1'b0;
            bucket         <= 9'd0;
            cache_valid    <= 1'b0;
            finish_record  <= 1'b0;
        end else begin
            finish_record  <= active & ~drain & (state_next == IDLE);
            state          <= state_next;
            known          <= known_next;
            hit_index      <= hit_index_next;
            reason         <= reason_next;
            cursor         <= cursor_next;
            read_addr      <= read_addr_next;
            bucket_pending <= bucket_set | (bucket_pending & ~bucket_write_grant);
            if (take & ~active) begin
                drain       <= take_drain;
                tag         <= take_tag;
                bucket      <= take_bucket;
                cache_valid <= ~take_drain & ~cache_drop;
            end else begin
                tag         <= tag | tag_set;
                cache_valid <= cache_valid & ~cache_drop;
            end
        end
    end

    // Record and bucket line
    // Both are copied from L3 whenever the slot is idle, which keeps the
    // L3 compare out of their enables.
    clk_gate u_record_gate (
        .clk        (clk_core),
        .enable     (capture),
        .test_enable(scan_en),
        .gclk       (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record <= take_record;
    end

    clk_gate u_head_gate (
        .clk        (clk_core),
        .enable     (capture | head_load),
        .test_enable(scan_en),
        .gclk       (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= active ? head_next : take_line;
    end

    // Kept pool lines
    for (genvar i = 0; i < 3; i++) begin : g_line
        clk_gate u_line_gate (
            .clk        (clk_core),
            .enable     (line_load[i]),
            .test_enable(scan_en),
            .gclk       (line_clk[i])
        );

        logic [63:0] stored_line;
        logic [9:0]  stored_addr;

        always_ff @(posedge line_clk[i]) begin
            stored_line <= line_next[i];
            stored_addr <= addr_next[i];
        end

        assign line[i] = stored_line;
        assign addr[i] = stored_addr;
    end

    // A request may leave in this cycle. This depends on registers only, so
    // the arbiter's choice never waits for a compare.
    always_comb begin
        case (state)
            CHECK, READ, MERGE, APPEND, EVICT, LINE, LINK, DRAIN_EVICT, DRAIN_FREE: req_pending = 1'b1;
            WAIT: req_pending = rsp_valid;
            default: req_pending = 1'b0;
        endcase
    end

    // Status
    assign active             = (state != IDLE);
    assign holds_record       = active & ~drain;
    assign draining           = active & drain;
    assign bucket_write_valid = bucket_pending;
    assign bucket_write_data  = head;

endmodule
