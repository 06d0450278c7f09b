// A partition netlist that lacks fce_chan, so that the channel instances
// link as black boxes
module flat_no_partition;
endmodule
