source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Timer settings that make this tool time as the sign-off does
if {[info exists ::env(VIEW_TIMER)] && $::env(VIEW_TIMER) ne ""} {
  source $::env(VIEW_TIMER)
}

# The model constraints stand alone, so any message while reading them is a fault.
utl::redirectStringBegin
read_sdc $::env(VIEW_SDC)
set sdc_messages [string trim [utl::redirectStringEnd]]
if {$sdc_messages ne ""} {
  puts $sdc_messages
  error "$::env(VIEW_SDC) gives messages"
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# PORT TIMING
# Each port's worst slack against its budget, the clock arrival at the reference registers
# and the SRAMs in each port's cone go to a side file for the budget check and the header.
proc port_slack {port side} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc sram_in_cone {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[string match fakeram* [get_property [get_property $pin liberty_port] full_name]]} {
      return 1
    }
  }
  return 0
}

set clock_pins {}
foreach clock [all_clocks] {
  lappend clock_pins [get_full_name [get_property $clock sources]]
}

set timing {}
set sram_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_pins || [get_property $port direction] ni {input output}} {
    continue
  }
  lappend timing [list port $name [port_slack $port max] [port_slack $port min]]
  if {[sram_in_cone $port]} {
    lappend sram_ports $name
  }
}

foreach line [split [read_text $::env(VIEW_SDC)] \n] {
  if {[regexp {\-clock (\S+) -reference_pin \[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $line -> clock pin]} {
    dict set references $clock [lindex $pin 0]
  }
}
dict for {clock pin} $references {
  set pin [get_pins $pin]
  lappend timing [list reference $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
lappend timing [list sram_ports {*}$sram_ports]
write_text $::env(VIEW_DIR)/timing/$::env(VIEW_NAME).ports [join $timing \n]\n

# LIBERTY
# The header names the corner and the constraints, and marks what rests on the SRAM's
# typical-only model as an estimate.
set liberty $::env(VIEW_DIR)/$::env(VIEW_NAME).lib
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $liberty.raw

set corner [string toupper [lindex [split $::env(VIEW_NAME) _] end]]
set header "/* $::env(DESIGN_NAME) at the $corner corner of the final layout with its extracted\n"
append header "   parasitics, functional constraints, port drivers left out. */\n"
append header "/* Estimate: the SRAM fakeram_256x128 has a typical-corner timing model only, which the\n"
append header "   constraints derate by 10%. "
if {[llength $sram_ports]} {
  append header "The arcs of these ports pass through an SRAM:\n   [join $sram_ports {, }]. */\n"
} else {
  append header "No port arc passes through an SRAM. */\n"
}
set text [read_text $liberty.raw]
set start [string first "library (" $text]
if {$start < 0} {
  error "$liberty.raw holds no library"
}
write_text $liberty [string range $text 0 $start-1]$header[string range $text $start end]
file delete $liberty.raw
puts "Wrote $liberty"

# LEF
if {[info exists ::env(VIEW_LEF)]} {
  source [file join [file dirname [info script]] views_lef.tcl]
}
