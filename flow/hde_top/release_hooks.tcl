# ECO hook registers released

# Release the hook registers for scan and the clock tree, then swap in the scan flops
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    puts "ECO hook register [$inst getName] released"
  }
}
source $::env(PROJECT_ROOT)/flow/lib/scan_replace.tcl
