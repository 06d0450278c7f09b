# Setup repair at placement
# The flow repairs timing only after the clock tree, which leaves paths with
# weak drivers on long nets at placement. We size and buffer them here, with
# ideal clocks, and detailed placement legalizes the result.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -verbose
