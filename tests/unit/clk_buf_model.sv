// Behavioural clock buffer for unit benches, in place of the kit cell
module clk_buf (
    input  logic clk_in,
    output logic clk_out
);

    assign clk_out = clk_in;

endmodule
