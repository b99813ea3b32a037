source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set layout $::env(ECO_TIMING_LAYOUT)
set corner $::env(ECO_TIMING_CORNER)
set out $::env(ECO_TIMING_OUT)
set spef $::env(ECO_TIMING_SPEF)
set nets_file $::env(ECO_TIMING_NETS)
set before_file $::env(ECO_TIMING_BEFORE)
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
file mkdir [file dirname $out] [file dirname $spef]

# one corner a session
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set layout_sha [lindex [exec sha256sum $layout] 0]

set ::clock_tree_built 1
read_sdc flow/constraints/aloe_dms_func.sdc
source $rc_script

# the extraction reaches the timer only through a spef, which is removed
# once read because each corner's takes 170 MB and is made again in seconds
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef
file delete $spef

# every driver of a net with a load must have parasitics; the unused spare
# outputs, and a tie whose every load the change took, are listed all the same
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
  }
  incr bare
  puts "no parasitics: $name"
}
if {$bare > 0} {
  error "$bare drivers of nets have no parasitics after extraction"
}

# the read data flops of bits 0 and 1
set endpoints {}
foreach bit {0 1} {
  set cells {}
  foreach cell [get_cells -quiet u_registers.reg_rdata*] {
    if {[string match "u_registers.reg_rdata\\\[$bit\\\]*" [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    error "expected one flop of reg_rdata\[$bit\], found [llength $cells]"
  }
  set pin [get_pins -of_objects [lindex $cells 0] -filter "lib_pin_name == D"]
  if {$pin eq ""} {
    error "no D pin on [get_full_name [lindex $cells 0]]"
  }
  lappend endpoints "reg_rdata\[$bit\]" $pin
}

proc worst_paths {count args} {
  find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count $count -endpoint_path_count $count \
    -unique_paths_to_endpoint {*}$args
}

proc slack_of {path_end} {
  sta::time_sta_ui [$path_end slack]
}

proc short_name {pin} {
  regsub {\$[^/]*} [get_full_name $pin] "" name
  return $name
}

# the startpoints of a flop's paths are counted up to a bound, which the
# read data mux stays well under
set start_limit 5000
proc startpoints {paths} {
  set names {}
  foreach path_end $paths {
    dict set names [get_full_name [$path_end startpoint]] 1
  }
  if {[llength $paths] >= $::start_limit} {
    error "more than $::start_limit paths into one flop, so its startpoints are not all counted"
  }
  return [dict size $names]
}

# worst slack and startpoints of each flop
set figures {}
foreach {label pin} $endpoints {
  set paths [worst_paths $start_limit -to $pin]
  if {$paths eq {}} {
    error "no $check path into $label"
  }
  dict set figures $label [list [slack_of [lindex $paths 0]] [startpoints $paths]]
}

# paths through the change's new nets, each net on its own and all together
set eco_nets {}
if {$nets_file ne ""} {
  set handle [open $nets_file]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "new"} {
      lappend eco_nets [lindex $line 1]
    }
  }
  close $handle
  if {$eco_nets eq {}} {
    error "no new net in $nets_file"
  }
}
set net_rows {}
set eco_objects {}
foreach name $eco_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no path through the eco nets: $name is not in $layout"
  }
  lappend eco_objects $net
  set paths [worst_paths 1 -through $net]
  if {$paths eq {}} {
    error "no path through the eco nets: none through $name"
  }
  set path_end [lindex $paths 0]
  lappend net_rows [list $name [slack_of $path_end] [short_name [$path_end endpoint]]]
}
if {$eco_nets ne {}} {
  set eco_paths [worst_paths 1 -through $eco_objects]
  if {$eco_paths eq {}} {
    error "no path through the eco nets"
  }
  dict set figures eco [list [slack_of [lindex $eco_paths 0]] [llength $eco_nets]]
}

# figures for the change's session, which sets the release's beside its own
set table [open $out.tsv w]
dict for {label row} $figures {
  puts $table [join [concat $label $row] \t]
}
close $table
set before {}
if {$before_file ne ""} {
  set handle [open $before_file.tsv]
  foreach line [split [string trim [read $handle]] \n] {
    dict set before [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
  close $handle
}

proc signed {value} {
  format %+.3f $value
}

set report [open $out.rpt w]
puts $report "$check at $corner, func mode, parasitics extracted with [file tail $rcx_rules]"
puts $report "layout  $layout"
puts $report "sha256  $layout_sha"
puts $report [format "reg_clk period %.3f ns\n" [get_property [get_clocks reg_clk] period]]
puts $report [format "%-16s %12s %12s %8s %14s" endpoint "release" "this layout" change startpoints]
foreach {label pin} $endpoints {
  lassign [dict get $figures $label] slack starts
  if {[dict exists $before $label]} {
    lassign [dict get $before $label] old_slack old_starts
    puts $report [format "%-16s %12s %12s %8s %14s" $label/D [signed $old_slack] [signed $slack] \
      [signed [expr {$slack - $old_slack}]] "$old_starts / $starts"]
  } else {
    puts $report [format "%-16s %12s %12s %8s %14s" $label/D - [signed $slack] - $starts]
  }
}
if {$net_rows ne {}} {
  puts $report "\nworst $check slack through each new net"
  foreach row [lsort -real -index 1 $net_rows] {
    lassign $row name slack endpoint
    puts $report [format "%-28s %10s  %s" $name [signed $slack] $endpoint]
  }
}

close $report

# the paths in full
set fields {slew cap fanout}
if {$eco_nets ne {}} {
  set heading [open $out.rpt a]
  puts $heading "\n\nworst paths through the new nets"
  close $heading
  report_checks -path_delay $delay -through $eco_objects -group_path_count 5 -endpoint_path_count 5 \
    -unique_paths_to_endpoint -format full_clock_expanded -fields $fields -digits 4 >> $out.rpt
}
foreach {label pin} $endpoints {
  set heading [open $out.rpt a]
  puts $heading "\n\nworst paths into $label"
  close $heading
  report_checks -path_delay $delay -to $pin -group_path_count 3 -endpoint_path_count 3 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields $fields -digits 4 >> $out.rpt
}

# the one-line summary goes last, so that a session that stopped leaves none
set words {}
if {[dict exists $figures eco]} {
  lassign [dict get $figures eco] slack count
  lappend words "through the $count new nets [signed $slack] ns"
}
foreach {label pin} $endpoints {
  set slack [lindex [dict get $figures $label] 0]
  if {[dict exists $before $label]} {
    lappend words "$label [signed $slack] ns (release [signed [lindex [dict get $before $label] 0]])"
  } else {
    lappend words "$label [signed $slack] ns"
  }
}
set summary [open $out.txt w]
puts $summary "$check at $corner: [join $words {, }]"
close $summary
puts "wrote $out.rpt"
