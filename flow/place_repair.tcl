# Setup repair on the placed netlist, ahead of legalization; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
