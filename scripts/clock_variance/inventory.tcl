# Clock cells and hold buffers of one database, without timing.
# Inputs: DESIGN (a stage DEF, since the layout tool's databases are of a newer schema
# than the installed OpenROAD reads), PLATFORM_DIR, OUT (a file prefix). Writes OUT.cells.txt (one row per
# clock cell: name master level x y, for diffs between stages) and prints a summary.

source [file join [file dirname [info script]] .. load_design.tcl]
proc plain {name} { string map {\\ {}} $name }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk clk_core from its port through buffers, inverters and gates.
set rows {}
set counts [dict create]
proc walk {net depth gate_depth} {
  global rows counts
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind ""
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set kind [expr {$gate_depth ? "below_gate" : "upper"}]
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      dict incr counts flops
      continue
    } else {
      dict incr counts other_sink
      continue
    }
    lassign [$inst getLocation] x y
    lappend rows [list [plain [$inst getName]] $master $kind $depth $x $y]
    dict incr counts $kind
    dict incr counts "$kind $master"
    set out [output_net $inst]
    if {$out ne "NULL"} {
      walk $out [expr {$depth + 1}] [expr {$gate_depth + ($kind eq "gate")}]
    }
  }
}
set port [$block findBTerm clk_core]
walk [$port getNet] 1 0

set holds 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    dict incr hold_masters [[$inst getMaster] getName]
  }
}

set f [open $::env(OUT).cells.txt w]
foreach r [lsort -index 0 $rows] {
  puts $f [join $r " "]
}
close $f

puts "DESIGN $::env(DESIGN)"
puts "instances [llength [$block getInsts]]"
puts "hold_buffers $holds"
foreach k [lsort [dict keys $hold_masters]] {
  puts "  hold_master $k [dict get $hold_masters $k]"
}
foreach k [lsort [dict keys $counts]] {
  puts "count $k [dict get $counts $k]"
}
