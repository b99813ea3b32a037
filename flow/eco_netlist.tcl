set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $layout_dir/finish.odb
write_verilog $::env(ECO_NETLIST_OUT)
