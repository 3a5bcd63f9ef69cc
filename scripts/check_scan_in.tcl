# Proof for the top's false paths from scan_in into the lanes' scan inputs, in the func and mbist modes
#
# The lane's timing view keeps a setup arc at each scan input, so the top's sign-off times scan_in into the lanes at
# the core period although scan_en, held at 0 in those modes, deselects every scan input that scan_in reaches. The
# exception in constraints/hde_top/func.sdc and mbist.sdc stands on two facts, checked here on the lane's final
# database (CHECK_DB):
#   1. every load of each scan_in port, through buffers, inverters and hold delay cells only (antenna diodes
#      aside), is the SCD pin of a scan flop
#      (sg13g2_sdf*), whose Liberty next state is (SCE*SCD)+(SCE'*D): with SCE at 0 the flop takes D;
#   2. the SCE pin of each of those flops is driven, through buffers only, by the scan_en port, which the top's func
#      and mbist SDC hold at 0 by case analysis;
#   3. on the top's database, each lane's scan_en pin is driven through buffers only by the top's scan_en port.
# Any other load, a lockup latch or logic included, fails the check. CHECK_CASE names a script that changes the
# database first (tests/cases/scan_in_to_logic.tcl, which must fail).
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL: no database to check (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Buffers, inverters and hold delay cells pass the value on; an antenna diode has no output and no function
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [$master getName]]
}
proc is_diode {master} {
  return [string match sg13g2_antenna* [$master getName]]
}

# The source port of a net, through buffers and the hold repair's delay cells only (inverters would change the held
# value)
proc buffered_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$} [$master getName]]} {
          set next [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# At the top (a database with lane instances): each lane's scan_en pin comes from the scan_en port through buffers
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hde_lane"} {
    continue
  }
  incr lanes
  set pin [$inst findITerm scan_en]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  set source [expr {$net eq "NULL" ? "" : [buffered_source $net]}]
  if {$source ne "scan_en"} {
    fail "[$inst getName]/scan_en comes from '$source', not scan_en"
  }
}
if {$lanes > 0} {
  if {$failures > 0} {
    puts "scan_in check: $failures failures"
    exit 1
  }
  puts "scan_in check: every lane's scan_en pin comes from the scan_en port through buffers ($lanes lanes)"
  exit 0
}

set ports [lsort [lmap bterm [$block getBTerms] {
  if {[string match "scan_in*" [$bterm getName]]} { set bterm } else { continue }
}]]
if {[llength $ports] == 0} {
  fail "no scan_in port"
}
set flops 0
foreach bterm $ports {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$name is not connected"
    continue
  }
  set queue [list $net]
  set seen [dict create]
  set heads 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_diode $master]} {
        continue
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
        incr heads
        set sce [[$inst findITerm SCE] getNet]
        set source [expr {$sce eq "NULL" ? "" : [buffered_source $sce]}]
        if {$source ne "scan_en"} {
          fail "$name reaches [$inst getName]/SCD, whose SCE comes from '$source', not scan_en"
        }
      } else {
        fail "$name reaches [$inst getName]/$pin ([$master getName]), not a scan flop's SCD"
      }
    }
  }
  if {$heads == 0} {
    fail "$name reaches no scan flop"
  }
  puts "$name: $heads scan flops, through [expr {[dict size $seen] - 1}] repeater nets"
  incr flops $heads
}
if {$failures > 0} {
  puts "scan_in check: $failures failures"
  exit 1
}
puts "scan_in check: every scan_in load is a scan flop's SCD selected by scan_en ([llength $ports] ports, $flops flops)"
exit 0
