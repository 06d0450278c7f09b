// I/O ground pad, kept with no signal pins
module pad_iovss;

    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
