// 16 mA output pad; supply pins are connected by the flow
module pad_out16 (
    input  logic c2p,
    output wire  pad
);

    sg13g2_IOPadOut16mA u_cell (
        .c2p(c2p),
        .pad(pad)
    );

endmodule
