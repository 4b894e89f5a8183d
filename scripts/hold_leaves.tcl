# Hold buffers grouped by the clock leaves of the flops at the two ends of their path.
# Inputs: DESIGN (placed or routed DEF), OUT_DIR. Writes hold_leaves.txt to OUT_DIR.

source [file join [file dirname [info script]] load_design.tcl]

proc plain {name} { string map {\\ {}} $name }
proc is_flop {master} { regexp {^(DFF|SDF)} $master }
proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock leaf of a flop: the net at its clock pin, named by the cell that drives it
# (a tree buffer, a gate or the port), and the first gate above it.
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list none none]
  }
  set leaf [$net getName]
  set gate port
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [plain [$inst getName]]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $leaf $gate]
}

# The nearest flop behind a hold buffer and the nearest one ahead of it, found breadth first
# through buffers and logic, with the pin that the path enters there. A port ends the search.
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
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          return [list port port]
        }
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$direction eq "back" ? ![$iterm isOutputSignal] : [$iterm isOutputSignal]} {
            continue
          }
          if {[dict exists $seen [$other getName]]} {
            continue
          }
          dict set seen [$other getName] 1
          if {[is_flop [[$other getMaster] getName]]} {
            return [list $other [[$iterm getMTerm] getName]]
          }
          lappend next $other
        }
      }
    }
    set front $next
  }
  return [list none none]
}

set groups [dict create]
set holds 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr holds
  lassign [nearest_flop $inst back] launch -
  lassign [nearest_flop $inst forward] capture pin
  set launch_leaf [expr {$launch in {port none} ? [list $launch $launch] : [leaf_of $launch]}]
  set capture_leaf [expr {$capture in {port none} ? [list $capture $capture] : [leaf_of $capture]}]
  if {[lindex $launch_leaf 0] in {port none}} {
    set kind "from a port"
  } elseif {[lindex $capture_leaf 0] in {port none}} {
    set kind "to a port"
  } elseif {[lindex $launch_leaf 0] eq [lindex $capture_leaf 0]} {
    set kind "same leaf"
  } elseif {[lindex $launch_leaf 1] eq [lindex $capture_leaf 1]} {
    set kind "two leaves of one gate or of the ungated tree"
  } elseif {[lindex $launch_leaf 1] eq "port" || [lindex $capture_leaf 1] eq "port"} {
    set kind "ungated flop and gated flop"
  } else {
    set kind "two different gates"
  }
  set path [expr {$pin eq "SI" ? "scan" : "data"}]
  dict incr groups [list $kind $path]
}

set out [open [file join $::env(OUT_DIR) hold_leaves.txt] w]
puts $out "hold buffers of $::env(DESIGN): $holds"
puts $out [format "%-48s %-5s %6s" "clock leaves at the two ends" path buffers]
foreach key [lsort [dict keys $groups]] {
  puts $out [format "%-48s %-5s %6d" {*}$key [dict get $groups $key]]
}
close $out
puts [read [open [file join $::env(OUT_DIR) hold_leaves.txt]]]
