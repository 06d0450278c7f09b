# Partition constraints with one exception on a port that does not exist
source [file join [file dirname [info script]] .. .. flow fce_chan fce_chan.sdc]
set_false_path -from [get_ports rsp_datum*]
