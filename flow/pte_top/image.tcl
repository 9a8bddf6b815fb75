set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
source $flow_dir/lib/design.tcl

read_lefs
read_def $::env(IMAGE_DEF)

# cells, lanes and pins, without the supply grid
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}

# The drawing commands work only inside the viewer, which is opened without a window here.
file delete $::env(IMAGE_PNG)
gui::show draw_placement false
if {![file exists $::env(IMAGE_PNG)]} {
  error "no image written to $::env(IMAGE_PNG)"
}
