// One bit of the metal revision, read from one of two kit tie cells
module metal_rev #(
    parameter logic VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    // Both ties stay through synthesis, with the unused one left open, so a
    // revision change only moves the bit's net to the other tie's output on
    // Metal1 and above.
    (* keep *)
    sg13g2_tiehi u_high (
        .L_HI(high)
    );

    (* keep *)
    sg13g2_tielo u_low (
        .L_LO(low)
    );

    assign value = VALUE ? high : low;

endmodule
