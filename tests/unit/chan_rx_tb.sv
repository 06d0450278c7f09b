// Unit testbench of chan_rx
`timescale 1ns / 1ps

module chan_rx_tb;

    localparam int MAX_BEATS = 20000;

    logic        clk_d4 = 1'b0;
    logic        d4_rst_n = 1'b1;
    logic [9:0]  fail_data = '0;
    logic        fail_frame = 1'b0;
    logic [39:0] rx_record;
    logic        rx_toggle;
    logic [5:0]  frame_errors;

    chan_rx dut (
        .clk_d4      (clk_d4),
        .d4_rst_n    (d4_rst_n),
        .fail_data   (fail_data),
        .fail_frame  (fail_frame),
        .rx_record   (rx_record),
        .rx_toggle   (rx_toggle),
        .frame_errors(frame_errors)
    );

    always #14.28 clk_d4 = ~clk_d4;

    // Random numbers
    logic [31:0] rng_state = 32'h1234_5678;

    function automatic logic [31:0] random32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    // Reference model
    // State after the beat driven in cycle c, indexed by c. The DUT shows the
    // state of beat c at the falling edge of cycle c + 2.
    bit          model_open;
    int          model_index;
    logic [39:0] model_partial;
    int          model_records;
    int          model_errors;
    logic [39:0] model_last;
    bit          in_reset = 1'b1;

    int          history_records [MAX_BEATS];
    int          history_errors  [MAX_BEATS];
    logic [39:0] history_last    [MAX_BEATS];

    int cycle = 0;
    int section_errors = 0;
    int failed_sections = 0;
    int total_records = 0;
    int total_frame_errors = 0;

    task automatic model_beat(input logic frame, input logic [9:0] data);
        if (in_reset) begin
            model_open = 1'b0;
        end else if (frame) begin
            if (model_open) begin
                model_errors++;
                total_frame_errors++;
            end
            model_open    = 1'b1;
            model_index   = 1;
            model_partial = {30'd0, data};
        end else if (model_open) begin
            model_partial = {model_partial[29:0], data};
            model_index++;
            if (model_index == 4) begin
                model_open  = 1'b0;
                model_records++;
                total_records++;
                model_last  = model_partial;
            end
        end
        history_records[cycle] = model_records;
        history_errors[cycle]  = model_errors;
        history_last[cycle]    = model_last;
    endtask

    task automatic check_outputs();
        int past;
        past = cycle - 2;
        if (past < 0) begin
            return;
        end
        if (rx_toggle !== 1'(history_records[past])) begin
            $display("  cycle %0d: rx_toggle %b, expected %0d records", cycle, rx_toggle, history_records[past]);
            section_errors++;
        end else if (history_records[past] != 0 && rx_record !== history_last[past]) begin
            $display("  cycle %0d: rx_record %h, expected %h", cycle, rx_record, history_last[past]);
            section_errors++;
        end
        if (frame_errors !== 6'(history_errors[past])) begin
            $display("  cycle %0d: frame_errors %0d, expected %0d", cycle, frame_errors, 6'(history_errors[past]));
            section_errors++;
        end
    endtask

    // One beat per clk_d4 cycle, driven and checked at the falling edge
    task automatic beat(input logic frame, input logic [9:0] data);
        @(negedge clk_d4);
        check_outputs();
        fail_frame = frame;
        fail_data  = data;
        model_beat(frame, data);
        cycle++;
    endtask

    task automatic idle(input int beats);
        repeat (beats) begin
            beat(1'b0, 10'(random32()));
        end
    endtask

    task automatic send_record(input logic [39:0] record);
        beat(1'b1, record[39:30]);
        beat(1'b0, record[29:20]);
        beat(1'b0, record[19:10]);
        beat(1'b0, record[9:0]);
    endtask

    // Reset is asserted and released at a falling edge, between beats
    task automatic set_reset(input logic level);
        @(negedge clk_d4);
        check_outputs();
        d4_rst_n = level;
        if (!level) begin
            in_reset      = 1'b1;
            model_open    = 1'b0;
            model_records = 0;
            model_errors  = 0;
            model_last    = '0;
            history_records[cycle - 1] = 0;
            history_errors[cycle - 1]  = 0;
        end else begin
            in_reset = 1'b0;
        end
        fail_frame = 1'b1;
        fail_data  = 10'(random32());
        model_beat(fail_frame, fail_data);
        cycle++;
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

    // Watchdog
    initial begin
        #1ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $fatal(1, "chan_rx_tb timed out");
    end

    initial begin
        int seed;

        if ($value$plusargs("seed=%d", seed)) begin
            rng_state = 32'(seed) ^ 32'h9E37_79B9;
        end

        // Reset with beats on the pins
        #1.0;
        d4_rst_n = 1'b0;
        history_records[0] = 0;
        history_errors[0]  = 0;
        history_last[0]    = '0;
        repeat (4) begin
            beat(1'b1, 10'(random32()));
        end
        for (int i = 0; i < 6; i++) begin
            beat(i == 1, 10'(random32()));
        end
        if (rx_toggle !== 1'b0 || frame_errors !== 6'd0) begin
            section_errors++;
        end
        set_reset(1'b1);
        idle(4);
        section_end("reset holds the receiver idle");

        // Single records with idle gaps
        send_record(40'hA5_5A0F_F0C3);
        idle(3);
        send_record(40'h00_0000_0001);
        idle(1);
        send_record(40'hFF_FFFF_FFFF);
        idle(5);
        section_end("single records");

        // Back-to-back records
        for (int i = 0; i < 64; i++) begin
            send_record({random32(), 8'(random32())});
        end
        idle(4);
        section_end("back-to-back records");

        // Frame errors in beats 1, 2 and 3
        for (int position = 1; position <= 3; position++) begin
            beat(1'b1, 10'(random32()));
            repeat (position - 1) begin
                beat(1'b0, 10'(random32()));
            end
            send_record({random32(), 8'(random32())});
            idle(2);
        end
        send_record({random32(), 8'(random32())});
        beat(1'b1, 10'(random32()));
        beat(1'b1, 10'(random32()));
        beat(1'b1, 10'(random32()));
        beat(1'b0, 10'(random32()));
        beat(1'b0, 10'(random32()));
        beat(1'b0, 10'(random32()));
        idle(4);
        section_end("frame errors drop the partial record");

        // Error counter wraps
        repeat (70) begin
            beat(1'b1, 10'(random32()));
        end
        idle(4);
        send_record(40'h12_3456_789A);
        idle(4);
        section_end("frame error count wraps at 64");

        // Reset inside a record
        beat(1'b1, 10'(random32()));
        beat(1'b0, 10'(random32()));
        set_reset(1'b0);
        repeat (5) begin
            beat(1'b0, 10'(random32()));
        end
        set_reset(1'b1);
        beat(1'b0, 10'(random32()));
        beat(1'b0, 10'(random32()));
        send_record(40'hC0_FFEE_0102);
        idle(3);
        beat(1'b1, 10'(random32()));
        beat(1'b0, 10'(random32()));
        beat(1'b0, 10'(random32()));
        set_reset(1'b0);
        beat(1'b1, 10'(random32()));
        set_reset(1'b1);
        idle(2);
        send_record(40'h3C_0000_FFFF);
        idle(4);
        section_end("reset in a record");

        // Random traffic
        for (int i = 0; i < 4000; i++) begin
            logic [31:0] choice;
            choice = random32();
            if (choice[2:0] == 3'd0) begin
                beat(1'b1, 10'(random32()));
            end else if (choice[2:0] < 3'd3) begin
                beat(1'b0, 10'(random32()));
            end else begin
                send_record({random32(), 8'(random32())});
            end
        end
        idle(4);
        section_end("random traffic against the model");

        $display("INFO records %0d, frame errors %0d, beats %0d", total_records, total_frame_errors, cycle);
        if (failed_sections == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "chan_rx_tb failed");
        end
    end

endmodule
