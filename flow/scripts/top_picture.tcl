# Top placement picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cell density in 10 um bins, since single cells are below a pixel at
# the top's scale
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement ShowLegend 1
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true}]
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
puts "Wrote $::env(LAYOUT_PNG)"
