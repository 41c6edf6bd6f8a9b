# Setup repair at placement

# Repair setup once the placed wires are known, so that placement is judged
# on the paths that remain; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
