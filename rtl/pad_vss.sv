// Core ground pad, kept with no signal pins
module pad_vss;

    (* keep *)
    sg13g2_IOPadVss u_cell ();

endmodule
