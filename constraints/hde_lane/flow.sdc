# Lane constraints for the implementation flow

# The flow times functional clocks with test_mode and scan_en left free, so that shift paths get hold repair too.
set clk_period 8.696
source constraints/hde_lane/clocks.sdc
source constraints/hde_lane/ports.sdc
