# The abstract covers every layer. The M8 and M9 obstructions are dropped because the
# block has only its supply straps there, and those are the VDD and VSS pins.
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

set block [ord::get_db_block]
set die [$block getDieArea]
set grid_layers {M8 M9}
set faults {}

# Only supply straps may lie on M8 and M9, inside the pin shapes.
set pin_boxes {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend faults "no $net pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $grid_layers} {
        dict lappend pin_boxes $net,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach layer $grid_layers {
    if {![dict exists $pin_boxes $net,$layer]} {
      lappend faults "$net has no pin shape on $layer"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} {
        continue
      }
      set inside 0
      set key [$net getName],$layer
      if {[dict exists $pin_boxes $key]} {
        foreach pin [dict get $pin_boxes $key] {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        lappend faults "[$net getName] has a $layer shape outside its pins at ([$box xMin] [$box yMin])"
      }
    }
  }
}

# Every signal pin lies on the die edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] &&
          [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
        lappend faults "pin [$bterm getName] is off the edge"
      }
    }
  }
}

set out {}
set layer ""
set section ""
foreach line [split [string trimright [read_text $lef.raw]] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
    set section ""
    set layer ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  }
  if {$section eq "obs" && $layer in $grid_layers} {
    continue
  }
  lappend out $line
}
foreach net {VDD VSS} {
  if {[lsearch -regexp $out "^\\s*PIN $net\$"] < 0} {
    lappend faults "the abstract has no pin $net"
  }
}
if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] faults in the abstract"
}
write_text $lef [join $out \n]\n
file delete $lef.raw
puts "Wrote $lef"
