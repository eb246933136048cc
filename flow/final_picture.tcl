# Routed layout picture: macros and the clock wiring. openroad -exit flow/final_picture.tcl with PICTURE_DEF and
# PICTURE_PNG set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach name {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# The rows are full of fill, so cells are left out, and of the wiring only the clock's own layers, M4 to M7, are drawn.
set width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
append view "save_image -resolution [expr {$width / 500}] $::env(PICTURE_PNG)"
gui::show $view false
