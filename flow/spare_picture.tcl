set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_dir/${top}_final.def

# cells only, the spares highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name spare_* -highlight 0

save_image -area $::env(PICTURE_WINDOW) -width 600 $::env(PICTURE)
