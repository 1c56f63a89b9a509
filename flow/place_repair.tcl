# Setup repair after placement

# Repair setup now, on placement wires, so that the clock tree starts from a
# design that meets its period with ideal clocks.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 901 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
