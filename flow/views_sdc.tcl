# LAYOUT AT ONE CORNER
set corner [string toupper $::env(VIEW_CORNER)]
set ::env(LIB_CORNER) $corner
set ::env(DESIGN) $::env(VIEW_DEF)
source $::env(LOAD_DESIGN)
read_spef $::env(VIEW_SPEF)

# CLOCK REFERENCES
# The constraints are read as the sign-off reads them, in OpenROAD with one corner loaded.
# The sign-off procedure picks the register nearest the mean clock arrival of every corner in the
# session. On the four-lane block 48 registers lie within 0.05 ps of the mean at SS, with
# late arrivals 3.5 ps apart, so only the sign-off's own pick times the port paths as it
# does (run views_03).
# The first mode's pick serves every mode, since the clock tree is the same in all. With
# scan_en held at 1, as in shift, OpenSTA passes no rising edge through the kit's clock
# gates, and the gated registers would drop out of the mean.
set mode_sdcs $::env(MODE_SDCS)
set ::clock_tree_built 1
read_sdc [lindex $mode_sdcs 0]
set references {}
set clocks [expr {[info commands at_mean_arrival] eq "" ? {} : [get_clocks *]}]
foreach clock $clocks {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  if {[lsearch -exact $words -reference_pin] < 0 || $pin eq ""} {
    error "no reference register for $name on this layout"
  }
  dict set references $name [get_full_name $pin]
  puts "Reference of $name at $corner: [get_full_name $pin]"
}

# STANDALONE SDC
# The constraints run in an interpreter of their own in which every SDC command is
# written out with its arguments evaluated, and every object query is kept as text.
# Comments at command level and the taken branch of an if are kept, so the written
# reasons stay beside their exceptions.
proc standalone {top_sdc references drop} {
  set sdc [interp create]
  $sdc eval [list set ::references $references]
  $sdc eval [list set ::drop $drop]
  $sdc eval [list set ::constraints_dir [file dirname [file normalize $top_sdc]]]
  $sdc eval {
    set ::lines {}
    set ::propagated 0

    proc object_text {name words} {
      set parts [list $name]
      foreach word $words {
        if {[string index $word 0] eq "\["} {
          lappend parts $word
        } else {
          lappend parts [list [regsub -all {\s+} [string trim $word] " "]]
        }
      }
      return "\[[join $parts]\]"
    }

    proc unknown {name args} {
      if {[string match get_* $name] || [string match all_* $name]} {
        return [object_text $name $args]
      }
      if {$name in $::drop} {
        return
      }
      set parts [list $name]
      foreach word $args {
        if {[string index $word 0] eq "\["} {
          lappend parts $word
        } else {
          lappend parts [list $word]
        }
      }
      lappend ::lines [join $parts]
      return
    }

    proc at_mean_arrival {clock} {
      if {!$::propagated} {
        lappend ::lines "# The block's clocks are propagated through its own tree."
        lappend ::lines "set_propagated_clock \[all_clocks\]"
        set ::propagated 1
      }
      if {![dict exists $::references $clock]} {
        error "no reference register for clock $clock"
      }
      set pin [dict get $::references $clock]
      list -clock $clock -reference_pin "\[get_pins [list $pin]\]"
    }

    proc run_text {text} {
      set command ""
      foreach line [split $text \n] {
        if {$command eq ""} {
          set trimmed [string trim $line]
          if {$trimmed eq ""} {
            lappend ::lines ""
            continue
          }
          if {[string index $trimmed 0] eq "#"} {
            lappend ::lines $trimmed
            continue
          }
        }
        append command $line \n
        if {![info complete $command]} {
          continue
        }
        run_command $command
        set command ""
      }
      if {[string trim $command] ne ""} {
        error "incomplete command at the end of a constraint file"
      }
    }

    # An if runs the branch that its condition selects, line by line.
    proc run_command {command} {
      if {![regexp {^\s*if\s} $command]} {
        uplevel #0 $command
        return
      }
      set words [lrange [list {*}$command] 1 end]
      while {[llength $words]} {
        if {[uplevel #0 [list expr [lindex $words 0]]]} {
          run_text [lindex $words 1]
          return
        }
        set words [lrange $words 2 end]
        switch -- [lindex $words 0] {
          elseif { set words [lrange $words 1 end] }
          else {
            run_text [lindex $words 1]
            return
          }
        }
      }
    }

    # The sign-off procedure is replaced by its evaluated result, and any other file outside
    # the constraint folder is refused.
    proc run_file {path} {
      set path [file normalize $path]
      if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
        return
      }
      if {[file dirname $path] ne $::constraints_dir} {
        error "constraints source $path, which is outside $::constraints_dir"
      }
      set handle [open $path]
      set text [read $handle]
      close $handle
      set saved [info script]
      info script $path
      run_text $text
      info script $saved
    }
    rename source {}
    proc source {path} {
      run_file $path
    }
  }
  $sdc eval [list run_file $top_sdc]
  $sdc eval {
    if {!$::propagated} {
      lappend ::lines "" "# The block's clocks are propagated through its own tree."
      lappend ::lines "set_propagated_clock \[all_clocks\]"
    }
  }
  set lines [$sdc eval {set ::lines}]
  interp delete $sdc

  # Blank lines are squeezed to one.
  set text ""
  set previous ""
  foreach line $lines {
    if {$line eq "" && ($previous eq "" || $previous eq "blank")} {
      set previous blank
      continue
    }
    append text $line \n
    set previous [expr {$line eq "" ? "blank" : "text"}]
  }
  return [string trimright $text]\n
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

foreach mode_sdc $mode_sdcs {
  set name [file rootname [file tail $mode_sdc]]
  set mode [lindex [split $name _] end]
  set out [file join $::env(SDC_DIR) ${name}_[string tolower $corner].sdc]
  set head "# $::env(TOP), $mode mode at $corner, written from the project's constraints on the final layout\n"
  write_text $out $head[standalone $mode_sdc $references {}]
  puts "Wrote $out"

  # The timing model is written without the port drivers, which would count into every arc.
  set out [file join $::env(MODEL_SDC_DIR) ${name}_[string tolower $corner].sdc]
  set head "# $::env(TOP), $mode mode at $corner without set_driving_cell, for the timing model\n"
  write_text $out $head[standalone $mode_sdc $references set_driving_cell]
  puts "Wrote $out"
}
