# ECO hooks kept

# Hold the overflow ECO's hooks against dead-logic removal at the floorplan and tie repair at placement. The result
# buffer's res_overflow register and the status write's bit 2 register drive nothing in the base design, and the
# fifth and sixth passes' floorplan stage removed them with their gates; the tie repair gave the reserved bit's
# register another tie net. The cells and all nets but the tie net are released after the floorplan
# (release_hooks.tcl): the clock tree builder stops on a register that may not be touched (ODB-0370), scan
# replacement passes over a register on a held net, and the supply connection over a held cell.
set block [ord::get_db_block]
set kept 0
foreach pattern {u_result_buffer.res_overflow* u_regs.status_write_bit2* u_regs.status_reserved_rdata_q*
                 u_regs.u_status_reserved_tie.*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
foreach name {res_overflow u_result_buffer.res_overflow_q u_regs.status_write_bit2 u_regs.status_clear_pulse
              u_regs.status_read_select u_regs.status_reserved_tie u_regs.status_reserved_rdata_q} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO hook net $name not found"
  }
  $net setDoNotTouch 1
}
if {$kept != 4} {
  error "found $kept of the 4 ECO hook cells"
}
puts "ECO hooks: 4 cells and 7 nets kept"
