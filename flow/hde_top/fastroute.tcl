# Global routing resources of the top
#
# The horizontal channel between the lanes carries every broadcast net: its 37.8 um give about 180 tracks on Metal3
# and Metal5, and with the kit-wide reserve of 35% of Metal3 and 15% of Metal5 the global router had 111 of them for
# 110 nets across the channel's middle, and overflowed into the lanes by 2,660. The top's own logic is sparse, so
# the top reserves only 10% of Metal3 and 2% of Metal5; with 15% and 5%, about 20 gcells at the channel's east end
# still overflowed after the clock tree. Region adjustments, which would have kept the reserve over
# the top's logic, upset the router's count of the lanes' blocked capacity, and are not used.
source [file join [file dirname [file normalize [info script]]] .. lib fastroute.tcl]
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal5 0.02
