// Behavioural clock delay for unit benches, in place of the kit cell
// The cell stands for the dividers' clock-to-output, which the zero-delay
// register model does not have, so the model has no delay either.
module clk_delay (
    input  logic clk_in,
    output logic clk_out
);

    assign clk_out = clk_in;

endmodule
