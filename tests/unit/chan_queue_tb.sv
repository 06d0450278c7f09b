// Unit testbench of chan_queue
`timescale 1ns / 1ps

module chan_queue_tb #(
    parameter int DEPTH = 32
);

    logic        clk_core;
    logic        clk_core_run = 1'b1;
    logic        clk_d4_free = 1'b0;
    logic        clk_d4_run = 1'b1;
    logic        clk_d4;
    logic        core_rst_n = 1'b1;
    logic        d4_rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic [39:0] rx_record;
    logic        rx_toggle;
    logic        accept = 1'b1;
    logic        queue_valid;
    logic [39:0] queue_record;
    logic        queue_pop = 1'b0;
    logic [5:0]  queue_count;
    logic        ev_accepted;
    logic        ev_dropped;
    logic        ev_refused;

    chan_queue #(
        .PEND_DEPTH(DEPTH)
    ) dut (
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

    // Clocks
    // clk_d4 rises on every fourth clk_core rising edge. Either clock can be
    // stopped low, as the clock generator does in reset.
    logic clk_core_free = 1'b0;
    logic clk_core_enable = 1'b1;
    logic clk_d4_enable = 1'b1;

    always #3.57 clk_core_free = ~clk_core_free;

    initial begin
        #3.57;
        forever begin
            #14.28;
            clk_d4_free = ~clk_d4_free;
        end
    end

    always @(negedge clk_core_free) begin
        clk_core_run <= clk_core_enable;
    end

    always @(negedge clk_d4_free) begin
        clk_d4_run <= clk_d4_enable;
    end

    assign clk_core = clk_core_free & clk_core_run;
    assign clk_d4   = clk_d4_free & clk_d4_run;

    // Random numbers
    logic [31:0] rng_state = 32'h2545_F491;

    function automatic logic [31:0] random32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    // Record source in clk_d4, as chan_rx hands records over
    logic        send_next = 1'b0;
    logic [39:0] record_next = '0;
    int          sent = 0;

    always_ff @(posedge clk_d4 or negedge d4_rst_n) begin
        if (!d4_rst_n) begin
            rx_toggle <= 1'b0;
        end else if (send_next) begin
            rx_toggle <= ~rx_toggle;
        end
    end

    always_ff @(posedge clk_d4) begin
        if (send_next) begin
            rx_record <= record_next;
        end
    end

    always @(posedge clk_d4) begin
        if (d4_rst_n && send_next) begin
            sent++;
        end
    end

    // Reference model
    // Inputs are sampled just before each rising clk_core edge, and the model
    // steps at the falling edge that follows, where the outputs are compared.
    logic [39:0] model_queue [$];
    logic        toggle_before = 1'b0;
    logic        toggle_before_previous = 1'b0;
    logic [39:0] record_before;
    logic        accept_before;
    logic        pop_before;
    int          armed_cycles = 0;
    int          model_accepted = 0;
    int          model_dropped = 0;
    int          model_refused = 0;
    int          seen_events = 0;
    int          section_errors = 0;
    int          failed_sections = 0;
    int          max_count = 0;
    bit          checking = 1'b0;
    bit          pop_enable = 1'b1;
    int          pop_percent = 50;

    task automatic mismatch(input string what);
        $display("  %0t: %s", $time, what);
        section_errors++;
    endtask

    always @(posedge clk_core) begin
        toggle_before_previous = toggle_before;
        toggle_before          = rx_toggle;
        record_before          = rx_record;
        accept_before          = accept;
        pop_before             = queue_pop;
    end

    always @(negedge clk_core) begin
        bit arrival;
        bit expect_accepted;
        bit expect_dropped;
        bit expect_refused;
        bit full;

        if (!checking) begin
            model_queue.delete();
        end else if (!core_rst_n) begin
            model_queue.delete();
            armed_cycles = 0;
            if (ev_accepted || ev_dropped || ev_refused || queue_valid || queue_count != 6'd0) begin
                mismatch("queue not empty or event during reset");
            end
        end else begin
            arrival = (armed_cycles >= 1) && (toggle_before != toggle_before_previous);
            full    = (model_queue.size() == DEPTH);
            expect_accepted = arrival && accept_before && !full;
            expect_dropped  = arrival && accept_before && full;
            expect_refused  = arrival && !accept_before;

            if (pop_before && model_queue.size() != 0) begin
                void'(model_queue.pop_front());
            end
            if (expect_accepted) begin
                model_queue.push_back(record_before);
            end

            if (ev_accepted !== expect_accepted || ev_dropped !== expect_dropped || ev_refused !== expect_refused) begin
                mismatch($sformatf("events %b%b%b, expected %b%b%b", ev_accepted, ev_dropped, ev_refused,
                                   expect_accepted, expect_dropped, expect_refused));
            end
            if (queue_count !== 6'(model_queue.size())) begin
                mismatch($sformatf("queue_count %0d, expected %0d", queue_count, model_queue.size()));
            end
            if (queue_valid !== (model_queue.size() != 0)) begin
                mismatch("queue_valid wrong");
            end
            if (model_queue.size() != 0 && queue_record !== model_queue[0]) begin
                mismatch($sformatf("head %h, expected %h", queue_record, model_queue[0]));
            end

            model_accepted += int'(expect_accepted);
            model_dropped  += int'(expect_dropped);
            model_refused  += int'(expect_refused);
            armed_cycles++;
            if (model_queue.size() > max_count) begin
                max_count = model_queue.size();
            end
        end

        seen_events += int'(ev_accepted) + int'(ev_dropped) + int'(ev_refused);

        queue_pop = pop_enable && ((random32() % 100) < 32'(pop_percent));
    end

    // Stimulus helpers
    task automatic core_cycles(input int cycles);
        repeat (cycles) begin
            @(negedge clk_core_free);
        end
    endtask

    // Level changes land 1 ns after a falling edge, away from the sampling
    task automatic set_core_reset(input logic level);
        @(negedge clk_core_free);
        #1.0;
        core_rst_n = level;
    endtask

    task automatic set_accept(input logic level);
        @(negedge clk_core_free);
        #1.0;
        accept = level;
    endtask

    // Each clk_d4 cycle sends a record with the given chance
    task automatic traffic(input int d4_cycles, input int send_percent);
        repeat (d4_cycles) begin
            @(negedge clk_d4_free);
            send_next   = (random32() % 100) < 32'(send_percent);
            record_next = {random32(), 8'(random32())};
        end
        @(negedge clk_d4_free);
        send_next = 1'b0;
    endtask

    task automatic section_end(input string name);
        if (section_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s: %0d mismatches", name, section_errors);
            failed_sections++;
        end
        section_errors = 0;
    endtask

    task automatic drain_queue();
        pop_enable  = 1'b1;
        pop_percent = 100;
        core_cycles(DEPTH + 4);
        pop_percent = 50;
    endtask

    // Watchdog
    initial begin
        #2ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $fatal(1, "chan_queue_tb timed out");
    end

    initial begin
        int seed;
        int events_before;
        int count_before;

        if ($value$plusargs("seed=%d", seed)) begin
            rng_state = 32'(seed) ^ 32'h9E37_79B9;
        end
        $display("INFO PEND_DEPTH %0d", DEPTH);

        // Power-up reset
        #1.0;
        core_rst_n = 1'b0;
        d4_rst_n   = 1'b0;
        checking   = 1'b1;
        core_cycles(8);
        set_core_reset(1'b1);
        core_cycles(8);
        d4_rst_n = 1'b1;
        core_cycles(8);
        section_end("reset");

        // Single records
        traffic(1, 100);
        core_cycles(20);
        traffic(1, 100);
        traffic(3, 0);
        core_cycles(20);
        section_end("single records");

        // Records on every clk_d4 cycle with random pops
        pop_percent = 60;
        traffic(400, 100);
        core_cycles(8);
        drain_queue();
        section_end("back-to-back records");

        // Fill to full and drop
        pop_enable = 1'b0;
        count_before = model_dropped;
        traffic(DEPTH + 6, 100);
        core_cycles(8);
        if (queue_count != 6'(DEPTH) || model_dropped - count_before != 6) begin
            mismatch("queue did not fill and drop");
        end

        // A pop in the cycle of an arrival at full does not make room
        count_before = model_dropped;
        @(negedge clk_d4_free);
        send_next   = 1'b1;
        record_next = {random32(), 8'(random32())};
        @(posedge clk_d4);
        #0.5;
        send_next   = 1'b0;
        pop_enable  = 1'b1;
        pop_percent = 100;
        @(negedge clk_core_free);
        #0.5;
        pop_enable = 1'b0;
        core_cycles(2);
        if (queue_count != 6'(DEPTH - 1) || model_dropped - count_before != 1) begin
            mismatch("arrival with a pop at full not dropped");
        end
        pop_percent = 50;
        drain_queue();
        section_end("queue full drops records");

        // Refuse while accept is low
        count_before = model_refused;
        set_accept(1'b0);
        traffic(20, 50);
        core_cycles(4);
        set_accept(1'b1);
        if (model_refused == count_before) begin
            mismatch("nothing refused");
        end

        // A full queue refuses rather than drops while accept is low
        pop_enable = 1'b0;
        traffic(DEPTH + 2, 100);
        core_cycles(8);
        count_before = model_refused;
        set_accept(1'b0);
        traffic(6, 100);
        core_cycles(8);
        set_accept(1'b1);
        if (queue_count != 6'(DEPTH) || model_refused - count_before != 6) begin
            mismatch("full queue with accept low did not refuse");
        end
        drain_queue();
        section_end("records refused while accept is low");

        // Random traffic with accept changing at random cycles
        for (int i = 0; i < 300; i++) begin
            pop_percent = int'(random32() % 101);
            traffic(4, 70);
            set_accept((random32() % 8) != 0);
        end
        set_accept(1'b1);
        drain_queue();
        section_end("random traffic against the model");

        // Core reset in mid-traffic with the flag at 1
        traffic(2, 100);
        if (rx_toggle != 1'b1) begin
            traffic(1, 100);
        end
        core_cycles(2);
        set_core_reset(1'b0);
        core_cycles(6);
        events_before = seen_events;
        set_core_reset(1'b1);
        core_cycles(40);
        if (seen_events != events_before || rx_toggle != 1'b1) begin
            mismatch("record appeared after core reset with the flag at 1");
        end
        section_end("core reset release with rx_toggle high");

        // Records completed while the core is in reset are lost
        traffic(10, 60);
        set_core_reset(1'b0);
        events_before = seen_events;
        traffic(3, 100);
        core_cycles(3);
        set_core_reset(1'b1);
        core_cycles(30);
        if (seen_events != events_before) begin
            mismatch("record completed in reset was pushed");
        end
        traffic(6, 100);
        drain_queue();
        section_end("records completed in reset are lost");

        // Record completed in the first cycles after the release
        for (int delay = 0; delay < 8; delay++) begin
            @(negedge clk_d4_free);
            set_core_reset(1'b0);
            core_cycles(5 + delay);
            set_core_reset(1'b1);
            traffic(2, 100);
            core_cycles(10);
        end
        drain_queue();
        section_end("record right after the release");

        // rst_n as the top delivers it: both resets assert together, clk_d4
        // stops, clk_core leaves reset first and clk_d4 two of its own cycles
        // later
        traffic(2, 100);
        if (rx_toggle != 1'b1) begin
            traffic(1, 100);
        end
        @(negedge clk_d4_free);
        #2.0;
        core_rst_n    = 1'b0;
        d4_rst_n      = 1'b0;
        clk_d4_enable = 1'b0;
        events_before = seen_events;
        core_cycles(24);
        set_core_reset(1'b1);
        @(posedge clk_core);
        clk_d4_enable = 1'b1;
        @(posedge clk_d4);
        @(posedge clk_d4);
        #1.0;
        d4_rst_n = 1'b1;
        core_cycles(24);
        if (seen_events != events_before) begin
            mismatch("record appeared after rst_n");
        end
        traffic(20, 100);
        core_cycles(8);
        drain_queue();
        if (seen_events == events_before) begin
            mismatch("no record after rst_n");
        end
        section_end("rst_n with the receive domain released later");

        // clk_core stopped in reset while the flag rises
        if (rx_toggle == 1'b1) begin
            traffic(1, 100);
        end
        core_cycles(4);
        set_core_reset(1'b0);
        @(negedge clk_core_free);
        clk_core_enable = 1'b0;
        core_cycles(2);
        events_before = seen_events;
        traffic(1, 100);
        traffic(2, 0);
        core_rst_n = 1'b1;
        #20.0;
        clk_core_enable = 1'b1;
        core_cycles(30);
        if (seen_events != events_before || rx_toggle != 1'b1) begin
            mismatch("flag change with the clock stopped in reset was pushed");
        end
        traffic(8, 100);
        drain_queue();
        section_end("flag change while clk_core is stopped in reset");

        $display("INFO sent %0d, accepted %0d, dropped %0d, refused %0d, highest count %0d",
                 sent, model_accepted, model_dropped, model_refused, max_count);
        if (model_dropped == 0 || model_refused == 0 || max_count != DEPTH) begin
            $display("FAIL event classes or full queue not reached");
            failed_sections++;
        end
        if (failed_sections == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "chan_queue_tb failed");
        end
    end

endmodule
