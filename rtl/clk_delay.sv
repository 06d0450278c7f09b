// Clock delay cell matching a divider flop's clock-to-output
module clk_delay (
    input  logic clk_in,
    output logic clk_out
);

    // dlygate4sd2 is within a few tens of picoseconds of a scan flop's
    // clock-to-output at the light load of one clock buffer input.
    sg13g2_dlygate4sd2_1 u_cell (
        .A(clk_in),
        .X(clk_out)
    );

endmodule
