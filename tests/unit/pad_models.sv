// Behavioural pad wrappers for unit benches and lint, in place of the kit
// I/O cells

module pad_in (
    input  logic pad,
    output logic p2c
);

    assign p2c = pad;

endmodule

module pad_out4 (
    input  logic c2p,
    output logic pad
);

    assign pad = c2p;

endmodule

module pad_out16 (
    input  logic c2p,
    output logic pad
);

    assign pad = c2p;

endmodule

module pad_vdd;
endmodule

module pad_vss;
endmodule

module pad_iovdd;
endmodule

module pad_iovss;
endmodule
