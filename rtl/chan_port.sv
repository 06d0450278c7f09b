// Pool port: request register, response register and four request credits
module chan_port (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // lookup side
    input  logic        lookup_req_valid,
    input  logic [2:0]  lookup_req_op,
    input  logic [9:0]  lookup_req_addr,
    input  logic [63:0] lookup_req_data,
    output logic        lookup_req_ready,
    output logic        lookup_rsp_valid,
    output logic [63:0] lookup_rsp_data,
    output logic        credits_full,

    // pool side
    output logic        req_valid,
    output logic [2:0]  req_op,
    output logic [9:0]  req_addr,
    output logic [63:0] req_data,
    input  logic        req_credit,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_data
);

    logic [2:0] credits;
    logic       send;
    logic       request_clk;
    logic       response_clk;

    // Credits
    assign lookup_req_ready = (credits != 3'd0);
    assign send             = lookup_req_valid & lookup_req_ready;
    assign credits_full     = (credits == 3'd4);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            credits <= 3'd4;
        end else if (send & ~req_credit) begin
            credits <= credits - 3'd1;
        end else if (req_credit & ~send) begin
            credits <= credits + 3'd1;
        end
    end

    // Request register
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= send;
        end
    end

    clk_gate u_request_gate (
        .clk        (clk_core),
        .enable     (send),
        .test_enable(scan_en),
        .gclk       (request_clk)
    );

    always_ff @(posedge request_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_op   <= 3'd0;
            req_addr <= 10'd0;
        end else begin
            req_op   <= lookup_req_op;
            req_addr <= lookup_req_addr;
        end
    end

    always_ff @(posedge request_clk) begin
        req_data <= lookup_req_data;
    end

    // Response register
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lookup_rsp_valid <= 1'b0;
        end else begin
            lookup_rsp_valid <= rsp_valid;
        end
    end

    clk_gate u_response_gate (
        .clk        (clk_core),
        .enable     (rsp_valid),
        .test_enable(scan_en),
        .gclk       (response_clk)
    );

    always_ff @(posedge response_clk) begin
        lookup_rsp_data <= rsp_data;
    end

endmodule
