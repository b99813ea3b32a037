source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set fill_dir $::env(FILL_DIR)
file mkdir $fill_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $layout_dir/finish.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_script

# parasitics of the unfilled layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $fill_dir/critical.spef
read_spef $fill_dir/critical.spef
file delete $fill_dir/critical.spef

if {[find_timing_paths -path_delay max -corner slow -group_path_count 1] eq {}} {
  error "no constrained setup path at slow"
}

# launch clock and data nets of the setup paths under the slack limit, with
# the worst slack through each; the limit follows the worst slack up, so that
# a layout with more margin still keeps its nearest paths clear
set slack_limit [expr {max($fill_critical_slack, [sta::worst_slack -max] + $fill_critical_window)}]
set path_ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach path_end $path_ends {
  set slack [sta::time_sta_ui [$path_end slack]]
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![info exists worst($name)] || $slack < $worst($name)} {
      set worst($name) $slack
    }
  }
}

set rows {}
foreach name [lsort [array names worst]] {
  lappend rows [list $worst($name) $name]
}
set nets [open $fill_dir/critical_nets.txt w]
foreach row [lsort -real -index 0 $rows] {
  puts $nets [format "%8.3f %s" {*}$row]
}
close $nets

# wire segments of those nets in database units; via pads are left out, since
# the segments run to the via centres and past them
set block [ord::get_db_block]
set wires [open $fill_dir/critical_wires.txt.next w]
puts $wires "dbu [expr {1.0 / [$block getDefUnits]}]"
set shape [odb::dbShape]
set segments 0
foreach name [lsort [array names worst]] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    error "no net $name in the database"
  }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      puts $wires "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr segments
    }
  }
}
close $wires
file rename -force $fill_dir/critical_wires.txt.next $fill_dir/critical_wires.txt
puts "critical nets: [array size worst] nets on [llength $path_ends] setup endpoints under [format %.3f $slack_limit] ns, $segments wire segments"
