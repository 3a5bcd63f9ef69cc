# Bad input of the placement check: one cell of the global placement 5 um inside the keep-out's west edge
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set x [expr {[$box xMin] + round(5.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match sg13g2_nand2_* [$master getName]]} {
    $inst setLocation [expr {$x - [$master getWidth]}] $y
    puts "Moved [$inst getName] 5 um into the keep-out"
    break
  }
}
