# Scan chains of a flat netlist, traced back from every scan_out to its scan input
#
# tclsh tests/scan/trace_chains.tcl NETLIST CHAINS_SVH CHAIN_ORDER

lassign $argv netlist_file header_file order_file
if {$order_file eq ""} {
  puts stderr "usage: trace_chains.tcl NETLIST CHAINS_SVH CHAIN_ORDER"
  exit 2
}

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Statements of the netlist
set output_pins {Y QN GCLK SN CON H L rd_out rdata_out}
set input_ports {}
set chains 0
set unparsed 0
foreach statement [split [string map [list ";\n" \uFFFF] $text] \uFFFF] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule" || [string match "module *" $statement]} {
    continue
  }
  if {[regexp {^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind high low name]} {
    if {$kind eq "input"} {
      if {$high eq ""} {
        dict set input_ports $name 1
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set input_ports "$name\[$bit\]" 1
        }
      }
    }
    if {$kind eq "output" && $name eq "scan_out"} {
      set chains [expr {$high eq "" ? 1 : $high - $low + 1}]
    }
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set driver($left) [list assign "assign $left" A]
    set pin_net(assign $left,A) $right
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master instance body]} {
    puts "trace_chains: unparsed statement: [string range $statement 0 120]"
    incr unparsed
    continue
  }
  set connections [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body]
  if {[string trim [regsub -all {\.(\w+)\(\s*([^()]*?)\s*\)} $body ""] " \n,"] ne ""} {
    puts "trace_chains: unparsed connections of $instance"
    incr unparsed
    continue
  }
  set master_of($instance) $master
  foreach {match pin net} $connections {
    if {$net eq ""} {
      continue
    }
    set pin_net($instance,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $master $instance $pin]
    }
  }
  if {[string match SDFH* $master]} {
    set scan_flop($instance) 1
  }
}
if {$chains == 0} {
  puts "trace_chains: the netlist has no scan_out port"
  exit 1
}

# Walk back from each scan_out: a buffer passes, an inverter or a scan flop inverts, a scan flop adds a stage
set faults {}
set chain_of {}
set order_channel [open $order_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set inverters 0
  set buffers 0
  set flops {}
  set start ""
  while {$start eq ""} {
    if {[dict exists $input_ports $net]} {
      set start $net
      break
    }
    if {![info exists driver($net)]} {
      lappend faults "chain $chain: net $net has no driver that the trace knows"
      break
    }
    lassign $driver($net) master instance pin
    if {[regexp {^(BUF|HB)} $master] || $master eq "assign"} {
      incr buffers
      set next A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      set next A
    } elseif {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $chain_of $instance]} {
        lappend faults "chain $chain: $instance is already on chain [dict get $chain_of $instance]"
        break
      }
      dict set chain_of $instance $chain
      lappend flops $instance
      incr length
      set next SI
    } else {
      lappend faults "chain $chain: net $net is driven by $master $instance, which is not a buffer, inverter or scan flop"
      break
    }
    if {![info exists pin_net($instance,$next)]} {
      lappend faults "chain $chain: pin $next of $instance is unconnected"
      break
    }
    set net $pin_net($instance,$next)
  }
  if {$start ne "" && $start ne "scan_in\[$chain\]"} {
    lappend faults "chain $chain: starts at $start, not scan_in\[$chain\]"
  }
  set inverts [expr {($length + $inverters) % 2}]
  lappend lengths $length
  lappend parities $inverts
  puts [format "trace_chains: chain %2d from %s: %4d flops, %2d inverters, %2d buffers, output %s" \
    $chain [expr {$start eq "" ? "no input" : $start}] $length $inverters $buffers [expr {$inverts ? "inverted" : "true"}]]
  puts $order_channel "$chain [lreverse $flops]"
}
close $order_channel

set off_chain [expr {[array size scan_flop] - [dict size $chain_of]}]
if {$off_chain} {
  lappend faults "$off_chain of [array size scan_flop] scan flops are on no chain"
}
puts "trace_chains: [dict size $chain_of] of [array size scan_flop] scan flops on $chains chains"

# Lengths and parities for the testbench
set channel [open $header_file w]
puts $channel "// Written by tests/scan/trace_chains.tcl from [file tail $netlist_file]"
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $parities {, }]};"
close $channel

foreach fault $faults {
  puts "trace_chains: FAULT $fault"
}
if {$unparsed} {
  puts "trace_chains: FAULT $unparsed statements not parsed"
}
exit [expr {[llength $faults] || $unparsed ? 1 : 0}]
