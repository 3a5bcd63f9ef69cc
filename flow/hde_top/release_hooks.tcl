# ECO hook registers released

# Release the hook registers and their nets for scan replacement and the clock tree, then swap in the scan flops.
# The tie repair is done by now, so only the tie cell and its net stay held.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    puts "ECO hook register [$inst getName] released"
  }
}
foreach name {res_overflow u_result_buffer.res_overflow_q u_regs.status_write_bit2 u_regs.status_write_strobe
              u_regs.status_read_select u_regs.status_reserved_rdata_q} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO hook net $name not found"
  }
  $net setDoNotTouch 0
}
source $::env(PROJECT_ROOT)/flow/lib/scan_replace.tcl
