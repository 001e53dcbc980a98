# Layout picture from a stage's DEF

source flow/common.tcl

read_views
read_def $::env(FLOW_DEF)

# Cells this small are not drawn at the picture's scale, so placement
# density stands in for them, in bins of four pixels. The supply grid
# would hide it.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([microns [$die dx]], [microns [$die dy]]) / $::env(FLOW_IMAGE_PIXELS)}]
gui::set_heatmap Placement GridX [expr {4 * $resolution}]
gui::set_heatmap Placement GridY [expr {4 * $resolution}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(FLOW_IMAGE)
