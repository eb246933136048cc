# Hand-off constraints of one mode and corner, written out as plain SDC commands:
# tclsh flow/views_sdc.tcl MODE.sdc ARRIVALS OUT.sdc DRIVERS(0|1) TITLE
lassign $argv source_sdc arrivals_file output_sdc keep_drivers title

set arrival [dict create]
set stream [open $arrivals_file]
foreach line [split [string trim [read $stream]] \n] {
  dict set arrival {*}$line
}
close $stream

set output {}
set pending {}
set emitted {}

# Words as SDC text
proc word {text} {
  if {[regexp {^\[.*\]$} $text] || [regexp {^[-\w.+*]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc command_text {name arguments} {
  string trim "$name [join [lmap argument $arguments { word $argument }]]"
}

proc emit {line} {
  lappend ::emitted $line
}

# Object queries stay queries
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs
    all_registers} {
  proc $name {args} [format {return "\[[command_text %s $args]\]"} $name]
}

# Constraints are written as they are given
foreach name {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_clock_groups set_max_transition set_max_capacitance set_max_fanout set_load
    set_input_transition set_timing_derate set_case_analysis set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing group_path} {
  proc $name {args} [format {emit [command_text %s $args]} $name]
}

proc set_driving_cell {args} {
  if {$::keep_drivers} {
    emit [command_text set_driving_cell $args]
  }
}

# The committed SDC times its ports from the register nearest the mean clock arrival. Here the arrival at this
# corner goes into the delay itself: added to an input delay and taken from an output delay.
proc at_mean_arrival {clock} {
  list -clock $clock -mean_arrival [dict get $::arrival $clock]
}

proc mean_clock_arrival {clock {corner ""}} {
  dict get $::arrival $clock
}

proc port_delay {name sign arguments} {
  set flags {}
  set positional {}
  set offset 0.0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument eq "-mean_arrival"} {
      set offset [lindex $arguments [incr index]]
    } elseif {$argument in {-clock -reference_pin}} {
      lappend flags $argument [lindex $arguments [incr index]]
    } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
      lappend flags $argument
    } else {
      lappend positional $argument
    }
  }
  lassign $positional delay ports
  set delay [format %.2f [expr {$delay + $sign * $offset}]]
  emit "[command_text $name $flags] $delay [word $ports]"
}

proc set_input_delay {args} {
  port_delay set_input_delay 1 $args
}

proc set_output_delay {args} {
  port_delay set_output_delay -1 $args
}

# A file of the repository is read in place. The sign-off's own SDC procedures, which the delays above replace, are not.
rename source tcl_source
proc source {path} {
  if {[string match /opt/signoff/* $path]} {
    return
  }
  if {[file pathtype $path] ne "relative"} {
    error "views_sdc: $path lies outside the repository"
  }
  read_constraints $path
  set ::emitted {}
}

# Comments right above a command that gives constraints go with it, and a blank line drops them.
proc read_constraints {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set command ""
  foreach line $lines {
    if {$command eq ""} {
      set text [string trim $line]
      if {$text eq ""} {
        set ::pending {}
        continue
      }
      if {[string index $text 0] eq "#"} {
        lappend ::pending $text
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set ::emitted {}
    uplevel #0 $command
    set command ""
    if {[llength $::emitted]} {
      if {[llength $::pending] && [llength $::output]} {
        lappend ::output ""
      }
      lappend ::output {*}$::pending {*}$::emitted
      set ::pending {}
    }
  }
}

set ::clock_tree_built 1
read_constraints $source_sdc

set header [list "# $title (ps, fF)"]
dict for {clock time} $arrival {
  lappend header "# $clock reaches its registers at $time ps on average, and its port delays count from there"
}
set stream [open $output_sdc w]
puts $stream [join [concat $header [list ""] $output] \n]
close $stream
