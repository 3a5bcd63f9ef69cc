# Fence each bank's own cells into its pin channel, after global placement
#
# Signals cannot cross an SRAM upright: its obstructions cover Metal1 to Metal4, and Metal5 runs across. A cell in
# one channel that connects to a cell in another must therefore detour round the column's east end, and the first
# global routing overflowed on 119 such nets. So each channel holds only its own bank's cells: those on a net that
# reaches bank k's signal pins and no other bank's. A scan data input does not count, since the chains are stitched by
# location only at the end of this step, and may not tie a register to another bank. Nor does an SRAM's clock pin: the clock net reaches every bank and every register, and counted,
# it kept every register out of the channels. Global placement ran with the channels blocked
# (channel_blockages.tcl); here the blockages go, each bank's cells move into their channel below the mean position
# of the pins they connect to, and the fences, exclusive regions, hold this through legalization. The shared write
# data and BIST registers, whose nets reach every bank, stay outside.
# The regions are made after global placement, because the global placer counts every macro into each region's
# fixed area and diverges. Fixed spares and decap inside a channel join its group.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    dict set banks [$inst getName] $inst
  }
}
set banks [lmap name [lsort -dictionary [dict keys $banks]] {dict get $banks $name}]
if {[llength $banks] != 4} {
  error "expected four map band SRAMs, found [llength $banks]"
}

# Take out the buffers that timing-driven global placement kept between an SRAM's data outputs and their capture
# registers: with them, a capture register reaches no SRAM pin, stays out of the channel, and its buffer drives up
# to 120 fF of wire from the pin, against the macro's limit of 64 fF. Once the register stands below its pin, the
# net needs no buffer.
set output_buffers {}
foreach macro $banks {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$other isInputSignal]} {
        lappend output_buffers [$inst getName]
      }
    }
  }
}
# remove_buffers with no argument would take out every buffer, so it runs only with names
if {[llength $output_buffers] > 0} {
  remove_buffers {*}$output_buffers
}
puts "Channels: [llength $output_buffers] buffers taken out at the SRAMs' data outputs"

# Each bank's own cells
set bank_of {}
set index 0
foreach macro $banks {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock] && [[$other getMTerm] getName] ne "SCD"} {
        dict lappend bank_of [$inst getName] $index
      }
    }
  }
  incr index
}

# The channels, from the core's west edge to the column's east edge, between one bank's top and the next one's pins
set channels {}
set floor [$core yMin]
set column_east 0
foreach macro $banks {
  set box [$macro getBBox]
  lappend channels [list [$core xMin] $floor [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]]
  set floor [$box yMax]
  set column_east [expr {max($column_east, [$box xMax] + round(1.0 * $dbu))}]
}

proc ::hde_channel_of {channels x y} {
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $index
    }
    incr index
  }
  return -1
}

# Remove the channel blockages that held the global placer out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach channel $channels {
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $channel} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# Mean x of the SRAM pins on each cell's nets
set pin_x {}
foreach macro $banks {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock] && [[$other getMTerm] getName] ne "SCD"} {
        dict lappend pin_x [$inst getName] $x
      }
    }
  }
}

# Regions and groups
set groups {}
set index 0
foreach channel $channels {
  set region [odb::dbRegion_create $block "bank${index}_channel"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$channel
  lappend groups [odb::dbGroup_create $region "bank${index}_cells"]
  incr index
}

# Move each cell to its side of the fences
set moved_in 0
set moved_out 0
set fenced 0
set margin [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set here [::hde_channel_of $channels [expr {($x + [$box xMax]) / 2}] [expr {($y + [$box yMax]) / 2}]]
  set home -1
  if {[dict exists $bank_of [$inst getName]]} {
    set indices [lsort -unique -integer [dict get $bank_of [$inst getName]]]
    if {[llength $indices] == 1} {
      set home [lindex $indices 0]
    }
  }
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    # Fixed spares and decap belong to the channel they stand in
    if {$here >= 0} {
      [lindex $groups $here] addInst $inst
    }
    continue
  }
  if {$home >= 0} {
    [lindex $groups $home] addInst $inst
    incr fenced
    lassign [lindex $channels $home] x1 y1 x2 y2
    set xs [dict get $pin_x [$inst getName]]
    set mean [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set nx [expr {min(max($mean - [$master getWidth] / 2, $x1), $x2 - [$master getWidth])}]
    set ny [expr {$y2 - 2 * [$master getHeight]}]
    $inst setLocation $nx $ny
    incr moved_in
  } elseif {$here >= 0} {
    $inst setLocation [expr {$column_east + $margin}] $y
    incr moved_out
  }
}
puts "Channels: $fenced bank cells fenced and moved below their pins, $moved_out others moved east of the column"

# Stitch the scan chains only now, with every bank's cells in its own channel, so that no chain link joins two
# channels: a channel is 80 um high and the stitch's stripes 60 um, and a stripe never reaches two channels, which
# stand 190 um apart.
source [file join [file dirname [file normalize [info script]]] .. lib scan_stitch.tcl]
