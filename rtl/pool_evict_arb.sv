// EVICT selection: one port head a cycle in round-robin order, tagged with
// its channel and sent as a spill word. The selection comes from the port
// buffers alone, so evict_valid never waits on evict_ready, and the head
// leaves its buffer only in the cycle the spill unit takes the word.
module pool_evict_arb (
    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic [3:0]   evict_head,
    input  logic [255:0] head_data,
    input  logic         evict_ready,
    output logic         evict_valid,
    output logic [63:0]  evict_word,
    output logic [3:0]   evict_grant
);

    logic [3:0] select;

    pool_arbiter #(
        .N(4)
    ) u_arbiter (
        .clk_core  (clk_core),
        .core_rst_n(core_rst_n),
        .request   (evict_head),
        .accept    (evict_ready),
        .grant     (select)
    );

    assign evict_valid = |evict_head;
    assign evict_grant = select & {4{evict_ready}};

    // Spill word {channel, reason, zero, count, row, column, mask}
    always_comb begin
        evict_word = '0;
        for (int p = 0; p < 4; p++) begin
            evict_word = evict_word | ({2'(p), head_data[64*p+1 -: 2], 12'd0, head_data[64*p+22 -: 8], head_data[64*p+62 -: 40]} & {64{select[p]}});
        end
    end

endmodule
