// Bucket hash: CRC-16 (0x1021) over {row, column} folded to 9 bits
module chan_hash (
    input  logic [15:0] seed,
    input  logic [13:0] row,
    input  logic [9:0]  column,
    output logic [8:0]  bucket         // combinational
);

    localparam logic [15:0] POLY = 16'h1021;

    // Taps of one CRC bit over {seed, row, column}
    // The CRC is linear, so we run the bit-serial register once on one-hot
    // vectors at elaboration. Every result bit then becomes a single parity
    // of its taps, which synthesis builds as a balanced XOR tree instead of
    // a 24-deep chain.
    function automatic logic [39:0] crc_taps(input int position);
        logic [39:0] state [16];
        logic [39:0] feedback;
        for (int i = 0; i < 16; i++) begin
            state[i] = 40'd1 << (24 + i);
        end
        for (int k = 23; k >= 0; k--) begin
            feedback = state[15] ^ (40'd1 << k);
            for (int i = 15; i > 0; i--) begin
                state[i] = POLY[i] ? (state[i-1] ^ feedback) : state[i-1];
            end
            state[0] = feedback;
        end
        return state[position];
    endfunction

    logic [39:0] source;
    logic [15:0] crc;

    assign source = {seed, row, column};

    for (genvar i = 0; i < 16; i++) begin : g_crc
        localparam logic [39:0] TAPS = crc_taps(i);
        assign crc[i] = ^(source & TAPS);
    end

    // Fold
    assign bucket = crc[8:0] ^ {2'b00, crc[15:9]};

endmodule
