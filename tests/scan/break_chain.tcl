# Copy of a netlist with one scan chain broken at its middle flop, to see the shift check fail
#
# tclsh tests/scan/break_chain.tcl NETLIST CHAIN_ORDER CHAIN input|enable BROKEN_NETLIST
#   input   the flop's SI is reconnected to the next chain's scan_in
#   enable  the flop's SE is tied low, which the chain trace cannot see

lassign $argv netlist_file order_file chain fault broken_file
if {$broken_file eq "" || $fault ni {input enable}} {
  puts stderr "usage: break_chain.tcl NETLIST CHAIN_ORDER CHAIN input|enable BROKEN_NETLIST"
  exit 2
}

set channel [open $order_file]
set flops {}
set chains 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  incr chains
  if {[lindex $line 0] eq $chain} {
    set flops [lrange $line 1 end]
  }
}
close $channel
if {[llength $flops] < 3} {
  puts stderr "break_chain: chain $chain has [llength $flops] flops in $order_file"
  exit 1
}
set middle [expr {[llength $flops] / 2}]
set flop [lindex $flops $middle]

set channel [open $netlist_file]
set text [read $channel]
close $channel

# The flop's statement, and its SI or SE connection inside it
set start [string first " $flop " $text]
set end [string first ";\n" $text $start]
set pin [expr {$fault eq "input" ? "SI" : "SE"}]
set open [string first ".$pin\(" $text $start]
set close [string first ")" $text $open]
if {$start < 0 || $open < 0 || $open > $end} {
  puts stderr "break_chain: no $pin connection of $flop in $netlist_file"
  exit 1
}
set old [string range $text [expr {$open + [string length $pin] + 2}] [expr {$close - 1}]]
set new [expr {$fault eq "input" ? "scan_in\[[expr {($chain + 1) % $chains}]\]" : "1'b0"}]
set text [string replace $text $open $close ".$pin\($new)"]

set channel [open $broken_file w]
puts -nonewline $channel $text
close $channel
puts "break_chain: chain $chain, flop [expr {$middle + 1}] of [llength $flops] ($flop): $pin moved from $old to $new"
