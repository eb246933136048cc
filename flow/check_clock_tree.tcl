# Insertion delay and skew of each clock at its registers, and the registers on port paths against the clock's mean
# arrival, in functional mode at one corner. CHECK_CORNER (SS, TT, FF) chooses it; exits 1 where a port register lies
# more than 5% of its clock's period from the mean.
source flow/settings.tcl
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$route_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$route_dir/final.spef"}]
set out $route_dir/checks/clock_tree_$corner
set port_share 0.05
file mkdir $route_dir/checks

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $parasitics

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Every register and macro here takes the rising edge
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Registers at the ports: the first behind every input and the last ahead of every output
set port_registers {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] [get_full_name $port]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] [get_full_name $port]
    }
  }
}

set lines [list "Late arrivals of the rising edge at $corner with the SDC's derates, in ps"]
set failed 0
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set arrivals [get_full_name $pin] [arrival $pin]
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  lappend lines [format "%s: %d registers, insertion delay %.1f to %.1f, mean %.1f, skew %.1f" $clock \
    [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]

  set bound [expr {$port_share * $period}]
  set checked 0
  set apart {}
  dict for {pin port} $port_registers {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    incr checked
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) > $bound} {
      lappend apart [list $offset $pin $port]
    }
  }
  set verdict [expr {[llength $apart] ? "FAIL" : "PASS"}]
  lappend lines [format "%s %s: %d port registers, %d more than %.1f from the mean" $verdict $clock $checked \
    [llength $apart] $bound]
  foreach item [lrange [lsort -real -decreasing -index 0 [lmap item $apart { lreplace $item 0 0 [expr {abs([lindex $item 0])}] }]] 0 19] {
    lappend lines [format "  %7.1f  %s (%s)" {*}$item]
  }
  if {[llength $apart]} {
    incr failed
  }
}

set report [open $out.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$failed} {
  puts "check_clock_tree: $corner FAILS"
  exit 1
}
puts "check_clock_tree: $corner passes"
