# Power grid

# supply nets: core cells, memories and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The five VDD and five VSS pads feed a TopMetal ring in the 50 um
# between the pad row and the core; TopMetal2 and TopMetal1 straps cross the
# core and reach the cell rails on Metal1. The ring's wires are 15 um wide and
# 5 um apart, its north and south sides on TopMetal2, where the kit's rule
# TM2.bR asks 5 um beside a line wider than 5 um over a run of more than
# 50 um (signoff/rules/tm2_wide_space.drc); its west and east sides on
# TopMetal1 keep the same spacing, so the ring's corners meet. The outer wire
# ends 43 um from the core, 7 um short of the pad row.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 \
  -core_offsets 8.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 reaches the rails through via stacks that close the signal layers
# below it, so its straps are narrow.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Memory grid. The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns
# from edge to edge; Metal5 straps across them reach up to TopMetal1. The
# straps are 10 um apart, so both the short VDD! columns at the pin edge and
# the array columns get several of them.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -grid_over_boundary -halo 2.0
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
