// Input pad; supply pins are connected by the flow
module pad_in (
    input  logic pad,
    output logic p2c
);

    sg13g2_IOPadIn u_cell (
        .pad(pad),
        .p2c(p2c)
    );

endmodule
