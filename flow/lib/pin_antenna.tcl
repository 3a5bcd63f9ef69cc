# Gate area behind each input pin of a hardened block, for the antenna checks of the level above
#
# OpenROAD's abstract view of a block carries no antenna values, so the level above sees no gate behind the block's
# input pins: its antenna check and repair passed nets that charged a gate inside a lane through hundreds of um of
# the top's Metal3, which the strict antenna deck then found. This script sums, for each input pin of the block in
# RESULTS_DIR/ABSTRACT_STAGE.odb, the ANTENNAGATEAREA (um2) of every input that the pin's net reaches inside the
# block, from the LEF files that the flow reads, and the ANTENNADIFFAREA of the antenna diodes on that net, and writes
# ABSTRACT_DIR/DESIGN_NAME.antenna, one line a pin:
#     PIN name GATEAREA area DIFFAREA area
# An input on the net whose cell pin has neither a gate area nor, for a diode, a diffusion area stops the script.
set lefs [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]]
set areas [dict create]
set diffs [dict create]
foreach lef $lefs {
  set fh [open $lef]
  set macro ""
  set pin ""
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $macro ne ""} {
      set pin $name
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] && $pin ne ""} {
      # The first entry of the pin (the OXIDE1 model)
      if {![dict exists $areas "$macro/$pin"]} {
        dict set areas "$macro/$pin" $area
      }
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area] && $pin ne ""} {
      if {![dict exists $diffs "$macro/$pin"]} {
        dict set diffs "$macro/$pin" $area
      }
    }
  }
  close $fh
}
puts "Gate areas of [dict size $areas] cell pins from [llength $lefs] LEF files"

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
set block [ord::get_db_block]
set out $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).antenna
file mkdir $::env(ABSTRACT_DIR)
set fh [open $out w]
set pins 0
set missing {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set total 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $areas $key]} {
      set total [expr {$total + [dict get $areas $key]}]
    } elseif {[string match sg13g2_antenna* $key] && [dict exists $diffs $key]} {
      set diff [expr {$diff + [dict get $diffs $key]}]
    } else {
      lappend missing "[$bterm getName]: $key"
    }
  }
  puts $fh [format "PIN %s GATEAREA %.5f DIFFAREA %.5f" [$bterm getName] $total $diff]
  incr pins
}
close $fh
if {$missing ne ""} {
  error "pin antenna: [llength $missing] inputs without a gate area, the first: [lrange $missing 0 4]"
}
puts "Gate area behind $pins input pins written to $out"
