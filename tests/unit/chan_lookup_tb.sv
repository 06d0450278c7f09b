// Unit testbench of chan_lookup and chan_port with a behavioural pool
`timescale 1ns / 1ps

module chan_lookup_tb;

    localparam logic [2:0] OP_READ        = 3'd0;
    localparam logic [2:0] OP_WRITE_LINK  = 3'd1;
    localparam logic [2:0] OP_WRITE_MERGE = 3'd2;
    localparam logic [2:0] OP_WRITE_LINE  = 3'd3;
    localparam logic [2:0] OP_APPEND      = 3'd4;
    localparam logic [2:0] OP_EVICT       = 3'd5;
    localparam logic [2:0] OP_FREE        = 3'd6;

    // Clock and reset
    logic clk_core = 1'b0;
    logic core_rst_n = 1'b0;

    always #3.57 clk_core = ~clk_core;

    // Stimulus driven into the design
    logic        queue_valid = 1'b0;
    logic [39:0] queue_record = 40'd0;
    logic [5:0]  queue_count = 6'd0;
    logic [15:0] cfg_seed = 16'hffff;
    logic [1:0]  cfg_chain_limit = 2'd3;
    logic        drain_start = 1'b0;
    logic        req_credit = 1'b0;
    logic        rsp_valid = 1'b0;
    logic [63:0] rsp_data = 64'd0;
    logic        pool_empty = 1'b0;
    logic        spill_busy = 1'b0;

    // Design outputs and internal nets
    logic        queue_pop;
    logic        busy;
    logic        ev_processed;
    logic        drain_done;
    logic        clear_done;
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
    logic        req_valid;
    logic [2:0]  req_op;
    logic [9:0]  req_addr;
    logic [63:0] req_data;

    chan_lookup u_lookup (
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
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

    chan_port u_port (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .scan_en         (1'b0),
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

    // Reference hash, written bit-serially and independently of chan_hash
    function automatic logic [15:0] crc_bits(logic [15:0] init, logic [71:0] data, int width);
        logic [15:0] crc;
        logic        feedback;
        crc = init;
        for (int k = width - 1; k >= 0; k--) begin
            feedback = crc[15] ^ data[k];
            crc = {crc[14:0], 1'b0};
            if (feedback) begin
                crc = crc ^ 16'h1021;
            end
        end
        return crc;
    endfunction

    function automatic int ref_bucket(logic [15:0] seed, logic [23:0] key);
        logic [15:0] crc;
        crc = crc_bits(seed, {48'd0, key}, 24);
        return int'(crc[8:0] ^ {2'b00, crc[15:9]});
    endfunction

    // Bench state
    int cycle = 0;
    int clear_cycles = 0;
    int last_read_sent = 0;
    int last_response_seen = 0;
    int drain_owed = 0;
    int popped_count = 0;
    int finished_count = 0;
    int drain_walks = 0;
    int last_drain_pointer = 0;
    int errors = 0;
    int processed_count = 0;
    int xorshift = 32'h1234_5678;

    function automatic int unsigned random32();
        xorshift = xorshift ^ (xorshift << 13);
        xorshift = xorshift ^ (xorshift >>> 17);
        xorshift = xorshift ^ (xorshift << 5);
        return xorshift;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // Queue model: records with an arrival cycle
    typedef struct {
        logic [39:0] record;
        int          arrival;
    } queued_t;

    queued_t queue_q [$];

    // Pool model
    typedef struct {
        logic [2:0]  op;
        logic [9:0]  addr;
        logic [63:0] data;
        int          arrival;
    } pool_req_t;

    typedef struct {
        int          due;
        logic [63:0] data;
    } pool_rsp_t;

    pool_req_t   pool_buffer [$];
    pool_rsp_t   pool_rsp_q [$];
    logic [63:0] pool_mem [1024];
    bit          pool_alloc [1024];
    int          free_q [$];
    int          fresh = 0;
    int          pool_capacity = 1024;
    int          pool_in_use = 0;
    int          pool_stall_pct = 0;
    int          evict_stall_pct = 0;
    bit          evict_hold = 1'b0;
    int          evict_interval = 0;
    int          last_evict_cycle = -1000;
    bit          pool_empty_blind = 1'b0;
    int          append_denied = 0;
    int          spill_until = 0;
    int          spill_line_cycles = 0;
    int          evict_count [4];
    int          request_count [8];

    // Reference model of the chains, checked as the pool sees requests
    typedef struct {
        logic [23:0] key;
        logic [15:0] mask;
        int          count;
    } model_line_t;

    typedef struct {
        int          kind;
        logic [63:0] data;
    } model_event_t;

    localparam int EV_APPEND_OK     = 0;
    localparam int EV_APPEND_DENIED = 1;
    localparam int EV_EVICT         = 2;

    model_line_t  chain_model [512][$];
    logic [39:0]  pending [512][$];
    model_event_t events [512][$];
    bit           exact_model = 1'b1;
    int           model_limit = 3;
    int           max_limit = 3;
    int           last_drain_bucket = -1;
    bit           drain_open [int];

    // Conservation per address
    int          sent_count [int];
    logic [15:0] sent_mask [int];
    int          spilled_count [int];
    logic [15:0] spilled_mask [int];
    int          spilled_lines = 0;

    // Address tables for the working seed. Bench addresses use rows 0 to 31,
    // so every bucket is a table look-up.
    int bucket_keys [512][$];
    int key_bucket [32768];

    function automatic void build_tables();
        for (int b = 0; b < 512; b++) begin
            bucket_keys[b].delete();
        end
        for (int key = 0; key < 32768; key++) begin
            key_bucket[key] = ref_bucket(cfg_seed, 24'(key));
            bucket_keys[key_bucket[key]].push_back(key);
        end
    endfunction

    function automatic int bucket_of(logic [23:0] key);
        if (key >= 24'd32768) begin
            fail($sformatf("bench address %h outside the table", key));
            return 0;
        end
        return key_bucket[int'(key)];
    endfunction

    // Reference model
    function automatic model_line_t new_line(logic [39:0] record);
        model_line_t line;
        line.key   = record[39:16];
        line.mask  = record[15:0];
        line.count = 1;
        return line;
    endfunction

    function automatic bit line_equal(model_line_t expected, logic [63:0] line);
        return line[63] && (line[62:39] == expected.key) && (line[38:23] == expected.mask) && (int'(line[22:15]) == expected.count);
    endfunction

    function automatic string show(logic [63:0] line);
        return $sformatf("v%0d row %0d col %0d mask %h count %0d link %0d/%0d", line[63], line[62:49], line[48:39], line[38:23], line[22:15], line[14], line[13:4]);
    endfunction

    function automatic string show_model(model_line_t line);
        return $sformatf("row %0d col %0d mask %h count %0d", line.key[23:10], line.key[9:0], line.mask, line.count);
    endfunction

    // Runs the records of one bucket as far as the observed pool events allow
    function automatic void model_advance(int b, bit flush);
        while (pending[b].size() > 0) begin
            logic [39:0] record;
            int          hit;
            record = pending[b][0];
            hit = -1;
            for (int i = 0; i < chain_model[b].size(); i++) begin
                if (chain_model[b][i].key == record[39:16]) begin
                    hit = i;
                end
            end
            if (hit >= 0) begin
                chain_model[b][hit].mask |= record[15:0];
                if (chain_model[b][hit].count < 255) begin
                    chain_model[b][hit].count++;
                end
                void'(pending[b].pop_front());
                continue;
            end
            if (chain_model[b].size() == 0) begin
                chain_model[b].push_back(new_line(record));
                void'(pending[b].pop_front());
                continue;
            end
            if (events[b].size() == 0) begin
                if (flush) begin
                    fail($sformatf("bucket %0d: record row %0d col %0d needs a pool action that never came", b, record[39:26], record[25:16]));
                    void'(pending[b].pop_front());
                    continue;
                end
                break;
            end
            if (chain_model[b].size() >= model_limit + 1) begin
                model_event_t event_now;
                event_now = events[b].pop_front();
                if (event_now.kind != EV_EVICT || event_now.data[1:0] != 2'd0) begin
                    fail($sformatf("bucket %0d: full chain needs EVICT reason 0, got kind %0d reason %0d", b, event_now.kind, event_now.data[1:0]));
                end else if (!line_equal(chain_model[b][0], event_now.data)) begin
                    fail($sformatf("bucket %0d: evicted %s, oldest is %s", b, show(event_now.data), show_model(chain_model[b][0])));
                end
                void'(chain_model[b].pop_front());
                chain_model[b].push_back(new_line(record));
                void'(pending[b].pop_front());
                continue;
            end
            begin
                model_event_t event_now;
                event_now = events[b][0];
                if (event_now.kind == EV_APPEND_OK) begin
                    if (event_now.data[62:39] != record[39:16]) begin
                        fail($sformatf("bucket %0d: APPEND of %s for record row %0d col %0d", b, show(event_now.data), record[39:26], record[25:16]));
                    end
                    void'(events[b].pop_front());
                    chain_model[b].push_back(new_line(record));
                    void'(pending[b].pop_front());
                end else begin
                    model_event_t evict_event;
                    if (event_now.kind == EV_APPEND_DENIED) begin
                        if (events[b].size() < 2) begin
                            if (flush) begin
                                fail($sformatf("bucket %0d: denied APPEND without an eviction", b));
                                void'(events[b].pop_front());
                            end
                            break;
                        end
                        void'(events[b].pop_front());
                    end
                    evict_event = events[b].pop_front();
                    if (evict_event.kind != EV_EVICT || evict_event.data[1:0] != 2'd1) begin
                        fail($sformatf("bucket %0d: short chain miss needs APPEND or EVICT reason 1, got kind %0d reason %0d", b, evict_event.kind, evict_event.data[1:0]));
                    end else if (!line_equal(chain_model[b][0], evict_event.data)) begin
                        fail($sformatf("bucket %0d: evicted %s, oldest is %s", b, show(evict_event.data), show_model(chain_model[b][0])));
                    end
                    void'(chain_model[b].pop_front());
                    chain_model[b].push_back(new_line(record));
                    void'(pending[b].pop_front());
                end
            end
        end
    endfunction

    function automatic void model_drain_line(int b, logic [63:0] data);
        model_advance(b, 1'b1);
        // Buckets start in order, and the two slots drain at most two at once
        if (!drain_open.exists(b)) begin
            if (b <= last_drain_bucket) begin
                fail($sformatf("drain started bucket %0d after bucket %0d", b, last_drain_bucket));
            end
            last_drain_bucket = b;
            drain_open[b] = 1'b1;
            if (drain_open.num() > 2) begin
                fail($sformatf("drain has %0d buckets open", drain_open.num()));
            end
        end
        if (chain_model[b].size() == 0) begin
            fail($sformatf("drain spilled %s from bucket %0d, which the model holds empty", show(data), b));
        end else begin
            if (!line_equal(chain_model[b][0], data)) begin
                fail($sformatf("drain of bucket %0d spilled %s, expected %s", b, show(data), show_model(chain_model[b][0])));
            end
            void'(chain_model[b].pop_front());
        end
        if (chain_model[b].size() == 0) begin
            drain_open.delete(b);
        end
    endfunction

    function automatic void model_event(int b, int kind, logic [63:0] data);
        model_event_t event_now;
        if (!exact_model) begin
            return;
        end
        if (kind == EV_EVICT && data[1:0] == 2'd2) begin
            model_drain_line(b, data);
            return;
        end
        event_now.kind = kind;
        event_now.data = data;
        events[b].push_back(event_now);
        model_advance(b, 1'b0);
    endfunction

    // Pool requests
    function automatic void pool_serve(pool_req_t request);
        int        a;
        int        b;
        pool_rsp_t response;
        a = int'(request.addr);
        b = bucket_of(request.data[62:39]);
        request_count[request.op]++;
        response.due = cycle + 1;
        case (request.op)
            OP_READ: begin
                if (!pool_alloc[a]) begin
                    fail($sformatf("READ of free pool line %0d", a));
                end
                response.data = pool_mem[a];
                pool_rsp_q.push_back(response);
            end
            OP_WRITE_LINK: begin
                if (!pool_alloc[a]) begin
                    fail($sformatf("WRITE_LINK to free pool line %0d", a));
                end
                pool_mem[a][14:4] = request.data[14:4];
            end
            OP_WRITE_MERGE: begin
                if (!pool_alloc[a]) begin
                    fail($sformatf("WRITE_MERGE to free pool line %0d", a));
                end
                pool_mem[a][38:15] = request.data[38:15];
            end
            OP_WRITE_LINE: begin
                if (!pool_alloc[a]) begin
                    fail($sformatf("WRITE_LINE to free pool line %0d", a));
                end
                if (!request.data[63] || request.data[3:0] != 4'd0) begin
                    fail($sformatf("WRITE_LINE of a bad line %s", show(request.data)));
                end
                pool_mem[a] = request.data;
            end
            OP_APPEND: begin
                if (!request.data[63] || request.data[14] || request.data[3:0] != 4'd0 || request.data[22:15] != 8'd1) begin
                    fail($sformatf("APPEND of a bad line %s", show(request.data)));
                end
                if (free_q.size() == 0 && fresh >= pool_capacity) begin
                    response.data = 64'd1 << 10;
                    append_denied++;
                    model_event(b, EV_APPEND_DENIED, request.data);
                end else begin
                    if (free_q.size() > 0) begin
                        a = free_q.pop_front();
                    end else begin
                        a = fresh;
                        fresh++;
                    end
                    if (pool_alloc[a]) begin
                        fail($sformatf("pool model handed out line %0d twice", a));
                    end
                    pool_alloc[a] = 1'b1;
                    pool_in_use++;
                    pool_mem[a] = request.data;
                    response.data = 64'(a);
                    model_event(b, EV_APPEND_OK, request.data);
                end
                pool_rsp_q.push_back(response);
            end
            OP_EVICT: begin
                int key;
                if (!request.data[63] || request.data[3:2] != 2'd0 || request.data[1:0] == 2'd3) begin
                    fail($sformatf("EVICT of a bad line %s", show(request.data)));
                end
                key = int'(request.data[62:39]);
                if (!spilled_count.exists(key)) begin
                    spilled_count[key] = 0;
                    spilled_mask[key] = 16'd0;
                end
                spilled_count[key] += int'(request.data[22:15]);
                spilled_mask[key] |= request.data[38:23];
                spilled_lines++;
                evict_count[request.data[1:0]]++;
                last_evict_cycle = cycle;
                spill_until = ((spill_until > cycle) ? spill_until : cycle) + spill_line_cycles;
                model_event(b, EV_EVICT, request.data);
            end
            OP_FREE: begin
                if (!pool_alloc[a]) begin
                    fail($sformatf("FREE of free pool line %0d", a));
                end
                pool_alloc[a] = 1'b0;
                pool_in_use--;
                free_q.push_back(a);
            end
            default: begin
                fail($sformatf("unknown pool op %0d", request.op));
            end
        endcase
    endfunction

    // Clocked bench: queue, pool, spill and protocol checks
    always @(posedge clk_core) begin
        cycle++;

        if (core_rst_n) begin
            // queue pop
            if (queue_pop && queue_valid) begin
                void'(queue_q.pop_front());
                popped_count++;
            end
            finished_count += int'(u_lookup.l3_writes) + int'(u_lookup.slot_finish[0]) + int'(u_lookup.slot_finish[1]);

            // requests enter the port buffer
            if (req_valid) begin
                pool_req_t request;
                if (pool_buffer.size() >= 4) begin
                    fail("request without a credit");
                end
                request.op      = req_op;
                request.addr    = req_addr;
                request.data    = req_data;
                request.arrival = cycle;
                pool_buffer.push_back(request);
            end

            // head of the buffer
            req_credit <= 1'b0;
            if (pool_buffer.size() > 0 && pool_buffer[0].arrival < cycle) begin
                bit stall;
                if (pool_buffer[0].op == OP_EVICT) begin
                    stall = evict_hold || (random_below(100) < evict_stall_pct) || (cycle - last_evict_cycle < evict_interval);
                end else begin
                    stall = (random_below(100) < pool_stall_pct);
                end
                if (!stall) begin
                    pool_serve(pool_buffer.pop_front());
                    req_credit <= 1'b1;
                end
            end

            // responses, in order
            if (pool_rsp_q.size() > 0 && pool_rsp_q[0].due <= cycle) begin
                pool_rsp_t response;
                response = pool_rsp_q.pop_front();
                rsp_valid <= 1'b1;
                rsp_data  <= response.data;
            end else begin
                rsp_valid <= 1'b0;
            end

            pool_empty <= (free_q.size() == 0) && (fresh >= pool_capacity) && !pool_empty_blind;
            spill_busy <= (cycle < spill_until);
        end

        // queue outputs
        begin
            int arrived;
            arrived = 0;
            foreach (queue_q[i]) begin
                if (queue_q[i].arrival <= cycle) begin
                    arrived++;
                end
            end
            queue_valid  <= (queue_q.size() > 0) && (queue_q[0].arrival <= cycle);
            queue_record <= (queue_q.size() > 0) ? queue_q[0].record : 40'd0;
            queue_count  <= (arrived > 63) ? 6'd63 : 6'(arrived);
        end

        if (ev_processed) begin
            processed_count++;
        end

        if (core_rst_n && req_valid && req_op == OP_READ) begin
            last_read_sent = cycle;
        end
        if (core_rst_n && u_port.lookup_rsp_valid) begin
            last_response_seen = cycle;
        end

        // The drain walk never restarts, and starts only after every
        // record that was in the queue at the command has finished.
        if (core_rst_n && u_lookup.drain_accept) begin
            drain_owed = popped_count + int'(queue_count) - ((queue_pop && queue_valid) ? 1 : 0);
            drain_walks = 0;
        end
        if (core_rst_n && u_lookup.cache_drop) begin
            drain_walks++;
            if (finished_count < drain_owed) begin
                fail($sformatf("drain walk started with %0d records of the command unfinished", drain_owed - finished_count));
            end
        end
        if (core_rst_n && u_lookup.drain_walking && u_lookup.drain_pointer < last_drain_pointer) begin
            fail("drain pointer went back during the walk");
        end
        last_drain_pointer = u_lookup.drain_walking ? int'(u_lookup.drain_pointer) : 0;

        if (!core_rst_n) begin
            clear_cycles = 0;
        end else if (!clear_done) begin
            clear_cycles++;
        end

        // Protocol checks on the design
        if (core_rst_n) begin
            if (u_lookup.read_phase && (u_lookup.l4_valid || u_lookup.slot_bw_grant[0] || u_lookup.slot_bw_grant[1])) begin
                fail("bank write in a read cycle");
            end
            for (int i = 0; i < 2; i++) begin
                if (u_lookup.l3_valid && u_lookup.slot_active[i] && u_lookup.slot_bucket[i] == u_lookup.l3_bucket) begin
                    fail($sformatf("L3 compares bucket %0d while a slot owns it", u_lookup.l3_bucket));
                end
            end
            if (u_lookup.l3_need_slot && u_lookup.slot_active[0] && u_lookup.slot_active[1]) begin
                fail("record reached L3 needing a slot with both slots busy");
            end
            if (u_lookup.slot_bw_grant[0] && u_lookup.slot_bw_grant[1] && (u_lookup.slot_bucket[0][8] == u_lookup.slot_bucket[1][8])) begin
                fail("two bucket writes to one bank");
            end
        end
    end

    // Tasks
    task automatic send(logic [23:0] key, logic [15:0] mask, int arrival);
        queued_t     entry;
        logic [39:0] record;
        int          b;
        record = {key, mask};
        entry.record  = record;
        entry.arrival = arrival;
        queue_q.push_back(entry);
        b = bucket_of(key);
        pending[b].push_back(record);
        if (!sent_count.exists(int'(key))) begin
            sent_count[int'(key)] = 0;
            sent_mask[int'(key)] = 16'd0;
        end
        sent_count[int'(key)]++;
        sent_mask[int'(key)] |= mask;
    endtask

    function automatic logic [15:0] random_mask();
        return 16'(1 << random_below(16)) | ((random_below(4) == 0) ? 16'(random32()) : 16'd0);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    function automatic bit quiet();
        return (queue_q.size() == 0) && !busy && !u_lookup.slot_active[0] && !u_lookup.slot_active[1] && (pool_buffer.size() == 0) && (pool_rsp_q.size() == 0) && port_credits_full && !req_valid && !u_lookup.l1_valid && !u_lookup.l2_valid && !u_lookup.l3_valid;
    endfunction

    task automatic wait_quiet(int limit_cycles);
        int stable;
        int start;
        stable = 0;
        start = cycle;
        while (stable < 4) begin
            @(posedge clk_core);
            stable = quiet() ? stable + 1 : 0;
            if (cycle - start > limit_cycles) begin
                fail("timeout waiting for the lookup to go quiet");
                return;
            end
        end
    endtask

    function automatic logic [63:0] bucket_line(int b);
        if (b < 256) begin
            return u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b];
        end
        return u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b - 256];
    endfunction

    // Walks every chain in the banks and the pool model
    function automatic void check_structure(bit compare_model);
        bit seen [1024];
        for (int a = 0; a < 1024; a++) begin
            seen[a] = 1'b0;
        end
        for (int b = 0; b < 512; b++) begin
            logic [63:0] line;
            logic [63:0] dut_chain [$];
            if (compare_model) begin
                model_advance(b, 1'b1);
                if (events[b].size() != 0) begin
                    fail($sformatf("bucket %0d: %0d pool actions the model did not use", b, events[b].size()));
                    events[b].delete();
                end
            end
            line = bucket_line(b);
            if (!line[63]) begin
                if (line != 64'd0) begin
                    fail($sformatf("bucket %0d: invalid line not zero %h", b, line));
                end
            end else begin
                dut_chain.push_back(line);
                while (line[14] && dut_chain.size() <= 4) begin
                    int a;
                    a = int'(line[13:4]);
                    if (!pool_alloc[a]) begin
                        fail($sformatf("bucket %0d links to free pool line %0d", b, a));
                        break;
                    end
                    if (seen[a]) begin
                        fail($sformatf("pool line %0d is in two chains", a));
                        break;
                    end
                    seen[a] = 1'b1;
                    line = pool_mem[a];
                    dut_chain.push_back(line);
                end
            end
            if (dut_chain.size() > max_limit + 1) begin
                fail($sformatf("bucket %0d: chain of %0d lines, limit %0d", b, dut_chain.size(), max_limit + 1));
            end
            foreach (dut_chain[i]) begin
                if (!dut_chain[i][63] || dut_chain[i][3:0] != 4'd0 || bucket_of(dut_chain[i][62:39]) != b) begin
                    fail($sformatf("bucket %0d: bad line %s", b, show(dut_chain[i])));
                end
            end
            if (compare_model) begin
                if (dut_chain.size() != chain_model[b].size()) begin
                    fail($sformatf("bucket %0d: %0d lines, model %0d", b, dut_chain.size(), chain_model[b].size()));
                end else begin
                    foreach (dut_chain[i]) begin
                        if (!line_equal(chain_model[b][i], dut_chain[i])) begin
                            fail($sformatf("bucket %0d line %0d: %s, model %s", b, i, show(dut_chain[i]), show_model(chain_model[b][i])));
                        end
                    end
                end
            end
        end
        for (int a = 0; a < 1024; a++) begin
            if (pool_alloc[a] && !seen[a]) begin
                fail($sformatf("pool line %0d is allocated and in no chain", a));
            end
        end
    endfunction

    // Every address sent is spilled with its mask and count, after a drain
    function automatic void check_conservation();
        int missing;
        missing = 0;
        foreach (sent_count[key]) begin
            if (!spilled_count.exists(key)) begin
                missing++;
                if (missing < 5) begin
                    fail($sformatf("address %h never spilled", key));
                end
            end else if (spilled_count[key] != sent_count[key] || spilled_mask[key] != sent_mask[key]) begin
                fail($sformatf("address %h: spilled count %0d mask %h, sent %0d mask %h", key, spilled_count[key], spilled_mask[key], sent_count[key], sent_mask[key]));
            end
        end
        foreach (spilled_count[key]) begin
            if (!sent_count.exists(key)) begin
                fail($sformatf("address %h spilled but never sent", key));
            end
        end
        if (missing > 0) begin
            fail($sformatf("%0d addresses never spilled", missing));
        end
    endfunction

    function automatic void clear_accounts();
        sent_count.delete();
        sent_mask.delete();
        spilled_count.delete();
        spilled_mask.delete();
        spilled_lines = 0;
        for (int i = 0; i < 4; i++) begin
            evict_count[i] = 0;
        end
        for (int i = 0; i < 8; i++) begin
            request_count[i] = 0;
        end
        append_denied = 0;
    endfunction

    function automatic void reset_models();
        pool_buffer.delete();
        pool_rsp_q.delete();
        free_q.delete();
        queue_q.delete();
        for (int a = 0; a < 1024; a++) begin
            pool_alloc[a] = 1'b0;
            pool_mem[a] = 64'd0;
        end
        fresh = 0;
        pool_in_use = 0;
        pool_capacity = 1024;
        max_limit = int'(cfg_chain_limit);
        model_limit = int'(cfg_chain_limit);
        for (int b = 0; b < 512; b++) begin
            chain_model[b].delete();
            pending[b].delete();
            events[b].delete();
        end
        clear_accounts();
        spill_until = 0;
        popped_count = 0;
        finished_count = 0;
    endfunction

    // Reset, then the bucket clear
    task automatic reset_and_clear();
        int release_cycle;
        core_rst_n = 1'b0;
        reset_models();
        queue_valid <= 1'b0;
        rsp_valid <= 1'b0;
        req_credit <= 1'b0;
        pool_empty <= 1'b0;
        spill_busy <= 1'b0;
        wait_cycles(3);
        core_rst_n <= 1'b1;
        @(posedge clk_core);
        release_cycle = cycle;
        while (!clear_done) begin
            @(posedge clk_core);
            if (cycle - release_cycle > 400) begin
                fail("bucket clear never finished");
                return;
            end
        end
        if (clear_cycles != 256) begin
            fail($sformatf("clear_done after %0d cycles", clear_cycles));
        end
        for (int b = 0; b < 512; b++) begin
            if (bucket_line(b) != 64'd0) begin
                fail($sformatf("bucket %0d not cleared", b));
            end
        end
    endtask

    // A drain with no records arriving, checked line by line
    task automatic drain_and_check(string label);
        int start;
        last_drain_bucket = -1;
        drain_open.delete();
        @(posedge clk_core);
        drain_start <= 1'b1;
        @(posedge clk_core);
        drain_start <= 1'b0;
        @(posedge clk_core);
        if (drain_done) begin
            fail("drain_done still high after drain_start");
        end
        start = cycle;
        while (!drain_done) begin
            @(posedge clk_core);
            if (cycle - start > 40000) begin
                fail($sformatf("%s: drain never finished", label));
                return;
            end
        end
        if (!port_credits_full || spill_busy) begin
            fail("drain_done with credits out or the spill path busy");
        end
        wait_quiet(1000);
        for (int b = 0; b < 512; b++) begin
            if (exact_model && chain_model[b].size() != 0) begin
                fail($sformatf("bucket %0d: %0d model lines not drained", b, chain_model[b].size()));
                chain_model[b].delete();
            end
        end
        check_structure(1'b0);
        if (pool_in_use != 0) begin
            fail($sformatf("%s: %0d pool lines still in use after the drain", label, pool_in_use));
        end
        check_conservation();
        $display("%s: drain took %0d cycles, %0d lines spilled", label, cycle - start, spilled_lines);
    endtask

    function automatic logic [23:0] key_in(int b, int index);
        if (index >= bucket_keys[b].size()) begin
            fail($sformatf("bucket %0d has no address %0d", b, index));
        end
        return 24'(bucket_keys[b][index]);
    endfunction

    // Tests

    // Hash against the reference, and the reference against the CCITT check value
    logic [15:0] check_seed;
    logic [23:0] check_key;
    logic [8:0]  check_bucket;

    chan_hash u_hash_check (
        .seed  (check_seed),
        .row   (check_key[23:10]),
        .column(check_key[9:0]),
        .bucket(check_bucket)
    );

    task automatic test_hash();
        logic [71:0] check_string;
        int          expected;
        check_string = "123456789";
        if (crc_bits(16'hffff, check_string, 72) != 16'h29b1) begin
            fail("reference CRC misses the CCITT check value 0x29B1");
        end
        for (int i = 0; i < 3000; i++) begin
            check_seed = 16'(random32());
            check_key = 24'(random32());
            #0.1;
            expected = ref_bucket(check_seed, check_key);
            if (int'(check_bucket) != expected) begin
                fail($sformatf("hash of %h seed %h: %0d, reference %0d", check_key, check_seed, check_bucket, expected));
            end
        end
        $display("hash: 3000 random seeds and keys against the reference");
    endtask

    // Random traffic over a few crowded buckets and many quiet ones
    task automatic test_random(string label, int count, int crowded, int spacing_max, int limit);
        int hot [$];
        int t;
        cfg_chain_limit = 2'(limit);
        model_limit = limit;
        max_limit = (limit > max_limit) ? limit : max_limit;
        for (int i = 0; i < crowded; i++) begin
            hot.push_back(random_below(512));
        end
        t = cycle + 2;
        for (int i = 0; i < count; i++) begin
            logic [23:0] key;
            if (random_below(10) < 7) begin
                int b;
                b = hot[random_below(crowded)];
                key = key_in(b, random_below(7));
            end else begin
                key = 24'(random32() % (32 * 1024));
            end
            send(key, random_mask(), t);
            t += random_below(spacing_max + 1);
        end
        wait_quiet(200000);
        check_structure(exact_model);
        $display("%s: %0d records, evictions %0d full %0d empty, requests READ %0d APPEND %0d EVICT %0d", label, count, evict_count[0], evict_count[1], request_count[OP_READ], request_count[OP_APPEND], request_count[OP_EVICT]);
    endtask

    // Same bucket and same bank, back to back at each spacing
    task automatic test_spacing();
        cfg_chain_limit = 2'd3;
        model_limit = 3;
        max_limit = 3;
        for (int spacing = 0; spacing <= 6; spacing++) begin
            int b;
            int mates [3];
            int t;
            b = 16 + spacing * 3;
            t = cycle + 2;
            for (int i = 0; i < 40; i++) begin
                send(key_in(b, random_below(6)), random_mask(), t);
                t += spacing;
            end
            wait_quiet(20000);
            check_structure(1'b1);
            mates[0] = 100 + spacing;
            mates[1] = 140 + spacing;
            mates[2] = 180 + spacing;
            t = cycle + 2;
            for (int i = 0; i < 60; i++) begin
                send(key_in(mates[i % 3], random_below(6)), random_mask(), t);
                t += spacing;
            end
            wait_quiet(20000);
            check_structure(1'b1);
            t = cycle + 2;
            for (int i = 0; i < 40; i++) begin
                int which;
                which = (i % 2 == 0) ? (300 + spacing) : (40 + spacing);
                send(key_in(which, random_below(5)), random_mask(), t);
                t += (random_below(2) == 0) ? spacing : 0;
            end
            wait_quiet(20000);
            check_structure(1'b1);
        end
        $display("spacing: same bucket, same bank and mixed banks at spacings 0 to 6");
    endtask

    // Drain while records keep arriving, then a clean drain for the rest
    task automatic test_drain_live();
        int t;
        int start;
        int hot [8];
        exact_model = 1'b0;
        cfg_chain_limit = 2'd3;
        max_limit = 3;
        for (int i = 0; i < 8; i++) begin
            hot[i] = random_below(512);
        end
        t = cycle + 2;
        for (int i = 0; i < 400; i++) begin
            send(key_in(hot[random_below(8)], random_below(7)), random_mask(), t);
            t += random_below(12);
        end
        wait_quiet(100000);
        check_structure(1'b0);
        // records in the queue at the command, and more during the walk
        t = cycle + 1;
        for (int i = 0; i < 20; i++) begin
            send(key_in(hot[random_below(8)], random_below(7)), random_mask(), t);
        end
        for (int i = 0; i < 300; i++) begin
            t += random_below(30);
            send(key_in((random_below(2) == 0) ? hot[random_below(8)] : random_below(512), random_below(7)), random_mask(), t);
        end
        wait_cycles(3);
        drain_start <= 1'b1;
        @(posedge clk_core);
        drain_start <= 1'b0;
        start = cycle;
        wait_cycles(200);
        drain_start <= 1'b1;
        @(posedge clk_core);
        drain_start <= 1'b0;
        while (!drain_done) begin
            @(posedge clk_core);
            if (cycle - start > 60000) begin
                fail("live drain never finished");
                break;
            end
        end
        if (drain_walks != 1) begin
            fail($sformatf("%0d drain walks for one drain", drain_walks));
        end
        $display("drain_live: first drain done after %0d cycles with %0d records still queued", cycle - start, queue_q.size());
        wait_quiet(100000);
        check_structure(1'b0);
        drain_and_check("drain_live");
        exact_model = 1'b1;
    endtask

    // Saturating count
    task automatic test_saturate();
        int t;
        logic [23:0] key;
        key = key_in(77, 0);
        t = cycle + 2;
        for (int i = 0; i < 300; i++) begin
            send(key, 16'(1 << (i % 16)), t);
            t += 1;
        end
        send(key_in(77, 1), 16'h0001, t);
        wait_quiet(20000);
        check_structure(1'b1);
        if (bucket_line(77)[22:15] != 8'hff || bucket_line(77)[38:23] != 16'hffff) begin
            fail($sformatf("saturation: bucket line %s", show(bucket_line(77))));
        end
        $display("saturate: 300 merges of one address give count 255");
    endtask

    // A drain ordered during the bucket clear runs after it
    task automatic test_drain_in_clear();
        int start;
        core_rst_n = 1'b0;
        reset_models();
        wait_cycles(3);
        core_rst_n <= 1'b1;
        wait_cycles(20);
        drain_start <= 1'b1;
        @(posedge clk_core);
        drain_start <= 1'b0;
        start = cycle;
        while (!drain_done && cycle - start < 5000) begin
            @(posedge clk_core);
        end
        if (!drain_done) begin
            fail("drain ordered during the clear never finished");
        end
        if (!clear_done) begin
            fail("drain finished before the clear");
        end
        if (drain_walks != 1) begin
            fail($sformatf("%0d drain walks for a drain ordered during the clear", drain_walks));
        end
        $display("drain_in_clear: drain done %0d cycles after the command", cycle - start);
    endtask

    // Reset in mid-traffic, then a record right after the clear
    task automatic test_reset();
        int t;
        int processed_before;
        t = cycle + 2;
        for (int i = 0; i < 200; i++) begin
            send(key_in(random_below(64), random_below(6)), random_mask(), t);
            t += random_below(4);
        end
        wait_cycles(150);
        #1;
        reset_and_clear();
        processed_before = processed_count;
        send(key_in(5, 0), 16'h8001, cycle);
        send(key_in(5, 1), 16'h0002, cycle);
        wait_quiet(2000);
        if (processed_count != processed_before + 2) begin
            fail($sformatf("after reset: %0d records processed, expected 2", processed_count - processed_before));
        end
        check_structure(1'b1);
        $display("reset: clear took 256 cycles, records right after the clear were stored");
    endtask

    // Throughput
    task automatic measure(string name, logic [23:0] keys [$], bit required = 1'b1);
        int start;
        int base;
        real mean;
        wait_quiet(50000);
        start = cycle;
        base = processed_count;
        foreach (keys[i]) begin
            send(keys[i], random_mask(), cycle + 1);
        end
        while (processed_count < base + keys.size()) begin
            @(posedge clk_core);
            if (cycle - start > 100000) begin
                fail($sformatf("%s: records never finished", name));
                break;
            end
        end
        mean = real'(cycle - start) / real'(keys.size());
        $display("THROUGHPUT %-44s %6.2f cycles per record", name, mean);
        if (mean > 16.0 && required) begin
            fail($sformatf("%s: %0.2f cycles per record, above 16", name, mean));
        end
        wait_quiet(50000);
        check_structure(1'b1);
    endtask

    // Builds chains of the given length in buckets first .. first+count-1
    task automatic build_chains(int first, int count, int lines);
        int t;
        t = cycle + 1;
        for (int b = first; b < first + count; b++) begin
            for (int i = 0; i < lines; i++) begin
                send(key_in(b, i), 16'h0001, t);
            end
        end
        wait_quiet(50000);
    endtask

    task automatic test_throughput();
        logic [23:0] keys [$];
        cfg_chain_limit = 2'd3;
        model_limit = 3;
        max_limit = 3;
        pool_stall_pct = 0;
        evict_stall_pct = 0;
        spill_line_cycles = 0;

        // hit in the bucket line
        build_chains(0, 64, 1);
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i % 64, 0));
        measure("bucket hit", keys);

        // walks of 1, 2 and 3 pool lines
        reset_and_clear();
        build_chains(64, 64, 4);
        for (int k = 1; k <= 3; k++) begin
            keys.delete();
            for (int i = 0; i < 256; i++) keys.push_back(key_in(64 + (i % 64), k));
            measure($sformatf("walk %0d pool lines, buckets in turn (no kept chain)", k), keys);
            keys.delete();
            for (int i = 0; i < 256; i++) keys.push_back(key_in(64, k));
            measure($sformatf("walk %0d pool lines, one bucket (kept chain)", k), keys);
        end
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(64 + 2 * (i % 2), 3));
        measure("3rd pool line, two buckets alternating", keys);

        // the same record with the kept chains disabled, for comparison
        force u_lookup.l3_keep = 2'b00;
        for (int k = 1; k <= 3; k++) begin
            keys.delete();
            for (int i = 0; i < 128; i++) keys.push_back(key_in(64, k));
            measure($sformatf("walk %0d pool lines, one bucket, kept chain disabled", k), keys, 1'b0);
        end
        keys.delete();
        for (int i = 0; i < 128; i++) keys.push_back(key_in(65, 10 + (i % 40)));
        measure("new addresses in one full bucket, kept chain disabled", keys, 1'b0);
        release u_lookup.l3_keep;

        // append to a lone bucket line
        reset_and_clear();
        build_chains(0, 256, 1);
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 1));
        measure("append after the bucket line", keys);
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 2));
        measure("append after one pool line", keys);
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 3));
        measure("append after two pool lines", keys);

        // full-chain eviction over many buckets
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 4));
        measure("full-chain eviction, buckets in turn", keys);

        // new addresses all in one full bucket
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(100, 10 + (i % 40)));
        measure("new addresses in one full bucket", keys);

        // one line per 8 cycles at the spill unit, all of it for this channel
        evict_interval = 8;
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 5));
        measure("full-chain eviction, spill one line per 8 cycles", keys);
        evict_interval = 0;

        // pool shared with busy channels: each request waits 1 in 3 cycles
        pool_stall_pct = 33;
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 6));
        measure("full-chain eviction, pool busy 1 cycle in 3", keys, 1'b0);
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 6));
        measure("walk 3 pool lines, buckets in turn, pool busy 1 cycle in 3", keys, 1'b0);
        pool_stall_pct = 0;

        // pool empty: lone bucket lines replaced
        reset_and_clear();
        build_chains(0, 256, 1);
        pool_capacity = fresh;
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 1));
        measure("pool-empty eviction of a lone bucket line", keys);

        // new addresses over many buckets, pool exhausted, chains 1 to 4 lines
        reset_and_clear();
        for (int b = 0; b < 256; b++) begin
            int lines;
            lines = 1 + (b % 4);
            for (int i = 0; i < lines; i++) send(key_in(b, i), 16'h0001, cycle + 1);
        end
        wait_quiet(50000);
        pool_capacity = fresh;
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in(i, 8));
        measure("new addresses over many buckets, pool exhausted", keys);
        keys.delete();
        for (int i = 0; i < 256; i++) keys.push_back(key_in((i * 4 + 3) % 256, 9 + i / 64));
        measure("new addresses in full chains, pool exhausted", keys);
        pool_capacity = 1024;
    endtask

    // EVICT stalls with short chains, so the credits run out
    task automatic test_evict_stall();
        evict_stall_pct = 85;
        spill_line_cycles = 8;
        for (int limit = 0; limit <= 1; limit++) begin
            test_random($sformatf("evict_stall limit %0d", limit), 400, 4, 3, limit);
        end
        evict_hold = 1'b1;
        begin
            int t;
            t = cycle + 1;
            for (int i = 0; i < 40; i++) begin
                send(key_in(3, i % 8), random_mask(), t);
                t += 2;
            end
        end
        wait_cycles(400);
        if (port_credits_full) begin
            fail("EVICT held at the sink but the credits are all back");
        end
        evict_hold = 1'b0;
        wait_quiet(20000);
        check_structure(1'b1);
        evict_stall_pct = 0;
        spill_line_cycles = 0;
    endtask

    // Pool runs out during random traffic
    task automatic test_pool_empty();
        pool_capacity = 24;
        pool_stall_pct = 20;
        test_random("pool_empty", 1500, 12, 10, 3);
        // pool_empty held low, so every miss in a short chain asks for a line
        pool_empty_blind = 1'b1;
        test_random("pool_empty blind", 600, 12, 10, 3);
        pool_empty_blind = 1'b0;
        pool_stall_pct = 0;
        if (append_denied == 0) begin
            fail("no APPEND was answered with the empty flag");
        end
        $display("pool_empty: %0d APPEND requests answered with the empty flag", append_denied);
    endtask

    // READ round trip without contention
    task automatic test_latency();
        int latency;
        pool_stall_pct = 0;
        build_chains(200, 4, 2);
        build_chains(300, 2, 1);
        send(key_in(300, 1), 16'h0004, cycle + 1);
        send(key_in(301, 1), 16'h0004, cycle + 1);
        wait_quiet(2000);
        last_read_sent = -100;
        send(key_in(200, 1), 16'h0004, cycle + 1);
        wait_quiet(2000);
        latency = last_response_seen - last_read_sent;
        if (last_read_sent < 0) begin
            fail("no READ was sent");
        end else if (latency != 4) begin
            fail($sformatf("READ in the request register at cycle 0 reached the response register at cycle %0d", latency));
        end
        check_structure(1'b1);
        $display("latency: READ request register to response register %0d cycles", latency);
    endtask

    // Main
    initial begin
        string test_name;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "all";
        end
        if ($value$plusargs("seed=%d", xorshift)) begin
            if (xorshift == 0) begin
                xorshift = 1;
            end
        end

        build_tables();
        reset_and_clear();

        if (test_name == "all" || test_name == "hash") begin
            test_hash();
        end

        if (test_name == "all" || test_name == "basic") begin
            pool_stall_pct = 25;
            evict_stall_pct = 30;
            spill_line_cycles = 8;
            test_random("basic", 3000, 10, 16, 3);
            drain_and_check("basic");
            pool_stall_pct = 0;
            evict_stall_pct = 0;
            spill_line_cycles = 0;
        end

        if (test_name == "all" || test_name == "limits") begin
            for (int limit = 0; limit <= 3; limit++) begin
                reset_and_clear();
                pool_stall_pct = 10;
                test_random($sformatf("limit %0d", limit), 800, 6, 8, limit);
                drain_and_check($sformatf("limit %0d", limit));
            end
            // Lowered with long chains stored: they keep their length
            reset_and_clear();
            test_random("limit 3 then 1", 600, 6, 8, 3);
            test_random("limit 3 then 1", 600, 6, 8, 1);
            max_limit = 3;
            check_structure(1'b1);
            drain_and_check("limit 3 then 1");
            pool_stall_pct = 0;
        end

        if (test_name == "all" || test_name == "spacing") begin
            reset_and_clear();
            test_spacing();
            drain_and_check("spacing");
        end

        if (test_name == "all" || test_name == "pool_empty") begin
            reset_and_clear();
            test_pool_empty();
            drain_and_check("pool_empty");
        end

        if (test_name == "all" || test_name == "evict_stall") begin
            reset_and_clear();
            test_evict_stall();
            drain_and_check("evict_stall");
        end

        if (test_name == "all" || test_name == "drain_live") begin
            reset_and_clear();
            test_drain_live();
        end

        if (test_name == "all" || test_name == "saturate") begin
            reset_and_clear();
            test_saturate();
        end

        if (test_name == "all" || test_name == "reset") begin
            reset_and_clear();
            test_reset();
            test_drain_in_clear();
        end

        if (test_name == "all" || test_name == "latency") begin
            reset_and_clear();
            test_latency();
        end

        if (test_name == "all" || test_name == "throughput") begin
            reset_and_clear();
            test_throughput();
        end

        if (errors == 0) begin
            $display("PASS chan_lookup %s", test_name);
        end else begin
            $display("FAIL chan_lookup %s: %0d errors", test_name, errors);
        end
        $finish;
    end

endmodule
