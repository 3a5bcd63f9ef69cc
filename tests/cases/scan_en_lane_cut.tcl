# Bad case for scripts/check_scan_in.tcl at the top: the first lane's scan_en pin is taken off its net, as if the
# lane's scan enable came from elsewhere; the check must fail
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hde_lane"} {
    [$inst findITerm scan_en] disconnect
    puts "[$inst getName]/scan_en disconnected"
    break
  }
}
