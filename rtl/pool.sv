// Overflow pool: 1,024 lines in four single-port banks (bank a[1:0], row
// a[9:2]) behind four in-order port buffers. The head request of each buffer
// competes for the bank of its line, for the bank of the next stock line
// (APPEND), or for the spill unit (EVICT). READ and APPEND respond exactly
// two cycles after their grant, which keeps every port's responses in
// request order.
module pool (
    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic [3:0]   req_valid,
    input  logic [11:0]  req_op,
    input  logic [39:0]  req_addr,
    input  logic [255:0] req_data,
    output logic [3:0]   req_credit,
    output logic [3:0]   rsp_valid,
    output logic [255:0] rsp_data,
    output logic         pool_empty,
    output logic         evict_valid,
    output logic [63:0]  evict_word,
    input  logic         evict_ready,
    output logic [10:0]  pool_in_use
);

    localparam logic [2:0] OP_READ        = 3'd0;
    localparam logic [2:0] OP_WRITE_LINK  = 3'd1;
    localparam logic [2:0] OP_WRITE_MERGE = 3'd2;
    localparam logic [2:0] OP_WRITE_LINE  = 3'd3;
    localparam logic [2:0] OP_APPEND      = 3'd4;
    localparam logic [2:0] OP_EVICT       = 3'd5;
    localparam logic [2:0] OP_FREE        = 3'd6;
    localparam logic [2:0] OP_NONE        = 3'd7;

    logic [3:0]   head_valid;
    logic [11:0]  head_op;
    logic [39:0]  head_addr;
    logic [255:0] head_data;
    logic [3:0]   pop;

    logic [3:0]   is_read;
    logic [3:0]   is_append;
    logic [3:0]   is_free;
    logic [3:0]   line_request;
    logic [3:0]   append_request;
    logic [3:0]   append_empty;
    logic [3:0]   evict_head;
    logic [3:0]   free_head;
    logic [3:0]   discard;
    logic [31:0]  port_row;
    logic [255:0] port_data;
    logic [11:0]  port_field;

    logic [4:0]   bank_grant [4];
    logic [4:0]   bank_request [4];
    logic [63:0]  read_line [4];
    logic [3:0]   port_granted;
    logic [3:0]   evict_grant;

    logic         stock_valid;
    logic [9:0]   stock_line;
    logic [3:0]   free_token;
    logic [10:0]  free_link;
    logic         prefetch_request;
    logic [9:0]   prefetch_line;
    logic         take;
    logic         free;
    logic [9:0]   free_line;
    logic [43:0]  read_link;

    logic [3:0]   first_valid;
    logic [3:0]   first_append;
    logic [7:0]   first_bank;
    logic [10:0]  first_result;
    logic [3:0]   second_append;
    logic [7:0]   second_bank;
    logic [10:0]  second_result;

    // Port buffers
    for (genvar p = 0; p < 4; p++) begin : g_port
        pool_port_buffer u_buffer (
            .clk_core  (clk_core),
            .core_rst_n(core_rst_n),
            .scan_en   (scan_en),
            .in_valid  (req_valid[p]),
            .in_op     (req_op[3*p +: 3]),
            .in_addr   (req_addr[10*p +: 10]),
            .in_data   (req_data[64*p +: 64]),
            .pop       (pop[p]),
            .head_valid(head_valid[p]),
            .head_op   (head_op[3*p +: 3]),
            .head_addr (head_addr[10*p +: 10]),
            .head_data (head_data[64*p +: 64]),
            .credit    (req_credit[p])
        );

        // Head decode
        assign is_read[p]        = (head_op[3*p +: 3] == OP_READ);
        assign is_append[p]      = (head_op[3*p +: 3] == OP_APPEND);
        assign is_free[p]        = (head_op[3*p +: 3] == OP_FREE);
        assign line_request[p]   = head_valid[p] & ((head_op[3*p+2] == 1'b0) | (is_free[p] & free_token[p]));
        assign append_request[p] = head_valid[p] & is_append[p] & stock_valid;
        assign append_empty[p]   = head_valid[p] & is_append[p] & pool_empty;
        assign evict_head[p]     = head_valid[p] & (head_op[3*p +: 3] == OP_EVICT);
        assign free_head[p]      = head_valid[p] & is_free[p];
        assign discard[p]        = head_valid[p] & (head_op[3*p +: 3] == OP_NONE);

        // Bank access of the head
        // FREE writes the list head into the link field. Every other write
        // takes its fields from req_data.
        assign port_row[8*p +: 8]    = is_append[p] ? stock_line[9:2] : head_addr[10*p+2 +: 8];
        assign port_data[64*p +: 64] = {head_data[64*p+15 +: 49], is_free[p] ? free_link : head_data[64*p+4 +: 11], head_data[64*p +: 4]};
        assign port_field[3*p]       = (head_op[3*p +: 3] == OP_WRITE_LINK) | (head_op[3*p +: 3] == OP_WRITE_LINE) | is_append[p] | is_free[p];
        assign port_field[3*p+1]     = (head_op[3*p +: 3] == OP_WRITE_MERGE) | (head_op[3*p +: 3] == OP_WRITE_LINE) | is_append[p];
        assign port_field[3*p+2]     = (head_op[3*p +: 3] == OP_WRITE_LINE) | is_append[p];

        assign port_granted[p] = bank_grant[0][p] | bank_grant[1][p] | bank_grant[2][p] | bank_grant[3][p];
        assign pop[p]          = port_granted[p] | append_empty[p] | evict_grant[p] | discard[p];
    end

    // Banks
    for (genvar b = 0; b < 4; b++) begin : g_request
        for (genvar p = 0; p < 4; p++) begin : g_port_request
            assign bank_request[b][p] = (line_request[p] & (head_addr[10*p +: 2] == 2'(b))) | (append_request[p] & (stock_line[1:0] == 2'(b)));
        end
        assign bank_request[b][4] = prefetch_request & (prefetch_line[1:0] == 2'(b));
        assign read_link[11*b +: 11] = read_line[b][14:4];
    end

    pool_bank u_bank0 (
        .clk_core  (clk_core),
        .core_rst_n(core_rst_n),
        .scan_en   (scan_en),
        .request   (bank_request[0]),
        .row       ({prefetch_line[9:2], port_row}),
        .data      ({64'd0, port_data}),
        .field     ({3'd0, port_field}),
        .grant     (bank_grant[0]),
        .read_line (read_line[0])
    );

    pool_bank u_bank1 (
        .clk_core  (clk_core),
        .core_rst_n(core_rst_n),
        .scan_en   (scan_en),
        .request   (bank_request[1]),
        .row       ({prefetch_line[9:2], port_row}),
        .data      ({64'd0, port_data}),
        .field     ({3'd0, port_field}),
        .grant     (bank_grant[1]),
        .read_line (read_line[1])
    );

    pool_bank u_bank2 (
        .clk_core  (clk_core),
        .core_rst_n(core_rst_n),
        .scan_en   (scan_en),
        .request   (bank_request[2]),
        .row       ({prefetch_line[9:2], port_row}),
        .data      ({64'd0, port_data}),
        .field     ({3'd0, port_field}),
        .grant     (bank_grant[2]),
        .read_line (read_line[2])
    );

    pool_bank u_bank3 (
        .clk_core  (clk_core),
        .core_rst_n(core_rst_n),
        .scan_en   (scan_en),
        .request   (bank_request[3]),
        .row       ({prefetch_line[9:2], port_row}),
        .data      ({64'd0, port_data}),
        .field     ({3'd0, port_field}),
        .grant     (bank_grant[3]),
        .read_line (read_line[3])
    );

    // Allocator
    assign take      = |(port_granted & is_append);
    assign free      = |(port_granted & is_free);
    assign free_line = (head_addr[9:0] & {10{free_token[0]}}) | (head_addr[19:10] & {10{free_token[1]}}) | (head_addr[29:20] & {10{free_token[2]}}) | (head_addr[39:30] & {10{free_token[3]}});

    pool_alloc u_alloc (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .take            (take),
        .free            (free),
        .free_line       (free_line),
        .free_head       (free_head),
        .prefetch_grant  (bank_grant[0][4] | bank_grant[1][4] | bank_grant[2][4] | bank_grant[3][4]),
        .read_link       (read_link),
        .stock_valid     (stock_valid),
        .stock_line      (stock_line),
        .free_token      (free_token),
        .free_link       (free_link),
        .prefetch_request(prefetch_request),
        .prefetch_line   (prefetch_line),
        .pool_empty      (pool_empty),
        .pool_in_use     (pool_in_use)
    );

    // Spill path
    pool_evict_arb u_evict (
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .evict_head (evict_head),
        .head_data  (head_data),
        .evict_ready(evict_ready),
        .evict_valid(evict_valid),
        .evict_word (evict_word),
        .evict_grant(evict_grant)
    );

    // Responses
    // A READ result sits in its bank's read register two cycles after the
    // grant, and the APPEND result is delayed to the same cycle. One result
    // register serves every port because a single APPEND takes a line in a
    // cycle and every empty answer is the same.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_valid <= 4'd0;
            rsp_valid   <= 4'd0;
        end else begin
            first_valid <= (port_granted & (is_read | is_append)) | append_empty;
            rsp_valid   <= first_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < 4; p++) begin
            first_bank[2*p +: 2] <= head_addr[10*p +: 2];
        end
        first_append  <= is_append;
        first_result  <= {pool_empty, stock_line & {10{~pool_empty}}};
        second_append <= first_append;
        second_bank   <= first_bank;
        second_result <= first_result;
    end

    for (genvar p = 0; p < 4; p++) begin : g_response
        assign rsp_data[64*p +: 64] = second_append[p] ? {53'd0, second_result} : read_line[second_bank[2*p +: 2]];
    end

endmodule
