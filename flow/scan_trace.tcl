# Scan chains of a placed design, traced back from every SI and scan_out through buffers and inverters
source flow/scan_common.tcl

# Source of each SI and SE pin
set successor {}
set unenabled 0
foreach inst $scan_flops {
  set source [driver_through_buffers [$inst findITerm SI]]
  if {$source ne ""} {
    set key [expr {[string match *BTerm* $source] ? [$source getName] : [[$source getInst] getName]}]
    dict lappend successor $key $inst
  }
  set enable [driver_through_buffers [$inst findITerm SE]]
  if {$enable eq "" || ![string match *BTerm* $enable] || [$enable getName] ne "scan_en"} {
    incr unenabled
  }
}

set on_chain {}
set faults {}
set lengths {}
lassign $chain_of_clock(core_clk) core_first core_last
for {set chain 0} {$chain < 16} {incr chain} {
  set source "scan_in\[$chain\]"
  set clocks {}
  set length 0
  set last ""
  while {[dict exists $successor $source]} {
    set next [dict get $successor $source]
    if {[llength $next] != 1} {
      lappend faults "[llength $next] flops follow $source"
    }
    set next [lindex $next 0]
    if {[dict exists $on_chain [$next getName]]} {
      lappend faults "chain $chain meets a loop at [$next getName]"
      break
    }
    dict set on_chain [$next getName] $chain
    dict set clocks [clock_source [$next findITerm CLK]] 1
    set last $next
    incr length
    set source [$next getName]
  }
  set out [driver_through_buffers [$block findBTerm "scan_out\[$chain\]"]]
  if {$last eq "" || $out eq "" || [string match *BTerm* $out] || [$out getInst] ne $last} {
    lappend faults "chain $chain does not end at scan_out\[$chain\]"
  }
  set want [expr {$chain <= $core_last ? "core_clk" : ($chain == [lindex $chain_of_clock(hclk) 0] ? "hclk" : "stc_clk")}]
  if {[dict keys $clocks] ne [list $want]} {
    lappend faults "chain $chain runs on [dict keys $clocks], not $want alone"
  }
  if {$last ne "" && [is_first_stage [$last getName]]} {
    lappend faults "chain $chain ends on the synchronizer flop [$last getName]"
  }
  if {$chain <= $core_last} {
    lappend lengths $length
  }
  puts "check_floorplan: chain $chain on [dict keys $clocks]: $length flops"
}

set missing 0
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
  }
}
verdict [expr {![llength $faults]}] "16 chains reach their outputs, each on its own clock, none ending on a synchronizer's first stage[expr {[llength $faults] ? ": [lrange $faults 0 4]" : ""}]"
verdict [expr {$missing == 0 && $unenabled == 0}] "$missing scan flops off every chain, $unenabled without scan_en"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 2}] "core_clk chains of $shortest to $longest flops"
