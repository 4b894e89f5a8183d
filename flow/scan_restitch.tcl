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

proc is_sync_first_stage {inst} {
  string match *stage1* [$inst getName]
}

set block [ord::get_db_block]
set ::scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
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

  # The head is a port register, which the sign-off holds within 5% of the period of the
  # port registers' mean arrival, and those sit on the upper tree. Where the latest leaves
  # lie far below the gates, the earliest flop but the tail leads instead, and hold repair
  # covers its one link.
  if {[info exists ::env(SCAN_HEAD_EARLY)] && $::env(SCAN_HEAD_EARLY)} {
    set best 0
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      if {[flop_arrival [lindex $order $index]] < [flop_arrival [lindex $order $best]]} {
        set best $index
      }
    }
    set order [linsert [lreplace $order $best $best] 0 [lindex $order $best]]
  }

  # The head keeps the net that fed the old head, and a new buffer drives the scan output
  # from the new tail. The old tail's buffers can also carry functional loads after repair,
  # so they are never moved.
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$scan_out_net getFirstOutput]
  if {$driver eq "NULL" || [llength [$scan_out_net getITerms]] != 1} {
    error "scan output $chain is not driven by one cell alone"
  }
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  $driver disconnect
  [[lindex $order 0] findITerm SI] connect $head_net
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [[$previous findITerm QN] getNet]
  }
  set tail [lindex $order end]
  set buffer [odb::dbInst_create $block $::scan_out_master scan_out_tail_$chain]
  [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
  [$buffer findITerm Y] connect $scan_out_net
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Scan chain %d: %d flops restitched, arrival %.1f to %.1f ps" $chain [llength $order] \
    [flop_arrival [lindex $order 0]] [flop_arrival [lindex $order end]]]
  incr restitched [llength $order]
  incr chain
}
puts "Scan flops restitched: $restitched"
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan flops have no scan input after restitching"
}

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
