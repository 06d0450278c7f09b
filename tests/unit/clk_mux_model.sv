// Behavioural clock mux for unit benches, in place of the kit cell
// The 10 ps delay moves the edges of every generator branch into one time
// step after the divider registers have switched. Without it a divided clock
// rises a delta cycle after clk_core and its registers would sample data
// that clk_core launched on the same edge.
`timescale 1ns / 1ps
module clk_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    assign #0.010 clk_out = select ? clk1 : clk0;

endmodule
