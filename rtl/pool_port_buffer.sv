// Four-entry request buffer of one pool port. Requests from the partition's
// request register go straight into the entries, which form a shift queue
// with the head in entry 0, so the arbiters see the head straight from
// flip-flops. Each entry has its own clock gate, opened only when the entry
// loads. A credit pulse follows every entry that leaves.
module pool_port_buffer (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [2:0]  in_op,
    input  logic [9:0]  in_addr,
    input  logic [63:0] in_data,
    input  logic        pop,
    output logic        head_valid,
    output logic [2:0]  head_op,
    output logic [9:0]  head_addr,
    output logic [63:0] head_data,
    output logic        credit
);

    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [76:0] in_word;

    logic [76:0] entry      [4];
    logic [76:0] entry_next [4];
    logic [3:0]  entry_shift;
    logic [3:0]  entry_fill;
    logic [3:0]  entry_load;
    logic [3:0]  entry_clk;

    assign in_word = {in_op, in_addr, in_data};

    // Entry loads
    // With a pop every held entry moves down by one, and a push writes the
    // first free entry after that move. The data select does not depend on
    // the pop, which is late, because an entry that loads without a pop is
    // always at or above count and takes the input anyway.
    for (genvar i = 0; i < 4; i++) begin : g_entry
        if (i < 3) begin : g_shift
            assign entry_shift[i] = pop & (count > 3'(i + 1));
            assign entry_next[i]  = (count > 3'(i + 1)) ? entry[i+1] : in_word;
        end else begin : g_last
            assign entry_shift[i] = 1'b0;
            assign entry_next[i]  = in_word;
        end

        assign entry_fill[i] = in_valid & (pop ? (count == 3'(i + 1)) : (count == 3'(i)));
        assign entry_load[i] = entry_shift[i] | entry_fill[i];

        clk_gate u_gate (
            .clk        (clk_core),
            .enable     (entry_load[i]),
            .test_enable(scan_en),
            .gclk       (entry_clk[i])
        );

        logic [76:0] stored;

        always_ff @(posedge entry_clk[i]) begin
            stored <= entry_next[i];
        end

        assign entry[i] = stored;
    end

    // Occupancy and credit
    assign count_next = count + 3'(in_valid) - 3'(pop);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count      <= 3'd0;
            head_valid <= 1'b0;
            credit     <= 1'b0;
        end else begin
            count      <= count_next;
            head_valid <= (count_next != 3'd0);
            credit     <= pop;
        end
    end

    assign head_op    = entry[0][76:74];
    assign head_addr  = entry[0][73:64];
    assign head_data  = entry[0][63:0];

endmodule
