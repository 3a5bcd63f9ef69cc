# Bad case for scripts/check_scan_in.tcl: a logic gate's input joins the net of the first scan_in port, as if
# scan_in fed functional logic; the check must fail
set port [lindex [lsort [lmap b [$block getBTerms] {
  if {[string match "scan_in*" [$b getName]]} { $b getName } else { continue }
}]] 0]
set net [[$block findBTerm $port] getNet]
set gate ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no NAND gate to connect"
}
set pin [$gate findITerm A]
$pin disconnect
$pin connect $net
puts "[$gate getName]/A now on $port's net"
