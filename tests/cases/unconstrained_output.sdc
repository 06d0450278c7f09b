# Partition constraints with the budget of one request output removed
source [file join [file dirname [info script]] .. .. flow fce_chan fce_chan.sdc]
unset_output_delay -clock clk_core [get_ports req_valid]
