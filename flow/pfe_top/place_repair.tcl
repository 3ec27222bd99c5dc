# Setup repair after placement

# Repair setup on the placed netlist
# Paths from the stream and AXI inputs reach deep into the register file and
# miss by up to 0.17 ns once placed, because placement only repairs slew and
# load. A light repair here, before the tree, recovers them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
