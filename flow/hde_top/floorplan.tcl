# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the lanes and their size
set lane_master [[ord::get_db] findMaster hde_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  if {[$block findInst $name] eq "NULL"} {
    error "lane $name not found"
  }
}

# Place the lanes as a 2x2 array in the west part, over a south strip of 37 rows
# The channels are 80 sites and 10 rows wide (38.40 and 37.80 um). The south lanes are mirrored, so that all four
# pin corners, in the south-east of an unmirrored lane, face the horizontal channel.
set strip [expr {37 * $row_height}]
set vertical_channel [expr {80 * $site_width}]
set horizontal_channel [expr {10 * $row_height}]
set west_x $core_x
set east_x [expr {$core_x + $lane_width + $vertical_channel}]
set south_y [expr {$core_y + $strip}]
set north_y [expr {$south_y + $lane_height + $horizontal_channel}]
place_macro -macro_name u_lane0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_lane1 -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name u_lane2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name u_lane3 -location [list $east_x $south_y] -orientation MX -exact

# Find the result banks, bank 0 first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
  error "expected two result banks, found [llength $banks]"
}

# Stack the result banks in the south-east corner, pins facing each other across a channel of 21 rows
# Bank 0 is mirrored so that its pins face up. The result buffer's bank registers sit in the channel between them.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_x [expr {$core_right - $bank_width}]
set bank_rows [expr {int(ceil([$bank_master getHeight] / double($dbu) / $row_height))}]
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $core_y] -orientation MX -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank_x [expr {$core_y + ($bank_rows + 21) * $row_height}]] \
  -orientation R0 -exact

# Reserve the keep-out for the chip's monitor: a strip 280 um wide down the east edge from the north-east corner,
# a twentieth of the die
set keepout_width 280.0
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
set keepout_height [expr {$die_area / 20.0 / $keepout_width}]
set keepout_x1 [expr {round(([$die xMax] / double($dbu) - $keepout_width) * $dbu)}]
set keepout_y1 [expr {round(([$die yMax] / double($dbu) - $keepout_height) * $dbu)}]
puts [format "Keep-out: %.2f by %.2f um from the north-east corner" $keepout_width $keepout_height]

# Keep cells out of it, and end the rows at its west side, so that no Metal1 rail enters it
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 [$core xMax] [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x1 - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# Keep Metal1 to Metal5 out of it
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 [$die xMax] [$die yMax]
}

# Keep functional logic out of the channels with soft blockages, which later repair may still fill with repeaters
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set horizontal [odb::dbBlockage_create $block [$lane2 xMin] [$lane2 yMax] [$lane3 xMax] [$lane0 yMin]]
$horizontal setSoft
set vertical [odb::dbBlockage_create $block [$lane2 xMax] [$lane2 yMin] [$lane3 xMin] [$lane1 yMax]]
$vertical setSoft

# Give the map input stage and each relay stage its own region along the south strip and the east column
source $::env(PROJECT_ROOT)/flow/hde_top/relay_regions.tcl
