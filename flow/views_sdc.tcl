source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# CLOCK REFERENCES
# The mode's constraints are read as sign-off reads them, so that each port delay's
# reference register is found on this layout with every corner loaded.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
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
  puts "Reference of $name: [get_full_name $pin]"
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

    # The sign-off helper is replaced by its evaluated result, and any other file outside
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

set mode $::env(MODE)
set head "# $::env(DESIGN_NAME), $mode mode, written from the project's constraints on the final layout\n"
write_text $::env(SDC_OUT) $head[standalone $::env(MODE_SDC) $references {}]
puts "Wrote $::env(SDC_OUT)"

# The timing model is written without the port drivers, which would count into every arc.
if {[info exists ::env(MODEL_SDC_OUT)]} {
  set head "# $::env(DESIGN_NAME), $mode mode without set_driving_cell, for the timing model\n"
  write_text $::env(MODEL_SDC_OUT) $head[standalone $::env(MODE_SDC) $references set_driving_cell]
  puts "Wrote $::env(MODEL_SDC_OUT)"
}
