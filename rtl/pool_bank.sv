// One pool bank: a 256x64 single-port SRAM shared by the four ports and the
// free-list manager. The winner drives the SRAM pins in the cycle of its
// grant, and a read lands in the read register one cycle later, which the
// SRAM's outputs feed directly. Writes enable three field groups (link, mask
// and count, and the rest of the line) through the bit mask.
module pool_bank (
    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic [4:0]   request,
    input  logic [39:0]  row,
    input  logic [319:0] data,
    input  logic [14:0]  field,
    output logic [4:0]   grant,
    output logic [63:0]  read_line
);

    logic [3:0]  port_grant;
    logic        enable;
    logic        write;
    logic [7:0]  row_sel;
    logic [63:0] data_sel;
    logic [2:0]  field_sel;
    logic [63:0] mask;
    logic [63:0] sram_rdata;
    logic        read_pending;
    logic        read_clk;

    // Requester 4, the free-list manager, goes first. It asks at most every
    // second cycle, so the ports keep half of the bank at least. In a plain
    // round robin over five, its grants would reset the rotation of the bank
    // that holds the next stock line, and the lowest port would win every
    // APPEND.
    pool_arbiter #(
        .N(4)
    ) u_arbiter (
        .clk_core  (clk_core),
        .core_rst_n(core_rst_n),
        .request   (request[3:0]),
        .accept    (~request[4]),
        .grant     (port_grant)
    );

    assign grant = {request[4], port_grant & {4{~request[4]}}};

    // Winner select
    always_comb begin
        row_sel   = '0;
        data_sel  = '0;
        field_sel = '0;
        for (int r = 0; r < 5; r++) begin
            row_sel   = row_sel | (row[8*r +: 8] & {8{grant[r]}});
            data_sel  = data_sel | (data[64*r +: 64] & {64{grant[r]}});
            field_sel = field_sel | (field[3*r +: 3] & {3{grant[r]}});
        end
    end

    // The memory enable is the OR of the requests, which equals the OR of
    // the grants and settles earlier.
    assign enable = |request;
    assign write  = |field_sel;
    assign mask   = {{25{field_sel[2]}}, {24{field_sel[1]}}, {11{field_sel[0]}}, {4{field_sel[2]}}};

    sram_1p_256x64 u_sram (
        .clk   (clk_core),
        .enable(enable),
        .write (write),
        .addr  (row_sel),
        .wdata (data_sel),
        .wmask (mask),
        .rdata (sram_rdata)
    );

    // Read register
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    clk_gate u_read_gate (
        .clk        (clk_core),
        .enable     (read_pending),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_line <= sram_rdata;
    end

endmodule
