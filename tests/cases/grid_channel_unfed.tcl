# Bad case: VSS unfed in the lane-row channel

# Drop the VSS vias to TopMetal2 between the lane rows, as the fifth pass's strap offset left them, then check
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set dropped 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box yMin] < 1387260 || [$box yMax] > 1425060} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[$via getTopLayer] eq $tm2} {
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
}
puts "Dropped $dropped VSS vias to TopMetal2 in the channel"
if {$dropped == 0} {
  error "no VSS via to drop in the channel"
}
source $::env(PROJECT_ROOT)/flow/hde_top/check_feeds.tcl
