# Global routing resources of the top
#
# The horizontal channel between the lanes carries every broadcast net: its 37.8 um give about 180 tracks on Metal3
# and Metal5, and with the kit-wide reserve of 35% of Metal3 and 15% of Metal5 the global router had 111 of them for
# 110 nets across the channel's middle, and overflowed into the lanes by 2,660. The top's own logic is sparse, so
# the top reserves only 10% of Metal3 and 2% of Metal5; with 15% and 5%, about 20 gcells at the channel's east end
# still overflowed after the clock tree. Region adjustments, which would have kept the reserve over
# the top's logic, upset the router's count of the lanes' blocked capacity, and are not used.
#
# The strip reaches the east column only through the gap between lane 3 and the result banks, 98 um wide, and over
# the banks on TopMetal1. With the kit-wide reserve of 15% on Metal4 and TopMetal1, the gap's foot overflowed, and
# global routing took nets between the strip and the east column round both channels: on 893c640's top a net
# of the registers' clock tree ran 5.3 mm, 1.9 ns late at the fast corner, and the east lanes' scan outputs 5.2 to
# 5.5 mm. TopMetal1's 2.28 um pitch gives about three tracks a gcell, which a 15% reserve rounds down to two. With
# 5% on Metal4 and none on TopMetal1 the same clock-tree database routed with no overflow, the longest of those nets
# 1.7 mm; TopMetal1 alone cleared the overflow but left that clock net 2.8 mm long, and Metal4 alone left 12 overflows
# and the scan outputs' detours. Metal4 and TopMetal1 carry no cell pins.
#
# The gap between lane 3 and the result banks carries every net between the strip and the east column, and its foot
# overflowed on Metal2 under the kit-wide reserve of 55%, which the top's sparse rows do not need. On f989d79's
# clock-tree database global routing then took 42 nets round both channels, 4 mm and more for each (the worst path
# -7.748 ns, through a driver of 0.98 pF); with 30% of Metal2 reserved the same database routed with no overflow, no
# such detour and -0.322 ns, and 123 mm less wire.
source [file join [file dirname [file normalize [info script]]] .. lib fastroute.tcl]
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.02
set_global_routing_layer_adjustment TopMetal1 0.0
