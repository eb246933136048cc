# Layout picture of a DEF: openroad -exit flow/picture.tcl with PICTURE_DEF and PICTURE_PNG set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach name {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Macros over a map of cell density on a 4 um grid: single cells are too small to show at this size
set width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
append view "save_image -resolution [expr {$width / 900}] $::env(PICTURE_PNG)"
gui::show $view false
