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
# same rows of every lane, the mirrored ones too: the strap offset plus the core's 11.34 um must be 1.16 um modulo
# 10 um, which puts the straps' bands 6.10 um plus a multiple of 20 um from every lane's outer edge. Of those
# offsets, 4.82 um puts a strap of each rail wholly inside the 37.80 um channel between the lane rows, where the
# TopMetal1 straps end 3.15 um clear of the lanes. At 14.82 um the VSS straps reached only 0.75 um past those ends,
# got no via in the channel, and its rows drew VSS along their Metal1 rails (2.07% of drop).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -spacing 8.0 -offset 46.02
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 40.0 -spacing 10.0 -offset 4.82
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
