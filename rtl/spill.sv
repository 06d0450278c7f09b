// Spill unit: a 256-word FIFO in two two-port SRAMs, written on clk_core and
// read on clk_d2, and a serializer that sends each word as four 16-bit beats,
// most significant first. The pointers cross between the two clocks as
// timed paths, and each side sees the other's pointer late but never early,
// so the read side errs towards empty and the write side towards full. Each
// port's lines are counted from the grant to the fourth beat, which the
// serializer reports by a toggle.
module spill (
    input  logic        clk_core,
    input  logic        clk_d2,
    input  logic        core_rst_n,
    input  logic        d2_rst_n,
    input  logic        core_sync_rst_n,
    input  logic        spill_clear_n,
    input  logic        scan_en,
    input  logic        evict_valid,
    input  logic [63:0] evict_word,
    output logic        evict_ready,
    output logic [3:0]  spill_busy,
    output logic [15:0] spill_lines,
    output logic        fifo_full_seen,
    output logic [15:0] spill_data,
    output logic        spill_valid,
    output logic        spill_clk
);

    logic        accept;
    logic        write_valid;
    logic        write_clk;
    logic [63:0] write_word;
    logic [8:0]  write_ptr;
    logic [8:0]  fill_next;
    logic [3:0]  done_seen;
    logic [3:0]  done_event;

    logic        fifo_has_word;
    logic        read_word;
    logic [8:0]  read_ptr;
    logic [63:0] read_data;
    logic        prefetch_valid;
    logic        load;
    logic        line_active;
    logic        line_end;
    logic [1:0]  beat;
    logic        word_clk;
    logic [63:0] word;
    logic [15:0] beat_data;
    logic        line_owned;
    logic [3:0]  done_toggle;

    // Write stage
    assign accept = evict_valid & evict_ready;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accept;
        end
    end

    clk_gate u_write_gate (
        .clk        (clk_core),
        .enable     (accept),
        .test_enable(scan_en),
        .gclk       (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_word <= evict_word;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_ptr <= '0;
        end else if (write_valid) begin
            write_ptr <= write_ptr + 9'd1;
        end
    end

    // Free space
    // Words in the SRAMs and the write stage after this edge, against the
    // read pointer as clk_core sees it. That pointer only moves on, so the
    // count is never low and ready never rises too early.
    assign fill_next = write_ptr + {8'd0, write_valid} + {8'd0, accept} - read_ptr;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            evict_ready <= 1'b0;
        end else begin
            evict_ready <= ~fill_next[8];
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fifo_full_seen <= 1'b0;
        end else if (fill_next[8]) begin
            fifo_full_seen <= 1'b1;
        end
    end

    // FIFO memories
    sram_2p_256x32 u_fifo_lo (
        .write_clk (clk_core),
        .write     (write_valid),
        .write_addr(write_ptr[7:0]),
        .wdata     (write_word[31:0]),
        .read_clk  (clk_d2),
        .read      (read_word),
        .read_addr (read_ptr[7:0]),
        .rdata     (read_data[31:0])
    );

    sram_2p_256x32 u_fifo_hi (
        .write_clk (clk_core),
        .write     (write_valid),
        .write_addr(write_ptr[7:0]),
        .wdata     (write_word[63:32]),
        .read_clk  (clk_d2),
        .read      (read_word),
        .read_addr (read_ptr[7:0]),
        .rdata     (read_data[63:32])
    );

    // Read and prefetch
    // A word written on a clk_core edge is seen by clk_d2 one clk_core cycle
    // later at the earliest, so a read never meets the write of its own
    // address. The SRAM outputs hold the prefetched word until it is loaded.
    assign fifo_has_word = read_ptr != write_ptr;
    assign read_word     = fifo_has_word & (~prefetch_valid | load);

    always_ff @(posedge clk_d2 or negedge d2_rst_n) begin
        if (!d2_rst_n) begin
            read_ptr <= '0;
        end else if (read_word) begin
            read_ptr <= read_ptr + 9'd1;
        end
    end

    always_ff @(posedge clk_d2 or negedge d2_rst_n) begin
        if (!d2_rst_n) begin
            prefetch_valid <= 1'b0;
        end else if (read_word) begin
            prefetch_valid <= 1'b1;
        end else if (load) begin
            prefetch_valid <= 1'b0;
        end
    end

    // Serializer
    // The serializer and the output registers take core_sync_rst_n as a
    // synchronous reset, so a line in progress keeps whole beats. The
    // asynchronous d2_rst_n reaches them only through load, at a line
    // boundary, and a line started there is cut after its first beat.
    // spill_clear_n acts only once clk_d2 has been held low in a long reset,
    // for the power-up case in which it never rose.
    assign line_end = line_active & (beat == 2'd3);
    assign load     = prefetch_valid & (~line_active | line_end);

    always_ff @(posedge clk_d2 or negedge spill_clear_n) begin
        if (!spill_clear_n) begin
            line_active <= 1'b0;
        end else if (!core_sync_rst_n) begin
            line_active <= 1'b0;
        end else begin
            line_active <= load | (line_active & ~line_end);
        end
    end

    always_ff @(posedge clk_d2 or negedge spill_clear_n) begin
        if (!spill_clear_n) begin
            beat <= 2'd0;
        end else if (!core_sync_rst_n) begin
            beat <= 2'd0;
        end else if (line_active) begin
            beat <= beat + 2'd1;
        end
    end

    clk_gate u_word_gate (
        .clk        (clk_d2),
        .enable     (load),
        .test_enable(scan_en),
        .gclk       (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= read_data;
    end

    always_comb begin
        case (beat)
            2'd0:    beat_data = word[63:48];
            2'd1:    beat_data = word[47:32];
            2'd2:    beat_data = word[31:16];
            default: beat_data = word[15:0];
        endcase
    end

    // Output registers, placed at the north pads
    always_ff @(posedge clk_d2 or negedge spill_clear_n) begin
        if (!spill_clear_n) begin
            spill_valid <= 1'b0;
            spill_data  <= '0;
        end else if (!core_sync_rst_n) begin
            spill_valid <= 1'b0;
            spill_data  <= '0;
        end else begin
            spill_valid <= line_active;
            spill_data  <= beat_data & {16{line_active}};
        end
    end

    clk_inv u_spill_clk_inv (
        .clk_in (clk_d2),
        .clk_out(spill_clk)
    );

    // Line sent, one toggle per port
    // A reset pulse too short for core_sync_rst_n leaves the serializer
    // running, and the line it finishes was counted before the reset.
    // line_owned is cleared with the FIFO, so that line sends no toggle.
    always_ff @(posedge clk_d2 or negedge d2_rst_n) begin
        if (!d2_rst_n) begin
            line_owned <= 1'b0;
        end else if (load) begin
            line_owned <= 1'b1;
        end
    end

    always_ff @(posedge clk_d2 or negedge d2_rst_n) begin
        if (!d2_rst_n) begin
            done_toggle <= '0;
        end else if (line_end & line_owned) begin
            done_toggle[word[63:62]] <= ~done_toggle[word[63:62]];
        end
    end

    // Toggle edges in clk_core
    // A toggle is launched on a clk_core edge and seen on the next, exactly
    // once, whatever the phase of clk_d2.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            done_seen <= '0;
        end else begin
            done_seen <= done_toggle;
        end
    end

    assign done_event = done_toggle ^ done_seen;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spill_lines <= '0;
        end else if (|done_event) begin
            spill_lines <= spill_lines + 16'd1;
        end
    end

    // Lines per port, from grant to fourth beat
    // The grant is registered before it is counted, which takes the pool's
    // EVICT arbitration off the count's adder. A line cannot leave in the
    // cycle after its grant, so busy stays exactly as if counted at once.
    for (genvar p = 0; p < 4; p++) begin : g_port
        logic       count_up;
        logic       count_down;
        logic [8:0] line_count;
        logic       granted;

        assign count_up   = accept & (evict_word[63:62] == 2'(p));
        assign count_down = done_event[p];

        always_ff @(posedge clk_core or negedge core_rst_n) begin
            if (!core_rst_n) begin
                granted    <= 1'b0;
                line_count <= '0;
            end else begin
                granted    <= count_up;
                line_count <= line_count + {8'd0, granted} - {8'd0, count_down};
            end
        end

        assign spill_busy[p] = granted | (line_count != 9'd0);
    end

endmodule
