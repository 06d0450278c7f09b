# Every cell of u_chan1 half as slow again on late data paths, as a
# partition netlist from a weaker corner would be, so that its own setup
# paths fail
set_timing_derate -late -cell_delay -data 1.5 [get_cells u_chan1/*]
