# ECO hook cells released

# Release the hook cells and their nets for scan replacement, the clock tree and the supply connection, then swap in
# the scan flops. The tie repair is done by now, so only the tie net stays held; a held cell gets no supply pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "ECO hook cell [$inst getName] released"
  }
}
foreach name {res_overflow u_result_buffer.res_overflow_q u_regs.status_write_bit2 u_regs.status_clear_pulse
              u_regs.status_read_select u_regs.status_reserved_rdata_q} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO hook net $name not found"
  }
  $net setDoNotTouch 0
}
source $::env(PROJECT_ROOT)/flow/lib/scan_replace.tcl
