// Unit testbench of the overflow pool
module pool_tb;

    localparam int OP_READ        = 0;
    localparam int OP_WRITE_LINK  = 1;
    localparam int OP_WRITE_MERGE = 2;
    localparam int OP_WRITE_LINE  = 3;
    localparam int OP_APPEND      = 4;
    localparam int OP_EVICT       = 5;
    localparam int OP_FREE        = 6;
    localparam int OP_NONE        = 7;

    localparam int LINES = 1024;

    // Line states
    localparam int UNUSED  = 0;
    localparam int OWNED   = 1;
    localparam int FREEING = 2;
    localparam int FREED   = 3;

    // Traffic modes
    localparam int MODE_SCRIPT = 0;
    localparam int MODE_MIX    = 1;
    localparam int MODE_FILL   = 2;
    localparam int MODE_DRAIN  = 3;
    localparam int MODE_APPEND = 4;

    // evict_ready modes
    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;

    logic         clk_core = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [3:0]   req_valid = '0;
    logic [11:0]  req_op = '0;
    logic [39:0]  req_addr = '0;
    logic [255:0] req_data = '0;
    logic [3:0]   req_credit;
    logic [3:0]   rsp_valid;
    logic [255:0] rsp_data;
    logic         pool_empty;
    logic         evict_valid;
    logic [63:0]  evict_word;
    logic         evict_ready;
    logic         ready_drive = 1'b1;
    logic         ready_flip = 1'b0;
    logic [10:0]  pool_in_use;

    pool dut (
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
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

    always #5 clk_core = ~clk_core;

    assign evict_ready = ready_drive ^ ready_flip;

    typedef struct packed {
        logic [2:0]  op;
        logic [9:0]  addr;
        logic [63:0] data;
    } request_t;

    typedef struct packed {
        logic        append;
        logic [9:0]  addr;
        logic [63:0] expect_line;
        logic [63:0] append_data;
        logic [31:0] issue;
        logic [31:0] evicts_before;
    } pending_t;

    // Bench state
    int          cycle = 0;
    int          errors = 0;
    int          checks = 0;
    int          credits [4];
    int          owned [4][$];
    int          line_state [LINES];
    logic [63:0] line_model [LINES];
    request_t    send_queue [4][$];
    request_t    inflight [4][$];
    pending_t    pending [4][$];
    int          grant_cycle [4][$];
    logic [63:0] evict_expect [4][$];
    int          evicts_issued [4];
    int          evicts_taken [4];
    int          evict_take_cycle [4][$];
    int          take_count [16];
    int          free_count [16];
    int          in_use_history [16];
    int          expect_in_use = 0;
    logic        empty_history = 1'b0;
    int          mode = MODE_SCRIPT;
    int          ready_mode = READY_HIGH;
    int          issue_percent = 80;
    bit          exact_latency = 1'b0;
    int          appends_done = 0;
    int          empty_responses = 0;
    int          first_append = -1;
    int          last_append = -1;
    int          max_frees_per_cycle = 0;
    int          latency_checked = 0;
    int          max_latency = 0;
    int          evict_comb_checks = 0;
    logic [9:0]  last_append_line [4];
    bit          last_append_empty [4];

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic void check(bit condition, string text);
        checks++;
        if (!condition) begin
            fail(text);
        end
    endfunction

    function automatic logic [63:0] random_line();
        return {$urandom, $urandom};
    endfunction

    function automatic logic [63:0] spill_word(int port, logic [63:0] data);
        logic [1:0]  reason;
        logic [7:0]  count;
        logic [13:0] row;
        logic [9:0]  column;
        logic [15:0] mask;
        reason = data[1:0];
        count  = data[22:15];
        row    = data[62:49];
        column = data[48:39];
        mask   = data[38:23];
        return {2'(port), reason, 12'd0, count, row, column, mask};
    endfunction

    function automatic int owned_total();
        int total = 0;
        for (int p = 0; p < 4; p++) begin
            total += owned[p].size();
        end
        return total;
    endfunction

    // Request bookkeeping at issue
    function automatic void issue(int port, request_t request, output logic [2:0] op_out, output logic [9:0] addr_out, output logic [63:0] data_out);
        pending_t entry;
        int       index;
        credits[port]--;
        inflight[port].push_back(request);
        op_out   = request.op;
        addr_out = request.addr;
        data_out = request.data;
        entry    = '0;
        case (int'(request.op))
            OP_READ: begin
                entry.append        = 1'b0;
                entry.addr          = request.addr;
                entry.expect_line   = line_model[request.addr];
                entry.issue         = cycle + 1;
                entry.evicts_before = evicts_issued[port];
                pending[port].push_back(entry);
            end
            OP_WRITE_LINK: begin
                line_model[request.addr][14:4] = request.data[14:4];
            end
            OP_WRITE_MERGE: begin
                line_model[request.addr][38:15] = request.data[38:15];
            end
            OP_WRITE_LINE: begin
                line_model[request.addr] = request.data;
            end
            OP_APPEND: begin
                entry.append        = 1'b1;
                entry.append_data   = request.data;
                entry.issue         = cycle + 1;
                entry.evicts_before = evicts_issued[port];
                pending[port].push_back(entry);
            end
            OP_EVICT: begin
                evict_expect[port].push_back(spill_word(port, request.data));
                evicts_issued[port]++;
            end
            OP_FREE: begin
                index = -1;
                foreach (owned[port][k]) begin
                    if (owned[port][k] == int'(request.addr)) begin
                        index = k;
                    end
                end
                if (index < 0) begin
                    fail($sformatf("bench frees line %0d that port %0d does not own", request.addr, port));
                end else begin
                    owned[port].delete(index);
                end
                line_state[request.addr] = FREEING;
            end
            default: begin
            end
        endcase
    endfunction

    // Random legal request of one port
    function automatic request_t random_request(int port);
        request_t request;
        int       choice;
        int       append_weight;
        int       free_weight;
        case (mode)
            MODE_FILL: begin
                append_weight = 45;
                free_weight   = 5;
            end
            MODE_DRAIN: begin
                append_weight = 5;
                free_weight   = 45;
            end
            MODE_APPEND: begin
                append_weight = 100;
                free_weight   = 0;
            end
            default: begin
                append_weight = 20;
                free_weight   = 20;
            end
        endcase
        request      = '0;
        request.data = random_line();
        choice       = $urandom_range(0, 99);
        if (owned[port].size() == 0 || choice < append_weight) begin
            request.op = 3'(OP_APPEND);
        end else if (choice < append_weight + free_weight) begin
            request.op   = 3'(OP_FREE);
            request.addr = 10'(owned[port][$urandom_range(0, owned[port].size() - 1)]);
        end else begin
            choice       = $urandom_range(0, 99);
            request.addr = 10'(owned[port][$urandom_range(0, owned[port].size() - 1)]);
            if (choice < 40) begin
                request.op = 3'(OP_READ);
            end else if (choice < 55) begin
                request.op = 3'(OP_WRITE_LINK);
            end else if (choice < 70) begin
                request.op = 3'(OP_WRITE_MERGE);
            end else if (choice < 85) begin
                request.op = 3'(OP_WRITE_LINE);
            end else begin
                request.op = 3'(OP_EVICT);
            end
        end
        return request;
    endfunction

    // Per-cycle checks and drive
    // At each rising edge the bench sees the outputs of the cycle that ends
    // there and presents the requests of the next cycle, as the partition's
    // request register would.
    always @(posedge clk_core) begin
        logic [3:0]   next_valid;
        logic [11:0]  next_op;
        logic [39:0]  next_addr;
        logic [255:0] next_data;
        logic [2:0]   op_word;
        logic [9:0]   addr_word;
        logic [63:0]  data_word;
        logic [63:0]  expected;
        pending_t     entry;
        request_t     request;
        int           channel;
        int           grant;
        int           line;
        int           frees_now;

        if (core_rst_n) begin
            // Spill handshake
            if (evict_valid && evict_ready) begin
                channel = int'(evict_word[63:62]);
                if (evict_expect[channel].size() == 0) begin
                    fail($sformatf("spill word %h for port %0d without an EVICT", evict_word, channel));
                end else begin
                    expected = evict_expect[channel].pop_front();
                    check(evict_word == expected, $sformatf("spill word %h, expected %h", evict_word, expected));
                    evicts_taken[channel]++;
                    evict_take_cycle[channel].push_back(cycle);
                end
            end

            // Responses
            for (int p = 0; p < 4; p++) begin
                if (rsp_valid[p]) begin
                    if (pending[p].size() == 0 || grant_cycle[p].size() == 0) begin
                        fail($sformatf("port %0d response without a request", p));
                    end else begin
                        entry = pending[p].pop_front();
                        grant = grant_cycle[p].pop_front();
                        check(cycle == grant + 2, $sformatf("port %0d response %0d cycles after its grant", p, cycle - grant));
                        check(cycle >= int'(entry.issue) + 3, $sformatf("port %0d response %0d cycles after the request", p, cycle - int'(entry.issue)));
                        check(cycle <= int'(entry.issue) + 300, $sformatf("port %0d waited %0d cycles for a response", p, cycle - int'(entry.issue)));
                        if (cycle - int'(entry.issue) > max_latency) begin
                            max_latency = cycle - int'(entry.issue);
                        end
                        check(evicts_taken[p] >= int'(entry.evicts_before), $sformatf("port %0d response overtook an EVICT", p));
                        if (exact_latency) begin
                            check(cycle == int'(entry.issue) + 3, $sformatf("port %0d latency %0d without contention", p, cycle - int'(entry.issue)));
                            latency_checked++;
                        end
                        if (!entry.append) begin
                            check(rsp_data[64*p +: 64] == entry.expect_line, $sformatf("port %0d READ of line %0d returned %h, expected %h", p, entry.addr, rsp_data[64*p +: 64], entry.expect_line));
                        end else begin
                            check(rsp_data[64*p+63 -: 53] == '0, $sformatf("port %0d APPEND response %h has upper bits set", p, rsp_data[64*p +: 64]));
                            last_append_empty[p] = rsp_data[64*p+10];
                            if (rsp_data[64*p+10]) begin
                                check(rsp_data[64*p +: 10] == '0, "empty APPEND response carries an address");
                                check(in_use_history[(grant + 1) % 16] == LINES, $sformatf("port %0d APPEND empty with %0d lines in use", p, in_use_history[(grant + 1) % 16]));
                                empty_responses++;
                            end else begin
                                line = int'(rsp_data[64*p +: 10]);
                                last_append_line[p] = 10'(line);
                                check(in_use_history[(grant + 1) % 16] < LINES, "APPEND took a line while the pool was full");
                                check(line_state[line] == UNUSED || line_state[line] == FREED, $sformatf("line %0d handed to port %0d while in state %0d", line, p, line_state[line]));
                                line_state[line] = OWNED;
                                line_model[line] = entry.append_data;
                                owned[p].push_back(line);
                                take_count[grant % 16]++;
                                appends_done++;
                                if (first_append < 0) begin
                                    first_append = cycle;
                                end
                                last_append = cycle;
                            end
                        end
                    end
                end
            end

            // Credits: each one marks the grant of the oldest request
            frees_now = 0;
            for (int p = 0; p < 4; p++) begin
                if (req_credit[p]) begin
                    credits[p]++;
                    check(credits[p] <= 4, $sformatf("port %0d holds %0d credits", p, credits[p]));
                    if (inflight[p].size() == 0) begin
                        fail($sformatf("port %0d credit without a request", p));
                    end else begin
                        request = inflight[p].pop_front();
                        case (int'(request.op))
                            OP_READ, OP_APPEND: begin
                                grant_cycle[p].push_back(cycle - 1);
                            end
                            OP_EVICT: begin
                                if (evict_take_cycle[p].size() == 0) begin
                                    fail($sformatf("port %0d EVICT left its buffer without a spill handshake", p));
                                end else begin
                                    grant = evict_take_cycle[p].pop_front();
                                    check(grant == cycle - 1, $sformatf("port %0d EVICT left its buffer in cycle %0d, taken in %0d", p, cycle - 1, grant));
                                end
                            end
                            OP_FREE: begin
                                line_state[request.addr] = FREED;
                                free_count[(cycle - 1) % 16]++;
                                frees_now++;
                            end
                            default: begin
                            end
                        endcase
                    end
                end
            end
            if (frees_now > max_frees_per_cycle) begin
                max_frees_per_cycle = frees_now;
            end

            // Lines in use and the empty flag
            // pool_in_use counts the grants up to two cycles back and
            // pool_empty those up to one cycle back.
            in_use_history[cycle % 16] = int'(pool_in_use);
            if (cycle >= 2) begin
                expect_in_use += take_count[(cycle - 2) % 16] - free_count[(cycle - 2) % 16];
                take_count[(cycle - 2) % 16] = 0;
                free_count[(cycle - 2) % 16] = 0;
                check(int'(pool_in_use) == expect_in_use, $sformatf("pool_in_use %0d, expected %0d", pool_in_use, expect_in_use));
                check(empty_history == (pool_in_use == 11'(LINES)), $sformatf("pool_empty %0d with %0d lines in use a cycle later", empty_history, pool_in_use));
            end
            empty_history = pool_empty;
        end

        // Next requests
        next_valid = '0;
        next_op    = '0;
        next_addr  = '0;
        next_data  = '0;
        if (core_rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (credits[p] > 0) begin
                    if (send_queue[p].size() > 0) begin
                        request = send_queue[p].pop_front();
                    end else if (mode != MODE_SCRIPT && $urandom_range(0, 99) < issue_percent) begin
                        request = random_request(p);
                    end else begin
                        continue;
                    end
                    issue(p, request, op_word, addr_word, data_word);
                    next_valid[p]        = 1'b1;
                    next_op[3*p +: 3]    = op_word;
                    next_addr[10*p +: 10] = addr_word;
                    next_data[64*p +: 64] = data_word;
                end
            end
        end
        req_valid <= next_valid;
        req_op    <= next_op;
        req_addr  <= next_addr;
        req_data  <= next_data;

        case (ready_mode)
            READY_LOW: ready_drive <= 1'b0;
            READY_RANDOM: ready_drive <= ($urandom_range(0, 99) < 60);
            default: ready_drive <= 1'b1;
        endcase

        cycle <= cycle + 1;
    end

    // evict_valid and evict_word must not follow evict_ready within a cycle
    always @(negedge clk_core) begin
        logic        saved_valid;
        logic [63:0] saved_word;
        if (core_rst_n && (cycle % 7 == 3)) begin
            saved_valid = evict_valid;
            saved_word  = evict_word;
            ready_flip  = 1'b1;
            #1;
            check(evict_valid == saved_valid && evict_word == saved_word, "evict_valid or evict_word follows evict_ready");
            evict_comb_checks++;
            ready_flip = 1'b0;
        end
    end

    // Coverage of the allocator races, read from inside the pool
    int cover_free_pop = 0;
    int cover_free_take = 0;
    int cover_prefetch_free = 0;
    int cover_prefetch_pop = 0;
    int cover_return_dropped = 0;
    int cover_free_waits = 0;
    int cover_bank_conflict = 0;

    always @(posedge clk_core) begin
        if (core_rst_n) begin
            cover_free_pop         += (dut.u_alloc.free && dut.u_alloc.pop) ? 1 : 0;
            cover_free_take        += (dut.u_alloc.free && dut.u_alloc.take) ? 1 : 0;
            cover_prefetch_free    += (dut.u_alloc.free && (dut.u_alloc.prefetch_issued || dut.u_alloc.prefetch_return)) ? 1 : 0;
            cover_prefetch_pop     += (dut.u_alloc.return_used && dut.u_alloc.pop) ? 1 : 0;
            cover_return_dropped   += (dut.u_alloc.prefetch_return && !dut.u_alloc.return_used) ? 1 : 0;
            cover_free_waits       += ($countones(dut.free_head) > 1) ? 1 : 0;
            cover_bank_conflict    += ($countones(dut.bank_request[0]) > 1) ? 1 : 0;
        end
    end

    // Test steps
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    function automatic bit idle();
        for (int p = 0; p < 4; p++) begin
            if (send_queue[p].size() != 0 || inflight[p].size() != 0 || pending[p].size() != 0 || evict_expect[p].size() != 0 || credits[p] != 4) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_idle(string step);
        int waited = 0;
        while (!idle()) begin
            @(posedge clk_core);
            waited++;
            if (waited > 20000) begin
                fail($sformatf("%s: pool did not go idle", step));
                return;
            end
        end
        wait_cycles(3);
        check(int'(pool_in_use) == owned_total(), $sformatf("%s: pool_in_use %0d, lines owned %0d", step, pool_in_use, owned_total()));
    endtask

    task automatic send(int port, int op, int addr, logic [63:0] data);
        request_t request;
        request.op   = 3'(op);
        request.addr = 10'(addr);
        request.data = data;
        send_queue[port].push_back(request);
    endtask

    task automatic free_everything();
        int order [$];
        for (int p = 0; p < 4; p++) begin
            order = owned[p];
            order.shuffle();
            foreach (order[k]) begin
                send(p, OP_FREE, order[k], '0);
            end
        end
    endtask

    // Reset in mid-traffic, then an APPEND on every port in the first cycle
    task automatic core_reset();
        int saved_mode;
        saved_mode = mode;
        mode       = MODE_SCRIPT;
        @(posedge clk_core);
        #3;
        core_rst_n = 1'b0;
        wait_cycles(3);
        for (int p = 0; p < 4; p++) begin
            credits[p]       = 4;
            evicts_issued[p] = 0;
            evicts_taken[p]  = 0;
            owned[p].delete();
            send_queue[p].delete();
            inflight[p].delete();
            pending[p].delete();
            grant_cycle[p].delete();
            evict_expect[p].delete();
            evict_take_cycle[p].delete();
            send(p, OP_APPEND, 0, random_line());
        end
        for (int k = 0; k < LINES; k++) begin
            line_state[k] = UNUSED;
        end
        for (int k = 0; k < 16; k++) begin
            take_count[k]     = 0;
            free_count[k]     = 0;
            in_use_history[k] = 0;
        end
        expect_in_use = 0;
        empty_history = 1'b0;
        @(negedge clk_core);
        core_rst_n = 1'b1;
        wait_idle("reset");
        mode = saved_mode;
    endtask

    // Take lines on every port until the pool answers empty
    task automatic exhaust(string step, output int rate_per_kilo);
        int start_count;
        bit stop;
        mode           = MODE_APPEND;
        issue_percent  = 100;
        first_append   = -1;
        start_count         = appends_done;
        stop           = 1'b0;
        empty_responses = 0;
        while (!stop) begin
            @(posedge clk_core);
            stop = (empty_responses > 0);
        end
        mode = MODE_SCRIPT;
        wait_idle(step);
        rate_per_kilo = ((appends_done - start_count) * 1000) / (last_append - first_append + 1);
        check(owned_total() == LINES, $sformatf("%s: %0d lines handed out, expected %0d", step, owned_total(), LINES));
        check(pool_empty == 1'b1, $sformatf("%s: pool_empty low with every line handed out", step));
        for (int line = 0; line < LINES; line++) begin
            check(line_state[line] == OWNED, $sformatf("%s: line %0d never came back", step, line));
        end
        $display("%s: %0d lines in %0d cycles, %0d.%03d APPEND per cycle", step, appends_done - start_count, last_append - first_append + 1, rate_per_kilo / 1000, rate_per_kilo % 1000);
        empty_responses = 0;
    endtask

    initial begin
        int          seed;
        int          rate_fresh;
        int          rate_list;
        int          line;
        int          other;
        int          taken_before;
        int          mark;
        int          handed [$];

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int p = 0; p < 4; p++) begin
            credits[p]          = 4;
            evicts_issued[p]    = 0;
            evicts_taken[p]     = 0;
        end
        for (int k = 0; k < LINES; k++) begin
            line_state[k] = UNUSED;
        end
        for (int k = 0; k < 16; k++) begin
            take_count[k]     = 0;
            free_count[k]     = 0;
            in_use_history[k] = 0;
        end

        // Reset
        wait_cycles(3);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        wait_cycles(4);
        check(pool_empty == 1'b0 && pool_in_use == 11'd0 && evict_valid == 1'b0, "state after reset");

        // Latency without contention
        exact_latency = 1'b1;
        send(0, OP_APPEND, 0, 64'h8000_0000_0000_8000);
        wait_idle("latency");
        line = owned[0][0];
        send(0, OP_READ, line, '0);
        wait_idle("latency");
        send(0, OP_WRITE_LINE, line, 64'h1234_5678_9abc_def0);
        send(0, OP_READ, line, '0);
        wait_idle("latency");
        send(1, OP_APPEND, 0, random_line());
        wait_idle("latency");
        exact_latency = 1'b0;
        $display("latency: %0d responses at 3 cycles", latency_checked);

        // Unknown operation code is dropped and its credit returned
        send(3, OP_NONE, 0, '0);
        send(3, OP_APPEND, 0, random_line());
        wait_idle("code 7");
        check(owned[3].size() == 1, "port 3 stalled after code 7");

        // Free all, then take every line from the fresh counter
        free_everything();
        wait_idle("free");
        exhaust("fresh lines", rate_fresh);

        // APPEND with the pool empty
        for (int p = 0; p < 4; p++) begin
            send(p, OP_APPEND, 0, random_line());
        end
        wait_idle("empty");
        for (int p = 0; p < 4; p++) begin
            check(last_append_empty[p] == 1'b1, $sformatf("port %0d APPEND on an empty pool got a line", p));
        end
        empty_responses = 0;

        // Two ports free in one cycle, each port frees its own lines
        free_everything();
        wait_idle("free all");
        check(pool_empty == 1'b0 && pool_in_use == 11'd0, "pool after freeing every line");

        // Take every line from the free list
        exhaust("free list", rate_list);

        // Races on a full pool: FREE and APPEND in one cycle
        free_everything();
        wait_idle("free all");
        mode          = MODE_FILL;
        issue_percent = 60;
        wait_cycles(1500);
        mode = MODE_SCRIPT;
        wait_idle("fill");
        for (int trial = 0; trial < 30 && owned[0].size() > 0; trial++) begin
            line = owned[0][$urandom_range(0, owned[0].size() - 1)];
            send(0, OP_FREE, line, '0);
            send(1, OP_APPEND, 0, random_line());
            wait_idle("FREE and APPEND");
            check(last_append_empty[1] || int'(last_append_line[1]) != line, "APPEND in the cycle of a FREE took the freed line");
        end

        // FREE of a line while another port reads its bank
        for (int trial = 0; trial < 30 && owned[0].size() > 0; trial++) begin
            line  = owned[0][$urandom_range(0, owned[0].size() - 1)];
            other = -1;
            foreach (owned[1][k]) begin
                if (owned[1][k] % 4 == line % 4) begin
                    other = owned[1][k];
                end
            end
            if (other >= 0) begin
                send(1, OP_READ, other, '0);
                send(0, OP_FREE, line, '0);
                send(1, OP_READ, other, '0);
                wait_idle("FREE during READ");
            end
        end

        // Prefetch of the list head against a FREE, at several offsets
        for (int offset = 0; offset < 6; offset++) begin
            for (int trial = 0; trial < 8; trial++) begin
                send(2, OP_APPEND, 0, random_line());
                for (int k = 0; k < offset; k++) begin
                    send(3, OP_NONE, 0, '0);
                end
                if (owned[3].size() > 0) begin
                    send(3, OP_FREE, owned[3][0], '0);
                end
                send(2, OP_APPEND, 0, random_line());
                wait_idle("prefetch and FREE");
            end
        end

        // EVICT waits while the spill unit is full
        ready_mode   = READY_LOW;
        taken_before = evicts_taken[0] + evicts_taken[1] + evicts_taken[2] + evicts_taken[3];
        for (int p = 0; p < 4; p++) begin
            send(p, OP_EVICT, 0, random_line());
            send(p, OP_EVICT, 0, random_line());
        end
        check(owned[0].size() > 0, "port 0 owns no line for the EVICT test");
        send(0, OP_READ, owned[0][0], '0);
        wait_cycles(40);
        check(evict_valid == 1'b1, "evict_valid low with EVICTs waiting");
        check(evicts_taken[0] + evicts_taken[1] + evicts_taken[2] + evicts_taken[3] == taken_before, "EVICT taken while evict_ready low");
        check(pending[0].size() == 1, "READ behind a waiting EVICT responded");
        mark       = cycle;
        ready_mode = READY_HIGH;
        wait_idle("EVICT stall");
        check(evicts_taken[0] + evicts_taken[1] + evicts_taken[2] + evicts_taken[3] == taken_before + 8, "EVICTs lost after the stall");
        check(cycle - mark < 30, "EVICTs slow to resume");

        // Random traffic, with a reset in the middle
        ready_mode = READY_RANDOM;
        for (int phase = 0; phase < 24; phase++) begin
            if (phase == 12) begin
                core_reset();
                for (int p = 0; p < 4; p++) begin
                    handed.push_back(owned[p][0]);
                end
                handed.sort();
                check(handed.size() == 4 && handed[0] == 0 && handed[1] == 1 && handed[2] == 2 && handed[3] == 3, "first APPENDs after reset did not take lines 0 to 3");
            end
            case (phase % 4)
                0: mode = MODE_FILL;
                1: mode = MODE_MIX;
                2: mode = MODE_DRAIN;
                default: mode = MODE_MIX;
            endcase
            issue_percent = 30 + 10 * (phase % 7);
            wait_cycles(4000);
        end
        mode = MODE_SCRIPT;
        wait_idle("random");
        $display("random: %0d APPENDs, %0d answered empty, %0d EVICTs", appends_done, empty_responses, evicts_taken[0] + evicts_taken[1] + evicts_taken[2] + evicts_taken[3]);
        ready_mode = READY_HIGH;

        // Every freed line comes back
        free_everything();
        wait_idle("final free");
        exhaust("final", rate_list);

        $display("append rate: fresh %0d.%03d, free list %0d.%03d per cycle", rate_fresh / 1000, rate_fresh % 1000, rate_list / 1000, rate_list % 1000);
        check(rate_fresh >= 990, "fewer than one APPEND per cycle from fresh lines");
        check(rate_list >= 495, "fewer than one APPEND every second cycle from the free list");
        check(max_frees_per_cycle == 1, $sformatf("%0d FREEs granted in one cycle", max_frees_per_cycle));
        $display("evict_ready independence checks: %0d, longest response %0d cycles", evict_comb_checks, max_latency);
        $display("cover: FREE with refill %0d, FREE with APPEND %0d, FREE during prefetch %0d, prefetch with refill %0d, prefetch dropped %0d, FREEs waiting %0d, bank 0 conflicts %0d", cover_free_pop, cover_free_take, cover_prefetch_free, cover_prefetch_pop, cover_return_dropped, cover_free_waits, cover_bank_conflict);
        check(cover_free_pop > 0 && cover_free_take > 0 && cover_prefetch_free > 0 && cover_prefetch_pop > 0 && cover_return_dropped > 0 && cover_free_waits > 0 && cover_bank_conflict > 0, "a coverage point was never reached");
        if (errors == 0) begin
            $display("POOL TEST PASS: %0d checks in %0d cycles", checks, cycle);
        end else begin
            $display("POOL TEST FAIL: %0d errors, %0d checks", errors, checks);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000000;
        $display("POOL TEST FAIL: timeout at cycle %0d", cycle);
        $finish;
    end

endmodule
