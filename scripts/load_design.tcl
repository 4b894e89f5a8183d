set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# LIBRARIES
# Only timing and power runs name a corner. The FF SIMPLE group comes in two releases, and
# the older one matches the other groups.
if {[info exists ::env(LIB_CORNER)]} {
  set corner $::env(LIB_CORNER)
  set libraries 0
  foreach threshold {RVT LVT SLVT} {
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${threshold}_${corner}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *SIMPLE*250407* $lib]} {
        read_liberty $lib
        incr libraries
      }
    }
  }
  if {$libraries != 15} {
    error "found $libraries cell libraries for corner $corner, expected 15"
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# A placed or routed database is read as DEF, and a netlist is linked against the LEF alone.
set design $::env(DESIGN)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "rfc_top"}]
if {![file readable $design]} {
  error "cannot read $design"
}
switch -glob -- $design {
  *.def { read_def $design }
  *.v {
    read_verilog $design
    link_design $top
  }
  default { error "$design is neither DEF nor Verilog" }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$design holds no instances"
}
