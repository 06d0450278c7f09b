// Round-robin arbiter, the first requester after the last accepted grant wins
module pool_arbiter #(
    parameter int N = 5
) (
    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic [N-1:0] request,
    input  logic         accept,
    output logic [N-1:0] grant
);

    logic [N-1:0] priority_mask;
    logic [N-1:0] masked;
    logic [N-1:0] candidates;

    assign masked     = request & priority_mask;
    assign candidates = (masked != '0) ? masked : request;
    assign grant      = candidates & (~candidates + N'(1));

    // Requesters above the last winner go first next time
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            priority_mask <= '0;
        end else if (accept && (grant != '0)) begin
            priority_mask <= ~((grant << 1) - N'(1));
        end
    end

endmodule
