# Copy of a flat netlist in which the named output ports become inner wires: tclsh drop_ports.tcl IN OUT PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> port_list]} {
  puts stderr "drop_ports: no module header in $source"
  exit 1
}
set names [lmap name [split $port_list ,] {string trim $name}]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "drop_ports: $source has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]

  # Where the netlist declares the port's wire as well, the output line goes. Otherwise it becomes that wire.
  set output_line "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;.*\n"
  if {[regexp -line "^\\s*wire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text]} {
    set found [regsub -line $output_line $text {} text]
  } else {
    set found [regsub -line $output_line $text " wire \\1$port;\n" text]
  }
  if {!$found} {
    puts stderr "drop_ports: no output declaration of $port in $source"
    exit 1
  }
}

# Header with the ports that are left, one a line
regsub {(module\s+[^\s(]+\s*\()[^;]*(\)\s*;)} $text "\\1[join $names ",\n    "]\\2" text

set channel [open $target w]
puts -nonewline $channel $text
close $channel
