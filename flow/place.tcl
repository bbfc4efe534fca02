# psc setup repair after detailed placement

# ORFS repairs setup only at the floorplan, before wires and scan flops. The
# placed netlist is repaired here with ideal clocks, and the cells it adds or
# resizes are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Buffers from placement and repair join the supply nets.
global_connect
