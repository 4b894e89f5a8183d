# Clock structure and its power, for the shared part of the two-lane run.
# Inputs: DESIGN (placed or routed DEF), LIB_CORNER, SDC, SPEF (may be empty), OUT_DIR with
# the activity runs (BREAKDOWN_RUNS, default workload two_lane idle) and SAIF_SCOPE.
# Writes clock_structure.txt to OUT_DIR and prints it.
#
# The clk_core tree is walked from its port. The upper tree is every buffer and inverter
# between the port and the first clock gate, flop or SRAM clock buffer; a branch serves the
# sinks below it. A sink belongs to antenna N when its instance path is one that the gating
# watch knows for antenna N (u_laneN, u_accN, g_antenna[N] in any unit, u_cg_antennaN);
# otherwise to its unit. Gates, the trees below them and their flops are charged the same way.
# Hold buffers are grouped by the clock leaves of the flops at the two ends of their path.

source [file join [file dirname [info script]] load_design.tcl]
if {![info exists corner]} {
  error "no library corner given (LIB_CORNER)"
}
read_sdc $::env(SDC)
# A stage before routing has no extraction, so its wires are estimated from the placement
# with the flow's layer values.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  estimate_parasitics -placement
}
package require json
source [file join [file dirname [info script]] power_common.tcl]
set sta_corner [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

proc getdef {d key default} {
  if {[dict exists $d $key]} {
    return [dict get $d $key]
  }
  return $default
}

proc plain {name} { string map {\\ {}} $name }

# Antenna of an instance, or its unit.
proc owner {name} {
  set name [plain $name]
  if {[regexp {(?:^|\.)u_(?:lane|acc|cg_antenna)([0-9])(?:\.|$)} $name -> n]} {
    return "antenna $n"
  }
  if {[regexp {g_antenna\[([0-9])\]} $name -> n]} {
    return "antenna $n"
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV)} $master }
proc is_flop {master} { regexp {^(DFF|SDF)} $master }
proc is_gate {master} { string match ICG* $master }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# WALK THE TREE
# upper: tree cell -> level; each net's loads are sorted into tree cells, gates, flops and
# SRAM clock buffers.
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  error "no clk_core port"
}
set root [$port getNet]
array set level {}
set upper {}
set gates {}
set ungated {}
set sram_buffers {}
set front [list $root 0]
set sinks_below [dict create]
proc walk {net depth parent} {
  global level upper gates ungated sram_buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sram_clock_buffer* $name]} {
      lappend sram_buffers $inst
      lappend found [list sram $name]
    } elseif {[is_gate $master]} {
      lappend gates $inst
      lappend found [list gate $name]
    } elseif {[is_flop $master]} {
      lappend ungated $inst
      lappend found [list flop $name]
    } elseif {[is_buffer $master]} {
      set level($name) $depth
      lappend upper $inst
      set below [walk [output_net $inst] [expr {$depth + 1}] $inst]
      set ::served($name) $below
      set found [concat $found $below]
    }
  }
  return $found
}
set all_sinks [walk $root 1 ""]

# GATE SUBTREES
# Below each gate: tree cells and flops, possibly through further gates.
array set gate_of {}
set lower {}
proc below_gate {net gate} {
  global gate_of lower
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
      incr flops
      set gate_of([$inst getName]) $gate
    } elseif {[is_buffer $master]} {
      lappend lower $inst
      set gate_of([$inst getName]) $gate
      incr flops [below_gate [output_net $inst] $gate]
    } elseif {[is_gate $master]} {
      incr flops [below_gate [output_net $inst] $gate]
    }
  }
  return $flops
}
array set gate_flops {}
foreach gate $gates {
  set gate_flops([$gate getName]) [below_gate [output_net $gate] [$gate getName]]
}

# POWER PER CELL
set runs [expr {[info exists ::env(BREAKDOWN_RUNS)] ? $::env(BREAKDOWN_RUNS) : {workload two_lane idle}}]
array set power {}
set cells [concat $upper $gates $lower $sram_buffers]
foreach run $runs {
  annotate [file join $::env(OUT_DIR) $run.saif] $::env(SAIF_SCOPE)
  set standard_cells($run) [expr {1e3 * [cell_power]}]
  foreach inst $cells {
    set sta_inst [get_cells [plain [$inst getName]]]
    set power($run,[$inst getName]) [expr {1e3 * [lindex [sta::instance_power $sta_inst $sta_corner] 3]}]
  }
  # Ungated flops and hold buffers, whole cells
  foreach inst [concat $ungated] {
    set sta_inst [get_cells [plain [$inst getName]]]
    set power($run,[$inst getName]) [expr {1e3 * [lindex [sta::instance_power $sta_inst $sta_corner] 3]}]
  }
}

set out [open [file join $::env(OUT_DIR) clock_structure.txt] w]
proc say {args} {
  puts $::out [join $args]
  puts [join $args]
}
proc sum_power {insts run} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + $::power($run,[$inst getName])}]
  }
  return $total
}
proc row {label insts} {
  set figures [lmap run $::runs {format %8.4f [sum_power $insts $run]}]
  say [format "%-44s %6d %s" $label [llength $insts] [join $figures " "]]
}

