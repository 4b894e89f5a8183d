# Clock arrival by gate branch, and the branches at the two ends of each hold buffer's path.
# Inputs: DESIGN (a stage DEF), LIB_CORNER (SS, TT or FF), PLATFORM_DIR, SDC (the flow's
# constraints), OUT (file prefix). Wires are estimated from the placement with the flow's
# layer values, as the tree step's repair times them, or read from SPEF when it is set. Writes:
#   OUT.flops.txt  flop gate gate_level leaf levels_below_gate arrival_ps
#   OUT.gates.txt  gate icg_clk_arrival icg_out_arrival levels_above tree_cells_below flops
#   OUT.holds.txt  hold launch capture launch_gate capture_gate launch_arr capture_arr pin
# Arrivals are the early ones (rise, as hold sees them); ARRIVAL=max gives the late ones, as
# insertion delay is quoted.

source [file join [file dirname [info script]] .. load_design.tcl]
# Port budgets follow the tree only when the constraints know it is built (as flow/cts.tcl).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. flow layer_rc.tcl]
# With SPEF set (a routed stage), the extraction is read instead.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc plain {name} { string map {\\ {}} $name }
proc is_flop {master} { regexp {^(DFF|SDF)} $master }
proc is_gate {master} { string match ICG* $master }
proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV)} $master }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc arrival {inst pin} {
  set p [get_pins -quiet [plain [$inst getName]]/$pin]
  if {$p eq ""} { return nan }
  set kind [expr {[info exists ::env(ARRIVAL)] && $::env(ARRIVAL) eq "max" ? "max" : "min"}]
  set a [get_property $p arrival_${kind}_rise]
  if {$a eq "" || abs($a) > 1e20} { return nan }
  return [format %.2f $a]
}

# Walk clk_core: for each flop its gate, the gate's level, the leaf net and the buffer levels
# between gate and flop; for each gate its levels above and the tree cells below it.
array set flop_gate {}
array set flop_levels {}
array set flop_leaf {}
array set gate_level {}
array set gate_cells {}
array set gate_flops {}
set gates {}
proc walk {net depth gate below} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
      set ::flop_gate($name) $gate
      set ::flop_levels($name) $below
      set ::flop_leaf($name) [plain [$net getName]]
      incr ::gate_flops($gate)
    } elseif {[is_gate $master]} {
      lappend ::gates $inst
      set ::gate_level($name) $depth
      set ::gate_cells($name) 0
      set ::gate_flops($name) 0
      walk [output_net $inst] [expr {$depth + 1}] $name 0
    } elseif {[is_buffer $master]} {
      if {$gate ne "port"} {
        incr ::gate_cells($gate)
      }
      set out [output_net $inst]
      if {$out ne "NULL"} {
        walk $out [expr {$depth + 1}] $gate [expr {$below + 1}]
      }
    }
  }
}
set gate_cells(port) 0
set gate_flops(port) 0
walk [[$block findBTerm clk_core] getNet] 1 port 0

set f [open $::env(OUT).flops.txt w]
foreach name [lsort [array names flop_gate]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  puts $f [list $name $flop_gate($name) $flop_levels($name) $flop_leaf($name) [arrival $inst CLK]]
}
close $f

set f [open $::env(OUT).gates.txt w]
foreach inst $gates {
  set name [plain [$inst getName]]
  puts $f [list $name [arrival $inst CLK] [arrival $inst GCLK] $gate_level($name) $gate_cells($name) $gate_flops($name)]
}
close $f

# HOLD BUFFERS: nearest flop behind and ahead, as scripts/hold_leaves.tcl finds them.
proc nearest_flop {inst direction} {
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      if {$direction eq "back"} {
        set nets {}
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } else {
        set nets [list [output_net $cell]]
      }
      foreach net $nets {
        if {$net eq "NULL"} { continue }
        if {[llength [$net getBTerms]]} { return [list port port] }
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$direction eq "back" ? ![$iterm isOutputSignal] : [$iterm isOutputSignal]} { continue }
          if {[dict exists $seen [$other getName]]} { continue }
          dict set seen [$other getName] 1
          if {[is_flop [[$other getMaster] getName]]} {
            return [list $other [[$iterm getMTerm] getName]]
          }
          # An SRAM ends the search too; its clock pin is named clk.
          if {[[$other getMaster] getName] eq "fakeram_256x128"} {
            return [list $other sram]
          }
          lappend next $other
        }
      }
    }
    set front $next
  }
  return [list none none]
}

set f [open $::env(OUT).holds.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} { continue }
  lassign [nearest_flop $inst back] launch -
  lassign [nearest_flop $inst forward] capture pin
  set row [list [$inst getName]]
  foreach end [list $launch $capture] {
    if {$end in {port none}} {
      lappend row $end
    } else {
      lappend row [plain [$end getName]]
    }
  }
  foreach end [list $launch $capture] {
    if {$end in {port none}} {
      lappend row $end
    } else {
      set n [plain [$end getName]]
      if {[[$end getMaster] getName] eq "fakeram_256x128"} {
        lappend row sram
      } else {
        lappend row [expr {[info exists flop_gate($n)] ? $flop_gate($n) : "off_tree"}]
      }
    }
  }
  foreach end [list $launch $capture] {
    if {$end in {port none}} {
      lappend row nan
    } elseif {[[$end getMaster] getName] eq "fakeram_256x128"} {
      lappend row [arrival $end clk]
    } else {
      lappend row [arrival $end CLK]
    }
  }
  lappend row $pin
  puts $f $row
}
close $f
puts "done $::env(DESIGN) $corner"
