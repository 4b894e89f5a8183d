# SCAN CHAINS AFTER THE TREE
# The chains stitched after global placement follow location only, so neighbours often
# sit on different leaves of the tree and hold repair buffers the shift path between them.
# Once the tree is built, each chain keeps its column of flops but is reordered by leaf
# of the tree, latest leaf first, so that a flop captures no later than its predecessor
# launches. Within a leaf the flops are taken by nearest neighbour.

proc flop_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

proc chain_members {chain} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set next [scan_load $net]] ne ""} {
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

# The flop whose scan input a net reaches, through any buffers or inverters that repair
# put on it
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc arrival_order {members} {
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf flops} $leaves {
    set arrivals [lmap inst $flops { flop_arrival $inst }]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $flops]
  }
  set order {}
  set last [lindex $members 0]
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set left [lindex $entry 1]
    while {[llength $left]} {
      set best ""
      foreach inst $left {
        set gap [distance $last $inst]
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list $inst $gap]
        }
      }
      set last [lindex $best 0]
      lappend order $last
      set left [lsearch -all -inline -not -exact $left $last]
    }
  }
  return $order
}

# The input of the buffer or inverter that takes the tail flop's output towards the scan
# output
proc output_feed {bterm} {
  set net [$bterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set feed [$inst findITerm A]
    set net [$feed getNet]
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      return $feed
    }
  }
  return ""
}

proc is_sync_first_stage {inst} {
  string match *stage1* [$inst getName]
}

set block [ord::get_db_block]
estimate_parasitics -placement
set chain 0
set restitched 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set members [chain_members $chain]
  if {![llength $members]} {
    error "scan chain $chain has no flops"
  }
  set order [arrival_order $members]
  while {[llength $order] > 1 && [is_sync_first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # The last buffer before the scan output moves to the new tail.
  set feed [output_feed [$block findBTerm "scan_out\[$chain\]"]]
  if {$feed eq ""} {
    error "scan chain $chain reaches its output through no buffer"
  }
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  $feed disconnect
  [[lindex $order 0] findITerm SI] connect [$scan_in getNet]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [[$previous findITerm QN] getNet]
  }
  $feed connect [[[lindex $order end] findITerm QN] getNet]
  puts [format "Scan chain %d: %d flops restitched, arrival %.1f to %.1f ps" $chain [llength $order] \
    [flop_arrival [lindex $order 0]] [flop_arrival [lindex $order end]]]
  incr restitched [llength $order]
  incr chain
}
puts "Scan flops restitched: $restitched"

# BUFFERS LEFT WITHOUT LOADS
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  incr unloaded $removed
}
puts "Buffers and inverters left without loads and removed: $unloaded"
estimate_parasitics -placement
