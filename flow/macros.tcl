set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM SLOTS
# West to east in face-to-face pairs. The left macro of a pair is mirrored so that both pin
# edges face the shared channel.
# Each slot names the part of the instance path that identifies its SRAM.
set slots {
  FB0  {u_fb.u_fb0. MY}
  FB2  {u_fb.u_fb2. R0}
  FB1  {u_fb.u_fb1. MY}
  FB3  {u_fb.u_fb3. R0}
  ACC0 {u_acc0.u_sram. MY}
  ACC1 {u_acc1.u_sram. R0}
  ACC2 {u_acc2.u_sram. MY}
  ACC3 {u_acc3.u_sram. R0}
}

set srams [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] fakeram_256x128]
if {[llength $srams] != [dict size $slots]} {
  error "expected [dict size $slots] fakeram_256x128 instances, found [llength $srams]"
}

set placed {}
foreach {slot spec} $slots {
  lassign $spec path orientation
  set found {}
  foreach entry $srams {
    set inst [lindex $entry 0]
    if {[string first $path [string map {\\ {}} [$inst getName]]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "SRAM slot $slot ($path) matches [llength $found] instances"
  }
  dict set placed $slot [list [lindex $found 0] $orientation]
}

# ROW GEOMETRY
set master [[lindex $srams 0 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 14.0
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $back_gap}]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set row_x [snap [expr {$core_x + ($core_width - $row_width) / 2}] $core_x $site_width]

# The row must sit on a cell row and keep the SRAM pins on M4 tracks, which repeat every
# 48 nm. Both grids meet every 2.16 um, so the nearest such row to the middle is taken.
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set middle [expr {round(([$core yMin] + ([$core dy] - [$master getHeight]) / 2.0))}]
set site_height [$site getHeight]
set row_y ""
for {set step 0} {$step < 64 && $row_y eq ""} {incr step} {
  foreach sign {1 -1} {
    set rows [expr {round(double($middle - [$core yMin]) / $site_height) + $sign * $step}]
    set y [expr {[$core yMin] + $rows * $site_height}]
    if {$row_y eq "" && $y % $track_pitch == 0} {
      set row_y [expr {$y / double($dbu)}]
    }
  }
}

# PLACEMENT
set index 0
foreach slot [dict keys $placed] {
  lassign [dict get $placed $slot] inst orientation
  set pair [expr {$index / 2}]
  set x [expr {$row_x + $pair * ($pair_width + $back_gap)}]
  if {$index % 2} {
    set x [expr {$x + $sram_width + $channel}]
  }
  set x [snap $x $core_x $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "SRAM $slot [$inst getName] at $x $row_y $orientation"
  incr index
}
