// I/O supply pad, kept with no signal pins
module pad_iovdd;

    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
