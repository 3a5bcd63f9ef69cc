# Top power grid

# Connect the cells', the result banks' and the lanes' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top's own rows: Metal1 rails, TopMetal1 straps, TopMetal2 straps across the die
# The TopMetal1 offset puts one VDD and one VSS strap inside the vertical channel, whose rows have no other feed.
# TopMetal2 carries the current from the edge taps, so it is wide: a quarter of the height for each net.
# The lane's own TopMetal2 fill lies under these straps (scripts/fill_gds.py, under=), so the straps must cross the
# same rows of every lane, the mirrored ones too. Their 10 um bands repeat every 20 um from y = 16.34 um + offset
# - 10, which is 11.28 um above a lane's edge in the lanes at R0 (y 1425.06 um) and the mirror of 0.92 um in the
# lanes at MX (top edge 1387.26 um) at the offset of 10 um of the fourth pass: 3.25% of the lane lay under all four
# lanes' straps. An offset of 14.82 um puts both at 16.10 um, and 49.65% of the lane lies under all four.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -spacing 8.0 -offset 46.02
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 40.0 -spacing 10.0 -offset 14.82
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name lane -macro -cells hde_lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# Result banks: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
