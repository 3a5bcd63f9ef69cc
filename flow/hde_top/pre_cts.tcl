# Before the clock tree

source $::env(PROJECT_ROOT)/flow/hde_top/relay_release.tcl
source $::env(PROJECT_ROOT)/flow/hde_top/clock_roots.tcl
