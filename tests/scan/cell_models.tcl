# Run-time copies of the kit's cell models for the LVT and SLVT cells of a netlist
#
# tclsh tests/scan/cell_models.tcl KIT_MODEL_DIR OUTPUT_DIR

lassign $argv model_dir output_dir
if {$output_dir eq ""} {
  puts stderr "usage: cell_models.tcl KIT_MODEL_DIR OUTPUT_DIR"
  exit 2
}
file mkdir $output_dir

# The kit ships RVT models only. The other thresholds differ in timing alone, so their copies change the name.
set sources [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] != 5} {
  puts stderr "cell_models: expected five RVT model files in $model_dir, found [llength $sources]"
  exit 1
}
foreach vt {L SL} {
  set text ""
  foreach source $sources {
    set channel [open $source]
    append text [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] [read $channel]] \n
    close $channel
  }

  # The project's own ICGx1 model stands for the LVT clock gate.
  if {$vt eq "L" && ![regsub {module ICGx1_ASAP7_75t_L .*?endmodule} $text "" text]} {
    puts stderr "cell_models: no ICGx1_ASAP7_75t_L in the kit's models"
    exit 1
  }

  set channel [open $output_dir/asap7_$vt.v w]
  puts $channel "// Written by tests/scan/cell_models.tcl from the kit's RVT models"
  puts -nonewline $channel $text
  close $channel
}
