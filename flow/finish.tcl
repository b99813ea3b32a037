set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $layout_dir/eco.odb

# fill without decap, whose metal1 breaks the kit's M1.b rule
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $layout_dir/finish.odb
write_def $layout_dir/${top}_final.def

# gds from the def and the cells' own layouts
set gds $layout_dir/${top}_unfilled.gds
puts [exec klayout -zz -rd def_file=$layout_dir/${top}_final.def -rd gds_file=$gds -rd top=$top \
  -rd lef_files=[join [concat $tech_lef $cell_lef $macro_lefs] ,] -rd cell_gds=[join $gds_files ,] \
  -rd layer_map=$gds_layer_map -r $flow_dir/merge_gds.py 2>@1]