say "clk_core tree of $::env(DESIGN), power in mW at $corner by run: $runs"
foreach run $runs {
  say [format "standard-cell power %-9s %8.3f mW  %5.1f%% of workload" $run $standard_cells($run) \
    [expr {100.0 * $standard_cells($run) / $standard_cells([lindex $runs 0])}]]
}
say [format "sinks of the upper tree: %d gates, %d ungated flops, %d SRAM clock buffers" \
  [llength $gates] [llength $ungated] [llength $sram_buffers]]
say ""
say "UPPER TREE BY LEVEL (level 1 is driven by the port)"
say [format "%-44s %6s %s" level cells [join [lmap r $runs {format %8s $r}] " "]]
set levels [dict create]
foreach inst $upper {
  dict lappend levels $level([$inst getName]) $inst
}
foreach l [lsort -integer [dict keys $levels]] {
  set insts [dict get $levels $l]
  set masters [dict create]
  set fanout 0
  foreach inst $insts {
    dict incr masters [[$inst getMaster] getName]
    incr fanout [llength [[output_net $inst] getITerms]]
  }
  row "level $l ([join [lmap {m n} [dict get $masters] {string cat $n x [regsub {_ASAP7.*} $m {}]}] {, }])" $insts
}
row "upper tree, all" $upper

say ""
say "UPPER TREE BY WHAT EACH CELL SERVES"
# A cell serves one owner, or several.
set by_owner [dict create]
foreach inst $upper {
  set owners [lsort -unique [lmap sink $::served([$inst getName]) {owner [lindex $sink 1]}]]
  if {[llength $owners] == 1} {
    set key [lindex $owners 0]
  } elseif {[llength [lsearch -all -inline -not -glob $owners "antenna *"]] == 0} {
    set key "antennas [join [lmap o $owners {lindex $o 1}] ,]"
  } else {
    set key "shared ([llength $owners] owners)"
  }
  dict lappend by_owner $key $inst
}
foreach key [lsort [dict keys $by_owner]] {
  row "serves $key" [dict get $by_owner $key]
}

say ""
say "UPPER-TREE SINKS BY OWNER: gates (flops below them), ungated flops, SRAM clock buffers"
set owners [dict create]
foreach gate $gates {
  set o [owner [$gate getName]]
  dict set owners $o gates [expr {[getdef [getdef $owners $o {}] gates 0] + 1}]
  dict set owners $o gated [expr {[getdef [dict get $owners $o] gated 0] + $gate_flops([$gate getName])}]
}
foreach flop $ungated {
  set o [owner [$flop getName]]
  if {![dict exists $owners $o]} { dict set owners $o {} }
  dict set owners $o ungated [expr {[getdef [dict get $owners $o] ungated 0] + 1}]
}
say [format "%-20s %6s %7s %8s %s" owner gates "flops" ungated "gate power by run"]
foreach o [lsort [dict keys $owners]] {
  set d [dict get $owners $o]
  set my_gates [lmap g $gates {if {[owner [$g getName]] eq $o} {set g} else continue}]
  set figures [lmap run $runs {format %8.4f [sum_power $my_gates $run]}]
  say [format "%-20s %6d %7d %8d %s" $o [getdef $d gates 0] [getdef $d gated 0] [getdef $d ungated 0] [join $figures " "]]
}

say ""
say "GATE FANOUT (flops below each gate)"
set histogram [dict create]
foreach gate $gates {
  set n $gate_flops([$gate getName])
  set bucket [expr {$n <= 4 ? "1-4" : $n <= 16 ? "5-16" : $n <= 32 ? "17-32" : $n <= 64 ? "33-64" : $n <= 128 ? "65-128" : "129+"}]
  dict incr histogram $bucket
}
foreach bucket {1-4 5-16 17-32 33-64 65-128 129+} {
  say [format "  %-8s %5d gates" $bucket [getdef $histogram $bucket 0]]
}

say ""
say "BELOW THE GATES: tree cells and gates by owner"
set lower_by [dict create]
foreach inst $lower {
  dict lappend lower_by [owner $gate_of([$inst getName])] $inst
}
foreach o [lsort [dict keys $lower_by]] {
  row "tree below gates of $o" [dict get $lower_by $o]
}
row "tree below gates, all" $lower
set gates_by [dict create]
foreach gate $gates {
  dict lappend gates_by [owner [$gate getName]] $gate
}
foreach o [lsort [dict keys $gates_by]] {
  row "gates of $o" [dict get $gates_by $o]
}
row "gates, all" $gates
set ungated_by [dict create]
foreach flop $ungated {
  dict lappend ungated_by [owner [$flop getName]] $flop
}
foreach o [lsort [dict keys $ungated_by]] {
  row "ungated flops of $o" [dict get $ungated_by $o]
}
row "ungated flops, all" $ungated
row "SRAM clock buffers" $sram_buffers
close $out
