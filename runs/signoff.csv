name,figure,value
fce_chan,bench_cycles_per_record,11.5
fce_chan,cell_area_um2,418802
fce_chan,core_area_um2,1.02601e+06
fce_chan,die_area_um2,1.02601e+06
fce_chan,excepted_endpoints,216
fce_chan,exceptions,5
fce_chan,hold_slack_ns,0.007122
fce_chan,max_delays_ns,7.14
fce_chan,period_ns,7.14
fce_chan,power_mw,8.86961
fce_chan,setup_slack_ns,0.475622
fce_chan,synth_cells,17650
fce_chan,timed_endpoints,14554
fce_chan,wire_length_um,1.19214e+06
fce_chip,bench_cycles_per_record,11.5
fce_chip,cell_area_um2,290442
fce_chip,core_area_um2,5.91447e+06
fce_chip,die_area_um2,9.84178e+06
fce_chip,excepted_endpoints,140
fce_chip,exceptions,13
fce_chip,hold_slack_ns,0.094798
fce_chip,max_delays_ns,7.14
fce_chip,period_ns,7.14
fce_chip,power_mw,64.3927
fce_chip,setup_slack_ns,0.107244
fce_chip,synth_cells,10313
fce_chip,timed_endpoints,10419
fce_chip,wire_length_um,2.08332e+06
