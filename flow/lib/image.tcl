set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::env(FLOW_SETUP)
source $flow_dir/lib/design.tcl

read_lefs
read_def $::env(IMAGE_DEF)
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "placement"}]

# Placement shows cells, macros, pins and blockages. Routing adds the signal and clock wires, and
# congestion draws the viewer's wire density estimate (RUDY) over the cells, and spares marks the
# spare cells. The supply grid is
# left out of all three.
proc draw_view {} {
  global view
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  switch $view {
    placement {
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Pins" visible true
      gui::set_display_controls "Misc/Instances/Blockages" visible true
    }
    routing {
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Pins" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
    }
    spares {
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Pins" visible true
      select -type Inst -name spare_c* -highlight 0
    }
    congestion {
      gui::set_heatmap RUDY ShowLegend 1
      gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    }
    default {
      error "unknown picture $view"
    }
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# The drawing commands work only inside the viewer, which is opened without a window here.
file delete $::env(IMAGE_PNG)
gui::show draw_view false
if {![file exists $::env(IMAGE_PNG)]} {
  error "no image written to $::env(IMAGE_PNG)"
}
